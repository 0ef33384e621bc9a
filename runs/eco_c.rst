Revision C on B's routed database
=================================

The stepping script ``flow/eco_c.tcl`` ran on B's final database, after
``make b-check`` had found it equal to the released B. It connected 17
spare cells, added, moved and resized none, and rerouted the 33 nets whose
pins changed with the incremental global router and the detailed router.
Two of them are tie nets of small groups that lost all their loads and keep
no wire. The edit and the routing take about 10 s on three threads.

.. image:: ../doc/images/dpd_c_stepping.png
   :width: 100%

The picture (``make eco-c-picture``) shows the region of the change: the
cells taken are circled and the rerouted wires are drawn by layer. The long
vertical wire is the mode's complement, from the inverter beside the mode
register down to the rounding group, and the long horizontal one is
``push_status``, which already ran to the saturation group in B.

Spares
------

The groups were counted on B's database before the first edit, and the
count matched the plan: the rounding group kept 3 XOR2, 2 AND2, 2 OR2, 6
NAND2, 6 NOR2, 2 INV and 2 delay cells, and the saturation group 1 scan
flop, 2 NAND2, 2 NOR2 and 1 INV. The saturation group lies 970 um from the
response queue, so C takes its read-back and hold mux from the small groups
beside the packet decode and the queue.

.. code-block:: text

   pass  small_groups: 124 groups of 1 sdfrbpq_1, 1 nand2_1, 1 nor2_1, 1 inv_1, 0 faults
   note  6 small groups were taken from, with the cells they keep: 116:3 41:3 52:3 53:1 84:2 89:2
   pass  reach: farthest cell 93.2 um from a group (rebuffer6971), limit 100 um
   pass  taken: 50 spares taken by the stepping, 0 faults
   pass  stepping: 17 spares taken by this stepping (5 nand2_1, 2 sdfrbpq_1, 5 inv_1, 4 nor2_1, 1 and2_1), 0 missing from the list of taken spares
   note  left in the rounding groups: 1 and2_1, 2 dlygate4sd1_1, 2 inv_1, 2 or2_1, 3 xor2_1, 6 nand2_1, 6 nor2_1, 11 tielo
   note  left in the saturation groups: 1 inv_1, 1 sdfrbpq_1, 2 nand2_1, 2 nor2_1, 4 tielo
   note  left in the small groups: 119 inv_1, 119 nand2_1, 120 nor2_1, 122 sdfrbpq_1, 124 tielo

Each change stays far under 30 gates: status bit 9 takes 3 cells, the SWAP
field ``enter_bypass`` 5, the mode register with its hold mux 6, the gated
carry with the mode's inverter 2, and the bypass delay 1.

First runs
----------

* The first run stopped on the SWAP condition. The script required the
  XOR input of the bank register to be computed from exactly the registers
  of the SWAP decode, but synthesis shares that net with the decode of other
  commands, and its cone also holds ``write_count``, the queue pointers and
  the feedback reset:

  .. code-block:: text

     FLOW ERROR: the bank XOR's input _26594_ is not the SWAP condition: {u_capture.read_data_valid$_DFF_PP0_} ...

  The script now takes the one net that both the bank register's XOR and
  the bypass register's OR read besides the registers themselves, and the
  equivalence proof confirms it.
* The next run stopped at ODB-0370 when it moved B's two first carry gates
  to the gated carry, because B had set them untouchable after its own
  edit. The script lifts the attribute on those two cells and sets it
  again.
* The first sign-off failed ``design`` because C's list held 15 bench runs,
  and sign-off takes twelve at most:

  .. code-block:: text

     FAIL  design       13 of 14 items passed, 2 s
             fail bench/runs: 15 runs (at most 12)

  Sign-off's copy of the design now holds the nine runs of A0 and B and
  ``mode_leave``, ``mode_enter`` and ``mode_burst``, which catch every
  mutant that the six C runs catch. All six run in ``make eco-c-sim``.
  Every other check of that run passed.

Timing through the changed nets
-------------------------------

Before the edit the script times the paths through the nets it will touch,
and after routing those through the new nets. The figures below are the
flow's, with the sign-off corners' parasitics, setup at the slow corner and
hold at the fast one.

