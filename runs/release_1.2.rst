Release 1.2
===========

Release 1.2 is commit 5c74b9d. It hands over A0, B and the 135 MHz grade as
in Release 1.1, unchanged, and adds revision C, a metal-only stepping of B
(*Revision C on B's routed database*). A clean checkout of it, with an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` (28 minutes
1 second) and then ``make views`` (10 minutes 2 seconds), 38 minutes in all
on 15 cores. A first run of the same targets at commit c6ad97e, before the
steppings' make rules and script endings were shared, passed in the same
way in 35 minutes and gave the same files. ``make signoff`` ran A0, B and C side by side, then the
grade on A0's eight cores. The sign-off command passed all four at the
release bars, each compared with its record in ``runs/signoff.csv``:

.. code-block:: text

   A0 CHECK PASS: build/pnr is the released A0
   B CHECK PASS: build/eco_b is the released B
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed          (each)

``make signoff`` ended with an error, as in Release 1.1, from the grade's
clock check at the slow corner, which fails the plan's insertion limit
(design review G10):

.. code-block:: text

   FAIL  clk_insertion: latest 1.529 ns at spare_124_sdfrbpq_1_0/CLK, limit 1.480 ns

Every other check of the run passed:

* A0: floorplan (11 items), spares (6), clock trees (6 at each corner),
  feed points, scan shift of all nine chains, the simulator suite (49
  runs, 27 of them from random initial values) and the known-mutant check
  (8 of 9 runs fail in each simulator, as they must).
* B: equivalence with its patched RTL (exit 0), XOR below Metal1 (empty),
  scan shift and the spare check (7 items).
* C: B's release identity, equivalence with the RTL of both patches (exit
  0), XOR against A0 below Metal1 (empty), scan shift of all nine chains,
  the spare check (8 items) and the bench with C's define on B's RTL (10 of
  15 runs fail, as they must).
* ``dpd_135``: floorplan (12 items), spares (6), feed points, scan shift,
  equivalence with B's patched RTL and the simulator suite at 7.407 ns.

Identity of the earlier revisions
---------------------------------

The bench changed after Release 1.1 (two clock edges before the first
reset, and C's runs under its own define), and the stepping scripts now
share ``flow/stepping.tcl`` and their identity, GDS and routed-check rules.
None of it reached a layout:

* A0's and B's routed DEF, netlist and GDS equal their release digests
  (``runs/a0_identity.sha256``, ``runs/b_identity.sha256``).
* The grade's routed DEF, netlist and GDS are byte for byte those of
  Release 1.1.
* The ``SHA256SUMS`` of the views of A0, B and the grade equal Release
  1.1's, file for file.
* C's routed DEF, netlist and GDS, and its views, equal those of the run
  that wrote its record.

The sign-off figures of A0, B and the grade moved only in power, by less
than 0.01 mW (A0 78.601, B 78.637, grade 91.404 mW), because the workload
run now starts two cycles later.

Targets of C
------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - C
   * - setup, func and shift, slow corner
     - clean
     - +0.693 ns, +6.607 ns
   * - hold, worst
     - clean
     - +0.135 ns
   * - throughput, latency, reload
     - 115 MS/s, 17 cycles, 1,100 cycles
     - 115.009 MS/s, 17, 1,028
   * - metal-only stepping
     - no change below Metal1, spares only, each change under 30 gates
     - 17 spares connected, 33 nets rerouted, no cell added, moved or
       resized, XOR against A0 empty; changes of 1 to 6 cells
   * - static IR drop, power
     - 3%
     - 0.111%, 78.6 mW
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
   * - coverage, mutants
     - 90%; 85% of 30 and 70% of 20
     - 100% and 98.3%; 96.7% and 100%

Views of C
----------

First 16 hex digits of each file's SHA-256 in ``build/views/c``:

.. code-block:: text

   38be1ef62f7b2210  dpd.gds
   73846d60c7daba34  dpd.v
   0e778ff373ea6830  dpd.lef                       (equal to B's)
   3a8323c922c7b3e1  dpd_slow_1p08V_125C.spef
   81cdfe77b46e008a  dpd_typ_1p20V_25C.spef
   1a6f8900cb3a747a  dpd_fast_1p32V_m40C.spef
   f70e4d20a3a72629  dpd_func_slow_1p08V_125C.sdc
   5552cb5b76090c9b  dpd_func_slow_1p08V_125C.lib
   199568a91bd0a057  dpd_func_typ_1p20V_25C.sdc
   5218cb91197d34b7  dpd_func_typ_1p20V_25C.lib
   b70eb8ff2366afd2  dpd_func_fast_1p32V_m40C.sdc
   509e9795a7edf623  dpd_func_fast_1p32V_m40C.lib
   7ba24aa4bb74ca6f  dpd_shift_slow_1p08V_125C.sdc
   5ff985d43ab9e3ad  dpd_shift_slow_1p08V_125C.lib
   45a74194913860a6  dpd_shift_typ_1p20V_25C.sdc
   1be4ffccb6b62c96  dpd_shift_typ_1p20V_25C.lib
   c8cba597d08523a4  dpd_shift_fast_1p32V_m40C.sdc
   21e1738666ab9863  dpd_shift_fast_1p32V_m40C.lib

Open items
----------

* The grade misses its clock insertion limit by 49 ps, as in Release 1.1.
  The grade's build must stay as released, so it was not laid out again.
* One mutant survives the sign-off's draw of every revision: the clock of
  one feedback FIFO entry's gate inverted, which the sign-off bench cannot
  see and ``make sim-mutant`` catches.
* Sign-off takes twelve bench runs at most, so C's sign-off runs three of
  its six new runs; all six run in ``make eco-c-sim`` in both simulators.
* The new C runs never clamp, and their indices span 16 to 100, so the
  saturation flag across a mode change and index 255 are not covered.
* A mutant in which ``rsp_valid`` loses its asynchronous reset passes the
  zero-initialized Verilator runs; the four-state runs catch it.
* Density rules and fill were not run. The RTL check rests on random
  cycles for 534 multiplier compare points; the netlist proofs are full.
* The corners scale capacitance only, and the SRAMs' -55 C view stands in
  at the fast corner. The timing models carry no crossing exceptions, and
  their reset arcs are optimistic.
