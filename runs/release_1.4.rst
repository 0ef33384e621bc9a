Release 1.4
===========

Release 1.4 is commit fb22e54. It hands over A0, B, C, the 135 MHz grade
and ``dpd5`` as in Release 1.3, unchanged, and adds revision D, C's function
at lower power laid out anew in A0's slot (*Revision D*). A clean checkout
of it, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``
(65 minutes 43 seconds on 15 cores) and ``make views`` (37 minutes), which
was started once the grade's layout was built, beside the grade's
sign-off: 103 minutes in all.
``make signoff`` ran A0, B, C, dpd5 and D side by side (45 minutes), then
the grade on A0's cores. The sign-off command passed all six at the release
bars, each compared with its record in ``runs/signoff.csv``:

.. code-block:: text

   A0 CHECK PASS: build/pnr is the released A0
   B CHECK PASS: build/eco_b is the released B
   SIGNOFF PASS dpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd5: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 30 passed; not applicable: lock, rebuilt, levels, faults

The checkout lay outside the folder that holds the locked limits, so the
lock check had nothing to compare and was not applicable in this run. It
passes in the working tree (``signoff lock``) and in CI.

``make signoff`` ended with an error, as in every release since 1.1, from
the grade's clock check at the slow corner (design review G10, the row
``g135-clocks`` of ``tb/pending``):

.. code-block:: text

   FAIL  clk_insertion: latest 1.529 ns at spare_124_sdfrbpq_1_0/CLK, limit 1.480 ns

Every other check of the run passed, those of Release 1.3 for A0, B, C,
dpd5 and the grade, and for D:

* floorplan (13 items), spares (6), clock trees (6 at each corner), feed
  points (A0's), scan shift of all nine chains, equivalence of the routed
  netlist with D's RTL (exit 0);
* the bench with C's define on D's RTL, 94 of 94 runs;
* the lockstep against C's RTL, 42 of 42 runs, and both planted
  differences caught.

Identity of the revisions
-------------------------

* A0's and B's routed DEF, netlist and GDS equal their release digests.
* D's routed DEF, netlist and GDS are byte for byte those of the run that
  wrote its record (d-record), with 60.811 mW, +0.862 ns of setup and
  +0.084 ns of hold.
* The ``SHA256SUMS`` of the views of A0, B, C, the grade and dpd5 equal
  those of Release 1.3, file for file.
* ``make views`` built and checked D's 18 files in ``build/views/dpd_d``,
  named as A0's. Their full digests:

.. code-block:: text

   8e00cbfb53c65362c7da6eb98d64bf02621d297af2dff61a8813a7d7d82dac8c  dpd.gds
   623ef6b4099fc0bd77b6416c416a3bdce9ab6d427297c22f6d724612907ca4e9  dpd.v
   dbb9ebe58ec4fc7ff5c4b306dc613fecdb8d13364dfa80d532ec3595df3c796e  dpd.lef
   700c8809c70d64f5a8c749bad4987e9bc656f501bc51f9850535b68457655c94  dpd_slow_1p08V_125C.spef
   2a8f76048a23b51ad0b93c64745dfb1371fe507bc634798f476981b7bb7cc7d9  dpd_typ_1p20V_25C.spef
   9b68567e1fa9d69e435f45400e075e2698fa7110bb41695f0e06b958a8b63203  dpd_fast_1p32V_m40C.spef
   e10629ab10478d69dcfc5c4fdcdc0d164982328174891bea725ca01fac2f5119  dpd_func_slow_1p08V_125C.sdc
   0a4a9d3a290a005239884dd91d6278c7d82a75aedeb194e83280946db9b0c1cc  dpd_func_slow_1p08V_125C.lib
   4bb610c4cb148bf4c37ddbd96a4940e08e53a6a1c1a539b93289006036b11355  dpd_func_typ_1p20V_25C.sdc
   b0615fd2e39aadd10ecdfadc1e14f9808e17831dc9c297133261b9cf297622bf  dpd_func_typ_1p20V_25C.lib
   e68167245b165e49f6c2a822bef9f23b6e01e1bd5397a168ed900953215afe8a  dpd_func_fast_1p32V_m40C.sdc
   a20ec5727947b11b27d17bb2b089ec440073795ef07fa59c81623ef6071c8d26  dpd_func_fast_1p32V_m40C.lib
   5e4d5d30103a88c40c77f1ed833242dea7efe949c48a7a3543bd2b1ba4882b02  dpd_shift_slow_1p08V_125C.sdc
   b5d30fe6167aa1f54f28e148d94e29c3a071648cd373c7377795c241001be1a5  dpd_shift_slow_1p08V_125C.lib
   86fd7e2b21e7aecbd1d00be3c43036ead47655677dbc26a78d28469fdfc9cef7  dpd_shift_typ_1p20V_25C.sdc
   4841f509b5c46b036a0333573f6d1be0690dc5506c42b6bb489852aa4f0ba13f  dpd_shift_typ_1p20V_25C.lib
   8d76a5443b4d126d528da7854059d52cfe9ecb40f57720ff9ea1ee73f878bb36  dpd_shift_fast_1p32V_m40C.sdc
   a1e1a61ca696289c7e29fd410f3485ae37c05209e6a6378feaf1c2dcd11453c3  dpd_shift_fast_1p32V_m40C.lib



Targets of D
------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - D
   * - setup, func and shift, slow corner
     - clean
     - +0.862 ns, +6.226 ns
   * - hold, worst
     - clean
     - +0.084 ns
   * - throughput, latency, reload
     - 115 MS/s, 17 cycles, 1,100 cycles
     - 115.01 MS/s, 17, 1,028
   * - power of the workload run
     - at most 62.9 mW
     - 60.81 mW with the SRAM state count (54.33 mW by sign-off's price)
   * - outline
     - A0's slot
     - A0's outline and pins, ``frozen`` passed
   * - cells
     - 62,000 at most
     - 31,741 synthesized, 39,050 placed
   * - clock insertion and spread, slow corner
     - 1.80 ns, 0.20 ns
     - 1.650 ns, 0.143 ns
   * - static IR drop
     - 3%
     - 0.100%
   * - coverage, mutants
     - 90%, 85% and 70%
     - 100% and 98.5%, 100% and 100%
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
