135 MHz grade
=============

The grade ``dpd_135`` is revision B's function laid out anew for 7.407 ns
in A0's slot (*DPD block plan*, section 135 MHz grade). This record gives
every run of the grade, with its change, cause and figures, and the worst
paths before and after. Run names are those of the runs table.

Setup is at the slow corner (1.08 V, 125 C) with sign-off's maximum RC,
the 5% derates and 0.26 ns of uncertainty; hold at the fast corner. Routed
figures are the flow's own after the hold stage, which were within 1 ps of
sign-off's wherever both were run. Clock figures are those of ``make
g135-clocks``: extracted wires at the slow corner, no derates.

Simulator suite before the first layout
---------------------------------------

``make g135-sim`` ran the whole suite on B's RTL with ``DPD_REVISION_B``
and ``+period_ns=7.407`` before the first layout run (make target of commit
4ef42c3): 22 of 22 runs passed, the nine bench runs in Verilator and in the
four-state simulator and four random-start and unknown-start runs. The
workload run reported ``FIGURE msps 135.007``, ``FIGURE latency_cycles 17``
and ``FIGURE reload_cycles 1028``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 34 30 26

   * - run
     - change (commit)
     - cause
     - figures
   * - g135-1
     - first placement and tree of the grade's synthesis, A0's floorplan
       and tree (4ef42c3)
     - the budget's first row: the table SRAMs are clocked 0.16 ns after
       the ``gain`` registers
     - placed -0.181 ns (goal -0.37 ns); after the tree -0.207 ns, all on
       the table reads into ``gain``; half products +0.02 to +0.15 ns
   * - cts-e0
     - g135-1's placement, SRAM clock pins planned 0.40 ns ahead, built as
       skew by the tree builder
     - budget row (a)
     - after the tree +0.216 ns; SRAMs 0.40 to 0.45 ns ahead; registers'
       mean 1.965 ns (with derates, estimated)
   * - cts-e1 to cts-e6
     - g135-1's placement, tree options: e1 buf_8 and buf_16 only (with
       the offset); e2 that and 400 um between buffers; e3 buf_4 to buf_16
       with a 0.15 ns slew aim; e4 to e6 without the offset: non-default
       rules on every level, buf_16 only, a 0.06 ns slew aim
     - the 1.48 ns insertion limit
     - registers' mean (estimated, with derates) 1.909, 2.374, 2.227,
       1.842, 1.671 and 1.943 ns; e5 added 16,000 um2 and two limit
       misses; none kept
   * - g135-2
     - the offset in the flow, checked as built (5514618, aff6b40)
     - budget row (a)
     - routed +0.083 ns, hold +0.139 ns; sign-off's ``electrical`` failed
       ``port_buffers`` on ``fb_i[1]``, ``fb_i[4]`` and ``fb_q[0]`` (the
       run was stopped when the layout changed under it); latest register
       1.842 ns, spread 0.196 ns
   * - g135-3
     - the ``fb_clk`` registers held at the ``fb_*`` pins (d06c364)
     - the FIFO lay 1 mm from its pins, and repair took the port buffers
       off three feedback inputs (design review G9)
     - routed +0.116 ns, hold +0.109 ns; port buffers on every input;
       spare check failed: a FIFO flop 108.5 um from a group
   * - g135-4
     - spare cells inside the feedback region join its group (b547cb3)
     - the region fenced the spare groups out (G8)
     - routed +0.142 ns, hold +0.117 ns; spare reach 94.0 um; sign-off
       ``--only electrical,slack`` passed (+0.141 ns, hold +0.072 ns in
       shift at fast); latest register 2.096 ns, spread 0.160 ns, SRAMs
       0.380 to 0.392 ns ahead; ``fb_clk`` at 0.92 ns
   * - g135-b
     - g135-4 with ``macro_clock_method branch``: each SRAM on a branch of
       its own from an earlier net of its subtree, up to two delay cells
       (7715309)
     - the tree builder delays the registers to build the offset (G11)
     - routed +0.043 ns; latest register 1.791 ns, but spread 0.299 ns and
       one SRAM 0.27 ns ahead; not kept
   * - g135-5
     - the saturation flag register held at the summer's clamp registers
       (part of af7c388)
     - budget row (d): the placer had left the flag 560 um from the clamp
       logic
     - routed +0.180 ns, hold +0.107 ns; latest register 1.922 ns, spread
       0.212 ns, SRAMs 0.369 to 0.511 ns ahead. The tree builder's skew
       bound at 0.12 and 0.08 ns left the tree unchanged, since its own
       figure (81 ps with a routing reserve) already met both
   * - g135-6
     - wire estimates follow the extraction rules (part of af7c388, 10af862)
     - the tree was balanced on estimates: its own 124 ps against 212 ps
       extracted
     - routed +0.110 ns, hold +0.110 ns; registers from 1.431 to 1.635 ns,
       mean 1.475 ns (was 1.794)
   * - g135-7
     - spare flops added after the tree take the leaf, within reach, whose
       arrival is nearest the leaves' mean (part of af7c388)
     - the latest registers were spare flops on leaves with room
     - routed +0.221 ns; latest register 1.633 ns, a spare flop on a leaf
       of three scattered spare flops driven at a 0.236 ns slew
   * - g135-8
     - clock leaf buffers upsized to a 0.15 ns slew at the slow corner
       (af7c388); upsizing every clock buffer first moved ``fb_clk`` to a
       0.234 ns spread, so only leaves are upsized
     - two leaves at 0.24 and 0.30 ns of slew
     - routed +0.206 ns, hold +0.107 ns; ``clk`` from 1.424 to 1.529 ns,
       spread 0.105 ns; ``fb_clk`` spread 0.183 ns; SRAMs 0.358 to 0.388
       ns ahead
   * - g135-b2
     - g135-8 with ``macro_clock_method branch``
     - whether the branch method gains once the estimates are right
     - routed +0.119 ns; latest register 1.752 ns, ``fb_clk`` spread
       0.209 ns; not kept
   * - g135-record
     - sign-off of g135-8's layout with ``--record``
     - the record of the grade
     - see below

