Revision D1
===========

D1 fixes the feedback FIFO fault that every level carries
(``fb-reset-last-word``): at a feedback reset the FIFO's words were cleared
while the core domain could still read them for two ``clk`` edges. D1 is a
script on D's released database (``flow/eco_fifo.tcl``, ``make dpd-d1``), as B
is on A0's, and its RTL is D's with one patch (``revision_d1/dpd_d1.patch``).
The rule that it meets is stated in the *DPD interface specification*,
section Revision D1, and the review rows are F1 to F5 of the *DPD design
review*, section Stepping D1.

Stepping
--------

The script starts from D's routed database once ``make d-check`` has matched
it with the digests of the released D (``runs/d_identity.sha256``).

* The 264 storage flops keep their cells and take a constant high on
  ``RESET_B``. Eight of D's reset buffers feed nothing but storage flops
  (189 pins under them), and their inputs move to the constant. The other
  75 storage pins sat on reset nets that also feed other registers, and
  move to the constant directly. Eleven spare gates whose inputs stay on
  their group's tie cell drive the constant, eight loads at most each.
* Each of the eight entry gates takes its enable through a spare inverter
  and a spare NOR with the complement of ``fb_rst_n``. The decode of
  entries 3, 4 and 7 also feeds the write pointer's logic, so the gating
  sits at each gate's pin, and the small groups hold no AND gate.
* The enables take ``fb_rst_n`` at its port, beside its input buffer, through
  two spare inverters of four NORs each. Taken after the reset synchronizer's
  select, the first layout gave the enables 2.18 ns at the slow corner
  against 1.30 ns for the earliest write-side register, a lead of -0.88 ns.
  The RTL patch takes the same pin, so the netlist is proved equal to it.

.. code-block:: text

   eco: fb_side_rst_n is _01963_ at _29670_
   eco: 83 loads take the constant
   eco: fb_rst_n is net6185 after input6185
   eco: 29 spare cells connected and listed in stepping_spares.txt, 75 nets touched
   drc: 33 router markers, 33 of them where a port meets the notch
   antennas: 0 nets over the ratio on the routed wires
   limits: 0 pins over the slew, capacitance or fanout limits
   setup: worst 0.753 ns at slow, 3.542 ns at fast, total 0.000 ns
   hold: worst 0.343 ns at slow, 0.105 ns at fast, total 0.000 ns

The 33 markers are D's own, where an output port meets the notch. The
changed instances and their reasons are listed by the script in
``changed_instances.txt``, and the picture shows the rerouted nets beside
the same region of D.

.. image:: ../doc/images/dpd_d1_stepping.png

Spares
------

.. list-table::
   :header-rows: 1

   * - use
     - cells
     - from
   * - constant of the storage resets
     - 8 NAND2, 2 NOR2, 1 inverter
     - groups 4, 5, 6, 11, 12, 86, 95, 118, 122
   * - entry enables
     - 8 inverters, 8 NOR2
     - groups 3, 4, 5, 10, 11, 12, 13, 29, 86, 95, 118
   * - complement of ``fb_rst_n``
     - 2 inverters
     - groups 12, 95

The NORs lie 34 to 247 um from their gates, within the script's reach of
250 um. ``make dpd-d1-spares`` passes all 8 of its checks: 29 spares taken,
11 of them tied constants, and the small groups keep 121 inverters, 124
NAND2, 122 NOR2 and all 132 spare flops. The rounding and saturation groups
are untouched. ``make dpd-d1-spares-bad`` moves the reset of
``write_binary[0]`` onto a constant net, and the check fails on the spare
that drives it ("spare_5_nand2_1_0 still tied").

Constant nets at the slow corner, from ``make dpd-d1-race``. The slew is the
timer's default on a net that it holds constant.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - capacitance (pF)
   * - ``eco_d1_storage_set_0`` to ``_9``
     - 8 NAND2, 1 NOR2, 1 inverter
     - 8 each
     - 0.053 to 0.075
   * - ``eco_d1_storage_set_10``
     - NAND2
     - 3
     - 0.038

Reset race
----------

``make dpd-d1-race`` times, at each corner, the latest fall of an entry
enable through the reset gate against the earliest fall of ``RESET_B`` at
the 39 write-side registers that form an enable or a word
(``write_binary``, ``capturing``, ``sample_valid``, ``tag``, the sample
registers), both from the fall of ``fb_rst_n``. The hold exception of the
reset port is lifted for it, and the synchronizer's clear arc is timed.

The check sets sign-off's derates on cells and nets (0.95 early, 1.05
late), so the enables are timed late and the resets early, and passes on
the derated lead. It then removes the derates and times the nominal lead
for the record. A nominal lead that is not larger than the derated one
fails the check, because the derates then did not act.