.. list-table::
   :header-rows: 1

   * - paths
     - B, setup / hold (ns)
     - C, setup / hold (ns)
   * - every path through the changed nets
     - +1.492 / +0.189
     - +1.739 / +0.365
   * - ``push_status`` into ``queue[1][9]``
     - +3.082 / 
     - +2.248 / 
   * - every path through ``push_status`` (worst into ``queue[0][24]``)
     - +1.492 / +0.617
     - +1.291 / +0.672
   * - into ``queue[1][9]``, through A0's input and the two new gates
     - 
     - +1.739 / +0.365
   * - SWAP condition to the bank register
     - +4.527 / +0.361
     - +2.594 / +0.552 (through the mode's load)
   * - next state of ``bypass``
     - +4.596 / +0.264
     - +3.776 / +0.434
   * - ``magnitude[0]`` carry to the index and table 0's address
     - +5.240 / +0.189
     - +4.097 / +0.380 (from the mode register)
   * - into ``table_bypass``
     - +7.255 / +0.203
     - +7.614 / +0.196 (from the delay flop)
   * - worst setup and hold of the block
     - +0.648 / +0.135
     - +0.646 / +0.135

The worst path of the block is still B's response queue bit for the
saturation flag. ``push_status`` gained one load beside the queue, which
cost its paths 0.2 ns, and the read-back of bit 9 adds an inverter and a
NAND2 (0.50 ns) behind A0's input of that bit:

.. code-block:: text

   Startpoint: u_packet.skid_count[1]$_DFF_PP0_
   Endpoint: u_packet.queue[1][9]$_DFFE_PP0P_
      0.137    7.552 v _28170_/Y (sg13g2_inv_1)
      0.206    7.757 ^ spare_53_inv_1_0/Y (sg13g2_inv_1)
      0.290    8.048 v spare_41_nand2_1_0/Y (sg13g2_nand2_1)
      0.002    8.050 v u_packet.queue[1][9]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
               1.739   slack (MET)

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rebuilt B against the released B's digests (``make b-check``)
     - pass
   * - the same check on a copy of B with one spare cell moved
     - fails: ``B CHECK FAIL: build/b_bad differs from the released B``
   * - equivalence, routed netlist of C against A0's RTL with both patches
     - equivalent (full proof), first layout
   * - XOR against A0 below Metal1
     - ``xor: 9 layers below Metal1 compared, 0 shapes differ``
   * - XOR of a copy of C's GDS with one box added on Activ
     - fails: ``XOR ERROR: 3 shapes differ``
   * - scan shift simulation of C's netlist, all nine chains
     - ``SCAN PASS``
   * - spare check with B's and C's taken lists
     - 8 passed, 0 failed
   * - simulator suite with ``DPD_REVISION_C`` on C's RTL, Verilator and
       the four-state simulator, nine runs and six C runs
     - 30 of 30 pass
   * - the same bench on B's RTL (``make eco-c-sim-b``)
     - 10 of 15 runs fail, all six C runs among them
   * - C's early sign-off on the stepped database
     - ``SIGNOFF PARTIAL``, 4 passed, 41 s
   * - hand-off views of C (``make views-c``)
     - 18 files, every check passes; LEF equal to B's

Sign-off
--------

``signoff run signoff/dpd_c.toml -j 4 --record`` ran on four cores of the
stepped layout and took 25 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 228 s
           note: logic: frozen.except allows 17 changes
   PASS  bench        16 of 16 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 1375 s
   PASS  mutants      2 of 2 items passed, 1440 s
           note: survivor 10 (all): .../eco_c/tree/rtl/dpd_clock_gate.sv:9: u_fb_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_fb_fifo.g_entry[5].u_gate.u_cell
   PASS  drc          3 of 3 items passed, 1496 s
   figures: ... synth_cells=29980 ... power_mw=78.625 period_ns=8.695 setup_slack_ns=0.69269 hold_slack_ns=0.13527 ...
   SIGNOFF PASS dpd_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - B
     - C
   * - worst setup, both modes, slow corner
     - +0.693 ns
     - +0.693 ns
   * - worst hold, fast corner
     - +0.135 ns
     - +0.135 ns
   * - power, workload run
     - 78.6 mW
     - 78.6 mW
   * - static IR drop, VDD
     - 0.111%
     - 0.111%
   * - cells synthesized from the revision's RTL
     - 29,946
     - 29,980
   * - coverage, lines and branches
     - 100%, 98.3%
     - 100%, 98.3%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - spare cells taken, nets rerouted
     - 33, 62
     - 17 more, 33

The survivor is the one of A0 and B, the clock of one feedback FIFO entry's
gate inverted, which no port shows in zero-delay simulation and only the
project's own simulators catch (``make sim-mutant``).

Reset runs from random initial values
-------------------------------------

The bench's reset check failed from the simulator's random initial values
(``+verilator+rand+reset+2``) with ``rst_n did not clear at once``. A
waveform of seed 1 shows the cause: the core reset synchronizer started at
0, so ``core_rst_n`` was already low and did not fall when ``rst_n`` fell at
1 ns, before the first clock edge. The simulator acts on an asynchronous
reset only at its edge, so every core flop kept its random value until the
next ``clk`` edge, and the gated capture counters kept theirs past the
release of reset. A flop's clear pin is level-sensitive, so a chip holds its
core in reset from power-up in that state, and the outputs are undefined
only until ``rst_n`` first asserts, which the specification allows. No RTL
flop lacks an asynchronous reset.

The bench was at fault: it now gives two clock edges before the first reset.
``make sim`` runs all nine runs from random initial values at three seeds
as well, and 49 of 49 runs pass. The bench before the fix fails 8 of the 27
random-start runs. The four-state simulator did not show the fault, because
it takes the step from X to 0 as a falling edge.

A weakness was found in the same work: a mutant in which the ``rsp_valid``
flop loses its asynchronous reset passes every zero-initialized Verilator
run, because no run asserts ``rst_n`` while a response is held. The
four-state runs catch it.

Not done or not checked
-----------------------

* The bench runs on C's RTL. C's routed netlist is simulated only by the
  sign-off command's gate simulation, and is proved equivalent to the RTL.
* The new runs never clamp, so the saturation flag is not exercised across
  a mode change; their indices span 16 to 100, and index 255, where the
  modes meet, is not covered. Under C the older runs send random
  ``truncate`` bits, but most of their magnitudes are even, where both
  modes read the same entry.
* The RTL check rests on random cycles for the multiplier compare points,
  as in A0 and B.
