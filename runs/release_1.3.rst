Release 1.3
===========

Release 1.3 is commit 1de5d65. It hands over A0, B, C and the 135 MHz grade
as in Release 1.2, unchanged, and adds the derivative ``dpd5``, C's function
at five memory terms laid out anew in an outline of its own (*Derivative
dpd5*). A clean checkout of it, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` (59 minutes 10 seconds) and then ``make
views`` (27 minutes), 86 minutes in all on 15 cores. ``make signoff`` ran A0, B, C and
dpd5 side by side, then the grade on A0's eight cores. The sign-off command
passed all five at the release bars, each compared with its record in
``runs/signoff.csv``:

.. code-block:: text

   A0 CHECK PASS: build/pnr is the released A0
   B CHECK PASS: build/eco_b is the released B
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` ended with an error, as in Releases 1.1 and 1.2, from the
grade's clock check at the slow corner (design review G10):

.. code-block:: text

   FAIL  clk_insertion: latest 1.529 ns at spare_124_sdfrbpq_1_0/CLK, limit 1.480 ns

Every other check of the run passed:

* A0: floorplan, spares, clock trees at three corners, feed points, scan
  shift of all nine chains, the simulator suite (49 runs) and the
  known-mutant check (8 of 9 runs fail in each simulator, as they must).
* B: equivalence with its patched RTL (exit 0), XOR below Metal1, scan
  shift and the spare check.
* C: B's release identity, equivalence (exit 0), XOR against A0 below
  Metal1, scan shift, the spare check, and the bench with C's define on
  B's RTL (15 of 18 runs fail, as they must).
* dpd5: floorplan (12 items), spares (6), clock trees (6 at each corner),
  feed points (263 and 230), scan shift of all nine chains, equivalence of
  the routed netlist with dpd5's RTL and of its RTL at four terms with
  C's (exit 0 each), the bench at five terms (36 of 36 runs), the bypass
  run on C's RTL at five terms (2 of 2 runs fail, as they must) and the
  ``rsp_valid`` reset mutant (``reset_held`` fails on dpd5 and on C, the
  only run of 18 that does).
* ``dpd_135``: floorplan, spares, feed points, scan shift, equivalence and
  the simulator suite at 7.407 ns.

Identity of the earlier revisions
---------------------------------

* A0's and B's routed DEF, netlist and GDS equal their release digests.
* C's and the grade's routed DEF, netlist and GDS are byte for byte those
  of the development build, which the views digests below tie to Release
  1.2.
* dpd5's routed DEF, netlist and GDS equal those of the run that wrote its
  record (dpd5-record).
* The ``SHA256SUMS`` of the views of A0, B, C and the grade equal those
  of Release 1.2, file for file (the digests in the README's views table).

Targets of dpd5
---------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - dpd5
   * - setup, func and shift, slow corner
     - clean
     - +1.084 ns, +6.515 ns
   * - hold, worst
     - clean
     - +0.075 ns
   * - throughput, latency, reload
     - 115 MS/s, 17 cycles, 1,356 cycles for 1,280 entries
     - 115.009 MS/s, 17, 1,284
   * - die bounding box, start utilization
     - at most 4,400,000 um2, 52%
     - 4,376,855 um2 (3,317.76 x 1,319.22 um), 51.9%
   * - cells
     - 68,000 at most
     - 36,373 synthesized, 43,675 placed
   * - clock insertion and spread, slow corner
     - 1.739 ns, 0.20 ns
     - 1.365 ns, 0.170 ns
   * - static IR drop, power
     - 3%
     - 0.206%, 92.9 mW
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
   * - spares
     - about 2%, every cell within 100 um
     - 2.22%, farthest cell 94.4 um
   * - coverage, mutants
     - 90%; 85% of 30 and 70% of 20
     - 100% and 98.3%; 96.7% and 100%

Views of dpd5
-------------

First 16 hex digits of each file's SHA-256 in ``build/views/dpd5``, equal
to those of the development build:

.. code-block:: text

   5f32d6e2617a1ec7  dpd5.gds
   b4fcf5978b9ca304  dpd5.v
   c150cc040e374f1c  dpd5.lef
   7f7c064a6c6c310c  dpd5_slow_1p08V_125C.spef
   4397f26cdbbad2fc  dpd5_typ_1p20V_25C.spef
   9ae0bf79360767fc  dpd5_fast_1p32V_m40C.spef
   7f08e40a1b3da8b7  dpd5_func_slow_1p08V_125C.sdc
   90033bf2ba8a6024  dpd5_func_slow_1p08V_125C.lib
   698497fe47691907  dpd5_func_typ_1p20V_25C.sdc
   a44faf24806f433c  dpd5_func_typ_1p20V_25C.lib
   f68a269d2e5ff8e8  dpd5_func_fast_1p32V_m40C.sdc
   aa7e6ee9e4f8ea0e  dpd5_func_fast_1p32V_m40C.lib
   ec54afeb45e06446  dpd5_shift_slow_1p08V_125C.sdc
   fa93134cb562883d  dpd5_shift_slow_1p08V_125C.lib
   bd1cc629d5605b66  dpd5_shift_typ_1p20V_25C.sdc
   413b440858fc1726  dpd5_shift_typ_1p20V_25C.lib
   bce3ca0934b440e5  dpd5_shift_fast_1p32V_m40C.sdc
   0c3fa8aca6b6be8f  dpd5_shift_fast_1p32V_m40C.lib

Open items
----------

* The grade misses its clock insertion limit by 49 ps, as in Release 1.1.
  It must stay as released, so it was not laid out again.
* One mutant survives the sign-off's draw of every revision, dpd5's too:
  the clock of one feedback FIFO entry's gate inverted, which the sign-off
  bench cannot see and ``make sim-mutant`` catches on A0's RTL.
* dpd5's table channel is 350 um and its index reach limit 800 um, against
  the plan's 200 and 780 um (design review D2 and D3), and it has no SRAM
  clock offset, which the grade has.
* The exact check of dpd5's first computed output after a SWAP runs only
  in the project's own simulations. dpd5's twelve sign-off runs leave out
  part of C's mode runs, and no random-start run is made at five terms.
* Density rules and fill were not run. The RTL check rests on random
  cycles for 534 (A0 to C) and 798 (dpd5) multiplier compare points; the
  netlist proofs are full.
* The corners scale capacitance only, and the SRAMs' -55 C view stands in
  at the fast corner. The timing models carry no crossing exceptions, and
  their reset arcs are optimistic.