.. code-block:: text

   race: derates early 0.95, late 1.05, on cells and nets
   race: slow derated, enable latest 0.787 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 1.362 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.575 ns
   race: fast derated, enable latest 0.270 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 0.526 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.256 ns
   race: slow nominal, enable latest 0.749 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 1.434 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.684 ns
   race: fast nominal, enable latest 0.258 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 0.554 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.296 ns
   RACE PASS: with sign-off's derates the feedback reset forces every entry enable low before the write side's registers clear, at both corners

.. list-table:: Lead of the entry enables over the write side's resets (``make dpd-d1-race`` on D1's routed database)
   :header-rows: 1

   * - corner
     - nominal
     - with sign-off's derates
   * - slow
     - 0.684 ns
     - 0.575 ns
   * - fast
     - 0.296 ns
     - 0.256 ns

The first version of this record said that the check applied no derate.
That was wrong: the check read the functional constraints, which set the
same 5% derates, so its leads of 0.575 and 0.256 ns were already derated.
The check now sets the derates itself and prints both figures. With the
derates the lead is 42% of the earliest reset at the slow corner and 49% at
the fast one.

``make dpd-d1-race-bad`` asks for a lead of 10 ns, and fails at both
corners, and then sets derates of zero, and fails at both corners because
the derated lead equals the nominal one (``RACE FAIL slow: the derated lead
0.684 ns is not below the nominal 0.684 ns``).

Checks of D1
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make dpd-d1-xor``, layers below Metal1 against D
     - 9 layers compared, 0 shapes differ
   * - ``make dpd-d1-equiv``, routed netlist against D1's RTL
     - equivalent (scan_en and test_mode at 0, as for every level)
   * - ``make dpd-d1-floorplan-check``, ``dpd-d1-clocks``, ``dpd-d1-feeds``
     - 13 passed; 6 passed at each of three corners; 231 and 226 feed points
   * - ``make dpd-d1-scan``
     - 9 chains shifted, 0 mismatches
   * - ``make dpd-d1-sim``
     - 99 of 99 runs in both simulators, with random starts and unknown inputs
   * - ``make fb-reset-errata``, ``make fb-reset-netlists``
     - D1 passes on its RTL and routed netlist; every earlier level fails

Sign-off
--------

``make dpd-d1-signoff SIGNOFF_ARGS=--record``, on the stepping of commit
fe486ae with D's locked limits, passed and wrote the 16 figures of
``dpd_d1`` to ``runs/signoff.csv`` (commit 118edf2). Commit 6b24ba3 later
took the feed points from D's own copy of the same file:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 157 s
   PASS  frozen       9 of 9 items passed, 313 s
   PASS  drc          3 of 3 items passed, 3073 s
   SIGNOFF PASS dpd_d1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - D (Release 1.6)
     - D1
   * - setup, func, slow corner
     - +0.862 ns
     - +0.862 ns
   * - setup, shift, slow corner
     - +6.226 ns
     - +6.226 ns
   * - hold, worst
     - +0.084 ns
     - +0.115 ns
   * - power, workload run, with the SRAM state count
     - 60.81 mW
     - 60.81 mW
   * - static IR drop
     - 0.100%
     - 0.100%
   * - timed endpoints
     - 29,726
     - 29,198
   * - excepted endpoints
     - 188
     - 204
   * - coverage, lines and branches
     - 100%, 98.5%
     - 100%, 98.5%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - worst slew, capacitance, fanout at the slow corner
     - within limits
     - 0 pins over; 244.8 fF of 300, fanout 8 of 8

The 528 timed endpoints that D1 lacks are the recovery and removal checks of
the 264 storage flops, whose resets are now constant. The 16 more excepted
endpoints come from the entry in ``[[crossing]]`` for ``fb_rst_n`` to the
eight entry gates' enables, which sign-off takes on its reason (scheme
``other``) and prints as not verified. The first whole run, before that
entry and before the ``[frozen]`` list was cut to the storage flops, failed
``crossings`` (8 unlisted crossings) and ``frozen`` (37 listed names that
sign-off does not count as changes: buffers and spares whose connections the
logic check allows).

The run ``fb_reset_edge``
-------------------------

The run fills 36 buffers at three ``fb_clk`` phases and drops ``fb_rst_n``
0 to 4 ``clk`` edges after the FIFO write of the 2,048th sample, or of a
sample in mid-buffer, with both capture tags. It holds every level to D1's
rule and reads every DONE buffer back. ``make fb-reset-errata`` and ``make
fb-reset-netlists``:

.. list-table::
   :header-rows: 1

   * - level
     - result
     - buffers off the rule
   * - D1, RTL and routed netlist
     - pass
     - 0 of 36
   * - D, RTL and routed netlist
     - fail, as it must
     - 18 of 36
   * - A0, B, C, ``dpd_135``, ``dpd5``, ``dpd_e``, RTL
     - fail, the erratum of each
     - 18 of 36 each

