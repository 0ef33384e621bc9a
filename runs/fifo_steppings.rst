FIFO steppings of dpd5, dpd_e and the grade
============================================

``dpd5``, ``dpd_e`` and the 135 MHz grade carried the feedback FIFO fault
that D1 fixes on D (``fb-reset-last-word``): a feedback reset cleared the
FIFO's words while the core domain could still read them. A cleared word
reads as a sample of zero with tag 0, and a capture whose toggle is 0
counts it, so a DONE buffer could end on a zero last sample and an ABORTED
buffer could count up to two words that never arrived at ``fb_i`` and
``fb_q``. The steppings ``dpd5_1``, ``dpd_e1`` and ``dpd_135_1`` make D1's
change on the released routed database of each and replace it
(``flow/fifo_stepping.mk``). The rule that they meet is the one of the
*DPD interface specification*, section Revision D1.

Stepping
--------

D1's script became ``flow/eco_fifo.tcl`` and its race check
``flow/fifo_race.tcl``, with the new nets named after the level
(``ECO_PREFIX``). Rebuilt from them, D1's GDS keeps its release digest
(``9b566a775a10b589``). Each stepping starts from its base once the rebuilt
base has matched the digests of the released one
(``runs/dpd5_identity.sha256``, ``runs/dpd_e_identity.sha256`` and
``runs/dpd_135_identity.sha256``, written by ``make dpd5-identity`` and
the like; the GDS and netlist digests equal those of the views in
*Releases*).

The first run on ``dpd5`` stopped:

.. code-block:: text

   eco: spare_12_inv_1_0 at 180 um from its pins
   FLOW ERROR: the nearest free inv_1 lies 254.22 um from its pins

Seven entry inverters and the two inverters of ``fb_rst_n`` had taken
every free inverter within the script's reach of 250 um of ``dpd5``'s FIFO.
The script now takes a spare NAND2 or NOR2 with both inputs on the enable
where no inverter lies within reach. Only ``dpd5_1`` uses it, for entry 2
(``spare_135_nand2_1_0``, 49 um from its pins). D1, ``dpd_e1`` and
``dpd_135_1`` find an inverter for every entry, so D1's result is
unchanged.