Budget as built
---------------

``scripts/grade_paths.tcl`` times a routed layout with the grade's
functional constraints at the slow corner with its maximum-RC extraction.
"Before" is A0's released layout (identity in ``runs/a0_identity.sha256``),
"as built" the grade's layout of run g135-8.

.. list-table::
   :header-rows: 1

   * - path group
     - before
     - budget
     - as built
   * - table read into ``gain``
     - -0.148
     - +0.20
     - +0.223
   * - half products, worst of eight groups
     - -0.222
     - +0.05
     - +0.212 (``ii_high``), the others +0.243 to +0.384
   * - capture reads
     - +0.046
     - +0.30
     - +0.370
   * - SRAM inputs, worst SRAM
     - +1.920
     - +1.0
     - +1.372 (capture 3)
   * - index delay line (rounded index in the grade)
     - +5.900
     - +3.0
     - +4.252
   * - response queue
     - +0.660
     - +0.20
     - +0.641
   * - saturation flag
     - none in A0
     - within reach of the clamp logic
     - +3.114, held in a 40 um region at the clamp registers
   * - worst of the design
     - -0.222
     - +0.05
     - +0.207

The SRAM clock pins arrive at 1.19 to 1.22 ns in the grade, against 1.65
to 1.82 ns in A0 (with derates), and the registers' tree at the slow corner
spans 1.424 to 1.529 ns without derates.

Worst path before
-----------------

A0's layout at 7.407 ns, the worst path of ``clk`` (middle of the carry
chain left out):

.. code-block:: text

   Startpoint: g_term[0].u_table.gain[3]$_DFF_PP0_
   Endpoint: g_term[0].u_cmul.ii_low[21]$_DFF_PP0_
      0.054    0.054 ^ clk (in)
      ...      1.762 ^ g_term[0].u_table.gain[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.355    2.117 v g_term[0].u_table.gain[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.782    2.900 ^ rebuffer6882/Y (sg13g2_inv_1)
      0.453    3.353 v rebuffer9218/Y (sg13g2_inv_2)
      ...
      0.208    8.744 ^ _50003_/X (sg13g2_xor2_1)
               8.744   data arrival time
      ...      9.050 ^ g_term[0].u_cmul.ii_low[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     -0.260    8.790   clock uncertainty
      0.065    8.855   clock reconvergence pessimism
     -0.333    8.522   library setup time
              -0.222   slack (VIOLATED)

Worst path as built
-------------------

The grade's layout of run g135-8, the worst path of ``clk``:

.. code-block:: text

   Startpoint: u_delay.chain_i[9][0]$_DFF_PP0_
   Endpoint: g_term[0].u_cmul.ii_high[21]$_DFF_PP0_
      0.033    0.033 ^ clk (in)
      ...      1.623 ^ u_delay.chain_i[9][0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.432    2.055 ^ u_delay.chain_i[9][0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.338    2.394 v rebuffer8688/Y (sg13g2_inv_1)
      ...
      0.182    8.148 ^ _50745_/Y (sg13g2_xnor2_1)
               8.148   data arrival time
      ...      8.858 ^ g_term[0].u_cmul.ii_high[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     -0.260    8.598   clock uncertainty
      0.097    8.695   clock reconvergence pessimism
     -0.335    8.360   library setup time
               0.212   slack (MET)

The table read no longer binds: its worst is +0.223 ns. The half products
now end the period, with a carry chain of 14 ``a21oi`` stages each.

Own checks on the outline
-------------------------

The floorplan check's ``same_outline`` was run once against a copy of A0's
routed DEF whose notch was moved east by one site (0.48 um), and failed:

.. code-block:: text

   FAIL  same_outline: die corners {... 1660.320,1542.240 1660.320,926.100 ...};
         in final.def {... 1660.800,1542.240 1660.800,926.100 ...}

Sign-off record
---------------

Run g135-record: ``signoff run signoff/dpd_135.toml -j 8 --record`` on the
layout of run g135-8 (commits af7c388 and 10af862), 21 minutes on eight
cores, wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 10 (all): ... u_fb_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_fb_fifo.g_entry[5].u_gate.u_cell
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
         note: density was not checked
   SIGNOFF PASS dpd_135: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, slow corner
     - +0.223 ns
   * - hold, worst (``shift``, fast corner); ``func`` at fast
     - +0.074 ns; +0.104 ns
   * - ``bench_msps``, latency, reload
     - 135.007, 17 cycles, 1,028 cycles
   * - power of the workload run at 135 MHz
     - 91.4 mW (macros 39.2, clock 7.9)
   * - static IR drop
     - 1.65 mV, 0.137%
   * - cells: synthesis, placed
     - 30,122; 36,572
   * - standard-cell area
     - 545,068 um2
   * - die box
     - 3,841,288 um2, A0's
   * - mutants: all, control
     - 29 of 30, 20 of 20 (the survivor is A0's, listed in the README)
   * - lines and branches covered
     - 100%, 98.3%
   * - DRC, LVS
     - 0, clean

The project's own checks on the same layout: floorplan 12 of 12, spares 6
of 6, feed points (231 and 226), scan shift of all nine chains, routed
netlist proved equivalent to B's patched RTL (equivalence check, exit 0), clock trees
6 of 7 at the slow corner (``clk_insertion`` fails, 1.529 ns against 1.48
ns) and 6 of 6 at the typical and fast corners, where the SRAM offset is
reported, not judged.