.. code-block:: text

   case 1 (fb_rst_n 0 clk edges after the FIFO write of sample 2048, fb_clk 1.176 ns after clk, tag 1): feedback buffer ABORTED with 2044 samples, the rule gives ABORTED with 2046; this is the fault fb-reset-last-word, which revision D1 fixes
   case 8 (fb_rst_n 3 clk edges after the FIFO write of sample 2048, fb_clk 1.176 ns after clk, tag 0): 1 of 2048 samples read back differ from those received, first sample 2047 read 00000000, received 402b533d

On the earlier levels the words taken at e1 and e2 were cleared at the fall.
With tag 1 the capture drops them, so a buffer ends two samples short and one
whose last word is taken at e1 ends ABORTED at 2,047 instead of DONE. With
tag 0 it counts them as samples of zero, so a DONE buffer holds 0x00000000
as its last sample. D1's list takes the run in eighth place, in place of
``reset_sweep``, which moves to thirteenth. Its ``fb_rst_n`` loop checks only
that an aborted buffer holds no more samples than it received, and its
``rst_n`` loop overlaps three other runs of the twelve. ``reset_sweep`` still
runs in ``make dpd-d1-sim`` and in D1's timed runs, and passes.

Testbench
---------

The bench's two pending rows are closed (record *Event waits of the bench in
Verilator*, section on the repaired bench). ``cycles(n)`` and the new
``fb_edges(n)`` wait on the edge counters, and the compilation unit sets
``timeunit 1ns`` and ``timeprecision 1ps``.

.. list-table::
   :header-rows: 1

   * - figure
     - before, Verilator
     - before, four-state
     - after, both
   * - short waits in reset_sweep
     - 38 of 4,728
     - 0
     - 0
   * - cycles of datapath, fb_loss, resets, reset_sweep
     - 10,952, 24,956, 16,663, 38,220
     - 10,953, 24,959, 16,666, 38,252
     - 10,953, 24,959, 16,666, 38,244
   * - reset_sweep falls within 0.3 ns before a ``clk`` edge
     - 4 of 10
     - 0 of 10
     - 10 of 10

No FIGURE line of the workload run moved. ``make bench-rerun`` then ran
every level's sign-off list with the repaired bench in both simulators, on
RTL and on the routed netlist without delays: 348 of 348 runs passed, with
the same summary line in all four ways on each level. No bench fault and no
new erratum came out of it. Verilator runs the netlists on cell models
written from the kit's Liberty, since with the kit's primitive flop models
it loaded a flop behind more clock buffers with the value that another flop
took on the same edge. A new weakness stands in ``tb/pending``
(``ready-wait``): ``wait_core_ready`` returns at once after a pulsed reset.

Timed scan shift and synchronizer runs
--------------------------------------

D1 now has the timed scan shift and the directed synchronizer runs of every
other level, on its own routed netlist with the delays of its sign-off
parasitics, in the timed step of ``make signoff``. The scan shift reads D1's
copy of D's chain list, since the stepping moves no scan cell.

.. list-table:: D1's timed scan and directed runs (``make timed-scan-dpd_d1``, ``make timed-directed-dpd_d1`` on D1's record database)
   :header-rows: 1

   * - run
     - slow corner
     - fast corner
   * - scan shift, every chain at 25 MHz
     - pass, 0 violations
     - pass, 0 violations
   * - directed, 8 synchronizers
     - 8 of 8 pass
     - 8 of 8 pass

The 16 directed runs reported 2 to 8 violations each, all on the exempt
synchronizer stages, and no run had one that the crossing report does not
excuse. Each event was placed within 0.3 ns of its clock. The 18 runs took
84 s on one core. The event times differ from D's by a few picoseconds,
because D1's reroutes change the wires around the reset gates.

Lockstep against C
------------------

``make dpd-d1-lockstep`` runs D's lockstep lists and a new test ``fb_end``
with D1's RTL against C's. A buffer whose outcome the rule changes is
excused for its life, until its next ARM_CAPTURE or ``rst_n``, and only in
the pairs that the rule allows: C ABORTED at 2,047 against D1 DONE, both
ABORTED with D1 one or two samples ahead, or both DONE with C's last sample
zero and D1's the sample sent at the pins. 48 of 48 runs passed in each
simulator, with 20 buffers excused (3, 14 and 3 of the three pairs) and 89
responses. ``make dpd-d1-lockstep-planted`` catches both planted
differences (a capture that stops counting at the aborting edge, 7 of 24
runs, and FIFO words inverted while ``fb_rst_n`` is low, 3 of 24). D's own
lockstep still passes 42 of 42. A read of a buffer that only D1 finished is
sent out of range to both designs, so D1's samples of such a buffer are read
by the timed sweep, not by the lockstep.

Not run or not checked
----------------------

* The lockstep does not reach a synchronizer that resolves one edge late.
* D1's glitch power misses the 62.9 mW goal as D's does, since D1 changes
  no datapath cell (``d-glitch-power``).
