Release 1.1
===========

Release 1.1 is commit 72a8475. A clean checkout of it, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release`` (25 minutes 52
seconds) and then ``make views`` (6 minutes 59 seconds), 33 minutes in all
on 15 cores. ``make signoff`` ran A0 and B side by side, then the 135 MHz
grade ``dpd_135`` on A0's eight cores. The sign-off command passed all
three at the release bars, each compared with its record in
``runs/signoff.csv`` (A0's and B's written at Release 1.0's layout, which
was rebuilt unchanged; the grade's at run g135-record, whose layout was
rebuilt file for file):

.. code-block:: text

   A0 CHECK PASS: build/pnr is the released A0
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed          (each)

``make signoff`` itself ended with an error, from one of the grade's own
checks: the clock check at the slow corner fails the plan's insertion limit,
as listed in the README and in design review G10:

.. code-block:: text

   FAIL  clk_insertion: latest 1.529 ns at spare_124_sdfrbpq_1_0/CLK, limit 1.480 ns
   6 passed, 1 failed at the slow corner
   6 passed, 0 failed at the typical corner
   6 passed, 0 failed at the fast corner

Every other check of the run passed:

* A0: floorplan (11 items), spares (6), clock trees (6 at each corner),
  feed points, scan shift of all nine chains, the simulator suite (22
  runs) and the known-mutant check (8 of 9 runs fail in each simulator, as
  they must).
* B: equivalence with the patched RTL (exit 0), XOR below Metal1 (empty),
  scan shift and the spare check (7 items).
* ``dpd_135``: floorplan (12 items, the outline equal to A0's), spares (6),
  feed points (231 and 226, A0's), scan shift of all nine chains,
  equivalence of the routed netlist with B's patched RTL (exit 0) and the
  simulator suite at 7.407 ns with B's define (22 runs).

The grade's routed DEF, netlist and GDS of this run are byte for byte those
of run g135-8 and its record run.

Targets of the grade
--------------------

The targets of A0 and B are as in *Release 1.0*; the README gives all three
side by side.

.. list-table::
   :header-rows: 1

   * - target
     - specification of the grade
     - ``dpd_135``
     - checked by
   * - setup, func, slow corner with OCV
     - clean at 7.407 ns
     - +0.223 ns
     - sign-off slack
   * - setup, shift, slow corner
     - clean at 40 ns
     - +5.128 ns
     - sign-off slack
   * - hold, worst (shift, fast corner); func at fast
     - clean
     - +0.074 ns; +0.104 ns
     - sign-off slack
   * - throughput, latency, reload
     - 135 MS/s; 17 cycles; 1,100 cycles
     - 135.007 MS/s; 17; 1,028
     - bench, workload run
   * - die bounding box and slot
     - at most 3,850,000 um2; A0's outline, pins, feed points
     - 3,841,288 um2; ports, pins, pin order and outline equal to A0's
     - sign-off goals and frozen, ``make g135-floorplan-check``,
       ``make g135-feeds``
   * - static IR drop per rail
     - 3%
     - 0.137%
     - sign-off ir
   * - power, workload run at 135 MHz
     - 
     - 91.4 mW
     - sign-off power
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
     - sign-off drc, lvs, antenna
   * - cells
     - at most 62,000
     - 30,122 synthesized, 36,572 placed
     - sign-off size, placement
   * - clock trees, slow corner
     - spread 0.20 ns, insertion 1.48 ns, SRAM offset 0.40 ns
     - ``clk`` 0.105 ns, 1.529 ns (missed), 0.358 to 0.388 ns;
       ``fb_clk`` 0.183 ns
     - ``make g135-clocks``
   * - spare cells
     - about 2%, within 100 um
     - 2.32%, farthest cell 94.5 um
     - ``make g135-spares``
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100% and 98.3%; 29 of 30 and 20 of 20
     - sign-off coverage, mutants

Views
-----

A0's and B's ``SHA256SUMS`` are equal, line for line, to Release 1.0's.
The grade's, as ``make views`` wrote them to ``build/views/dpd_135``:

.. code-block:: text

   1b1ddd9a1e5d2de98196a80f01568c6cab6a878fc51b5721b50b35fd63822fed  dpd.gds
   ee5932d1119b5efe502975b7660d8510c55757d93c188ee293c77e8eb037e889  dpd.v
   8a954bf786459a0b42ceb303ecd2015bc7c620121db45a02c926440e259dc57a  dpd.lef
   ab9c8c809465e5eaef91e2df43ff48ab4a41ac500aa9f92c87117e5289aaca62  dpd_slow_1p08V_125C.spef
   7a0cf66f44d22e185b39d6f855a3aa15fd1563567076a4551b4d1708a61a0818  dpd_typ_1p20V_25C.spef
   e40f6eca9ab4d5827bb1f410a7e95a6b9a8526abb3d93a6bbde20597a720edbf  dpd_fast_1p32V_m40C.spef
   30d12a842114524b035de18f21876c7a65d9f451591aa8deff993474174fcc49  dpd_func_slow_1p08V_125C.sdc
   a56934ff5c721c904e18be09640479abf0eea50674f351761231d50d56790885  dpd_func_slow_1p08V_125C.lib
   a3b69299933fc9625fcc132baf547c024ff0fcafef02b341bb6466d8a0b57113  dpd_func_typ_1p20V_25C.sdc
   7ad614b01e957e51de3037d45fe1a66eb51418475d0b436e0370026291995142  dpd_func_typ_1p20V_25C.lib
   618f645cac27d31c22220c9992c1fc1a8f1675510163529758947a65a6cdfc6a  dpd_func_fast_1p32V_m40C.sdc
   95b87582a7b82d33fc2e61ba93e85134e116b6e91f4bda64482c53a479edfd4d  dpd_func_fast_1p32V_m40C.lib
   f68a4d2beba1946b7ea38a5db1cb1374b00721c20b13ac006ab76da68a2207c6  dpd_shift_slow_1p08V_125C.sdc
   61e55665d3af258efbb9401824223df9d8b54e6f9abf2d493ab304341ed53e5b  dpd_shift_slow_1p08V_125C.lib
   3846b1cc4b5f58c6ad965a0417772b83f9dc3a0f87606f7bd92b47359f32695f  dpd_shift_typ_1p20V_25C.sdc
   5ad5bea850489a1afbe9e0e393c30c9edf4c883c80de536fa7502eda945fbcbf  dpd_shift_typ_1p20V_25C.lib
   bb4104e7c61c7d35a6909986d970bfbd3efda0dcfac9cf1cef334f60f2c4e258  dpd_shift_fast_1p32V_m40C.sdc
   66c3ee3e53057a783139acf0e1f2a6604a9658fc7536a040d190e8354414b788  dpd_shift_fast_1p32V_m40C.lib