.. list-table:: The three steppings (``make <level>-layout``)
   :header-rows: 1

   * - item
     - ``dpd5_1``
     - ``dpd_e1``
     - ``dpd_135_1``
   * - storage pins moved to the constant directly
     - 75
     - 36
     - 52
   * - reset buffers that feed only storage flops, input moved
     - 18
     - 16
     - 22
   * - constant nets (at most 8 loads), capacitance at the slow corner
     - 12, 0.044 to 0.075 pF
     - 7, 0.043 to 0.089 pF
     - 10, 0.032 to 0.080 pF
   * - spares taken (inverter, NAND2, NOR2)
     - 30 (11, 9, 10)
     - 25 (10, 5, 10)
     - 28 (10, 7, 11)
   * - farthest entry NOR from its gate
     - 221 um
     - 242 um
     - 228 um
   * - nets rerouted
     - 76
     - 62
     - 74
   * - router markers after the edit
     - 33, all where a port meets the notch, as on the base
     - 33, as on the base
     - 33, as on the base
   * - setup, worst, slow and fast (router's figure)
     - 1.028 and 3.240 ns
     - 0.357 and 3.424 ns
     - 0.206 and 2.330 ns
   * - hold, worst, slow and fast (router's figure)
     - 0.372 and 0.101 ns
     - 0.330 and 0.102 ns
     - 0.309 and 0.104 ns

The spare check passes on each (8 of 8) with every taken spare listed and
the constants' drivers the only tied ones. The spares left in the small
groups are 132 inverters and 133 NOR2 on ``dpd5_1``, 97 and 97 on
``dpd_e1``, and 117 and 116 on ``dpd_135_1``, and the rounding and
saturation groups are untouched.

Reset race
----------

``make <level>-race`` is D1's check on each stepping: with sign-off's
derates the latest entry enable against the earliest ``RESET_B`` of the 39
write-side registers, both from the fall of ``fb_rst_n``.

.. list-table:: Lead of the entry enables over the write side's resets
   :header-rows: 1

   * - level
     - slow, derated
     - fast, derated
     - slow, nominal
     - fast, nominal
   * - ``dpd5_1``
     - 0.431 ns
     - 0.202 ns
     - 0.533 ns
     - 0.240 ns
   * - ``dpd_e1``
     - 0.510 ns
     - 0.236 ns
     - 0.619 ns
     - 0.276 ns
   * - ``dpd_135_1``
     - 0.544 ns
     - 0.251 ns
     - 0.654 ns
     - 0.292 ns
   * - D1, for comparison
     - 0.575 ns
     - 0.256 ns
     - 0.684 ns
     - 0.296 ns

.. code-block:: text

   race: slow derated, enable latest 0.791 ns at u_fb_fifo.g_entry[3].u_gate.u_cell/GATE, reset earliest 1.222 ns at u_fb_fifo.sample_q[11]$_DFF_PP0_/RESET_B, lead 0.431 ns
   RACE PASS: with sign-off's derates the feedback reset forces every entry enable low before the write side's registers clear, at both corners

``dpd5_1`` has the smallest lead of the four. Both bad cases (a 10 ns
margin, derates of zero) fail on each level.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - ``dpd5_1``
     - ``dpd_e1``
     - ``dpd_135_1``
   * - XOR below Metal1 against the base
     - 9 layers, 0 shapes differ
     - 9 layers, 0 shapes differ
     - 9 layers, 0 shapes differ
   * - equivalence, routed netlist against the stepping's RTL
     - equivalent
     - equivalent
     - equivalent
   * - floorplan check
     - 12 passed
     - 12 passed
     - 13 passed
   * - clock trees, three corners
     - 6 passed at each
     - 6 passed at each
     - slow corner fails ``clk_insertion`` (1.530 ns, limit 1.48 ns), the grade's miss
   * - feed points
     - 263 and 230
     - 170 and 166
     - 231 and 226
   * - scan shift
     - 9 chains, pass
     - 9 chains, pass
     - 9 chains, pass
   * - bench suite (``make <level>-sim``)
     - 99 of 99
     - 99 of 99
     - 54 of 54
   * - ``fb_reset_edge`` on the RTL
     - pass, 0 of 42 off the rule
     - pass
     - pass
   * - ``fb_reset_edge`` on the routed netlist, four-state at zero delay
     - pass
     - fails, unknown output capture words
     - fails, unknown output buffer state and count

The grade's clock tree is the base's, with 1 ps more at its latest register,
so the stepping inherits ``g135-clocks`` as ``dpd_135_1-clocks``.

Sign-off
--------

``make <level>-signoff SIGNOFF_ARGS=--record``, on the steppings of commit
60ac808 with the testbench of commit e8fa4d3, at the locked limits of each
base, passed on all three and wrote their figures to ``runs/signoff.csv``
(commit 0372df9). The frozen check holds ports, pins, outline, placement,
the layers below Metal1, the clock trees and the logic against the base's
routed DEF, with the storage flops excepted.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 401 s
   PASS  drc          3 of 3 items passed, 1840 s
   SIGNOFF PASS dpd5_1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dpd_e1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dpd_135_1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures, base (its record) and stepping
   :header-rows: 1

   * - figure
     - ``dpd5``
     - ``dpd5_1``
     - ``dpd_e``
     - ``dpd_e1``
     - ``dpd_135``
     - ``dpd_135_1``
   * - setup, func, slow (ns)
     - +1.084
     - +1.084
     - +0.356
     - +0.356
     - +0.223
     - +0.223
   * - setup, shift, slow (ns)
     - +6.515
     - +6.501
     - +6.283
     - +6.283
     - +5.128
     - +5.104
   * - hold, worst (ns)
     - +0.075
     - +0.104
     - +0.085
     - +0.111
     - +0.074
     - +0.099
   * - power, workload run (mW)
     - 92.86
     - 92.87
     - 62.11
     - 62.12
     - 91.41
     - 91.41
   * - static IR drop
     - 0.206%
     - 0.206%
     - 0.133%
     - 0.133%
     - 0.137%
     - 0.137%
   * - synthesized cells
     - 36,373
     - 36,320
     - 31,127
     - 31,255
     - 30,122
     - 30,115
   * - lines, branches covered
     - 100%, 98.3%
     - 100%, 98.3%
     - 100%, 98.5%
     - 100%, 98.5%
     - 100%, 98.3%
     - 100%, 98.2%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 100%, 90%
     - 100%, 90%
     - 96.7%, 100%
     - 96.7%, 100%

The synthesized counts differ because sign-off synthesizes each stepping's
own RTL, whose storage flops have no reset. The placed cells are the base's
(43,675, 37,161 and 36,572), with the spares taken.

The testbench
-------------

The run ``fb_reset_edge`` now also re-arms a filling capture of tag 1 and
drops ``fb_rst_n`` 0.45 cycles before to 1.3 cycles after the edge that
transfers the second ARM_CAPTURE's header (six cases), and reads back every
sample of a DONE output buffer. The rule gives ABORTED with 0 samples for
the new cases. On D, ``dpd_e``, ``dpd5`` and the grade they end ABORTED
with 1 or 2 samples:

.. code-block:: text

   case 37 (fb_rst_n 0.20 clk cycles after the header edge of a second ARM_CAPTURE, fb_clk 1.481 ns after clk, tag 1 then 0): feedback buffer ABORTED with 2 samples, the rule gives ABORTED with 0; this is the fault fb-reset-last-word, which revision D1 fixes

``make fb-reset-errata`` gives FAIL on A0, B, C, the grade, ``dpd5``, D and
``dpd_e`` (24 of 42 buffers off the rule) and PASS on D1 and the three
steppings, as each must. D1's sign-off list holds the run, so D1's whole sign-off ran
again, at the release bars, and passed with its record's figures
(``SIGNOFF PASS dpd_d1: 31 passed``). D1's routed netlist passes the run in
the four-state simulator, and D's fails it.

Timed runs
----------

The timed step of *Timed gate-level simulation and glitch power* was run on
the three steppings' sign-off folders, with D1's judge rules (rule e off).

.. list-table::
   :header-rows: 1

   * - run
     - ``dpd5_1``
     - ``dpd_e1``
     - ``dpd_135_1``
   * - bench runs, slow and fast
     - 10 of 10
     - 10 of 10 (9 of 10 before the shell's change below)
     - 10 of 10
   * - worst reset to output (limit 8.5 ns)
     - 6.525 ns
     - 7.584 ns
     - 5.276 ns
   * - timed scan shift, directed synchronizer runs
     - 2 of 2, 16 of 16
     - 2 of 2, 16 of 16
     - 2 of 2, 16 of 16
   * - feedback reset sweep, 160 steps a corner
     - pass at both corners (after the bench change below)
     - pass at both corners
     - pass at both corners
   * - power with glitches (excess)
     - 112.79 mW (19.93)
     - 78.74 mW (16.63), over the goal of 62.9 mW
     - 107.29 mW (15.88)

* The sweep bench instantiated ``dpd`` only and did not compile for
  ``dpd5_1``. It now takes ``dpd5`` under ``DPD5``, as the bench does.
* ``dpd_e1``'s slow ``reset_sweep`` run failed its judge on one row:

  .. code-block:: text

     JUDGE FAIL violations=1572 ... unexcused=1 rule e off
     UNEXCUSED 136603.508 ns u_fb_fifo.g_entry[3].u_gate.u_cell (sg13g2_slgcp_1) setup ... short by 25 ps

  ``fb_rst_n`` fell at 136,602.728 ns and forced the gate's enable low
  0.246 ns before its ``fb_clk`` edge. The shell gave the entry gates no
  reset domain, because their registers have none, so rule f could not
  apply. The shell now gives a gate whose registers have no reset its
  clock's domain when that domain's reset port reaches its enable through
  combinational cells alone. Exactly the eight entry gates of each stepping
  changed, and a trial with ``rst_n`` in place of ``fb_rst_n`` left them
  with no domain. Judged again, the run passes (``f=3``), and a write that
  the check may spoil is never read, because the write pointer clears before
  the core domain samples it.
* The glitch figures equal the bases' to 0.01 mW, since the steppings
  change no datapath cell. ``dpd_e1``'s miss is listed as
  ``e1-glitch-power``.

Unknowns in the four-state netlist runs
---------------------------------------

``make fb-reset-netlists`` runs ``fb_reset_edge`` on each routed netlist in
the four-state simulator at zero delay, from unknown flops and memories. D1
and ``dpd5_1`` pass. ``dpd_e1`` and ``dpd_135_1`` fail, and so do their
bases, on response words that hold unknown bits:

.. code-block:: text

   dpd_e1:    ERROR 18716.0 ns cycle 2153 [fb_reset_edge]: rsp_data xxxxxxxx unknown while valid
   dpd_135_1: ERROR 15869.5 ns cycle 2143 [fb_reset_edge]: rsp_data 0004003X unknown while valid
   dpd_135_1: ERROR 15876.9 ns cycle 2144 [fb_reset_edge]: rsp_data 07fe0xxx unknown while valid

* On ``dpd_e1`` the words are those of the output buffer's read-back, which
  the run now makes. ``dpd_e``'s own netlist gives the same words, and so
  does the older run ``feedback``, in which the read-back also fails from
  random memory contents (``--two-state=random``), with no matching start
  edge.
* On ``dpd_135_1`` bits 3:0 of status word 0 and the output count are
  unknown. The grade's and A0's netlists give the same in this run, and the
  grade's in ``feedback`` from its first READ_STATUS (cycle 45).
* The steppings' RTL passes the run in both simulators (``make
  <level>-sim``), and sign-off's
  gate-level runs, which start from random values and from all ones, pass
  ``fb_reset_edge`` on the netlists of all three steppings.

The unknowns therefore come with the bases' netlists and not with the
stepping. Their cause was not found, and the miss stands in the pending list
as ``four-state-netlists``.

Not run or not checked
----------------------

* No lockstep against C runs on the steppings, as it does on D1. The
  equivalence proof against the patched RTL and the bench suite stand for
  it.
* The new cases read back no output buffer, which still fills at the
  status read, and do not place the fall more than one cycle before the
  header edge, where ARM_CAPTURE answers status 4. ``fb_ppm`` is 0 in
  every case of the run.
* On the levels with the erratum the run prints 24 errors, one under the
  bench's limit of 25.
