Release 1.0
===========

Release 1.0 is commit 484fe58. A clean checkout of it, with an empty build
folder, ran ``make -j2 signoff SIGNOFF_ARGS=--release`` and then ``make
views`` (19 minutes in all on 15 cores). Both revisions passed the sign-off
command at the release bars, which compare every figure with the record in
``runs/signoff.csv`` written at the same commit's layout:

.. code-block:: text

   A0 CHECK PASS: build/pnr is the released A0
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed          (both)
   PASS  frozen       9 of 9 items passed            (B)

The project's own checks that followed all passed: A0's floorplan (11
items), spares (6), clock trees (6 at each corner), feed points, scan shift
of A0 and of B, the simulator suite (22 runs), the known-mutant check (8 of
9 runs fail in each simulator, as they must), B's equivalence with the
patched RTL, the XOR of B against A0 below Metal1 (9 layers, 0 shapes
differ) and B's spare check (7 items).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - A0
     - B
     - checked by
   * - setup, func, slow corner with OCV
     - clean
     - +1.145 ns
     - +0.693 ns
     - sign-off slack
   * - setup, shift, slow corner
     - clean
     - +6.609 ns
     - +6.609 ns
     - sign-off slack
   * - hold, slow / fast corner
     - clean
     - +0.388 / +0.135 ns
     - +0.388 / +0.135 ns
     - sign-off slack
   * - throughput
     - 115 MS/s
     - 115.009 MS/s
     - 115.009 MS/s
     - bench, workload run
   * - latency
     - at most 17 cycles, fixed
     - 17
     - 17
     - bench, workload run
   * - table reload
     - at most 1,100 cycles
     - 1,028
     - 1,028
     - bench, workload run
   * - die bounding box
     - at most 3,850,000 um2
     - 3,841,288 um2
     - 3,841,288 um2
     - sign-off goals
   * - starting utilization
     - 52%
     - 51.9%
     - same layout
     - ``make check-floorplan-final``
   * - static IR drop per rail
     - 3%
     - 0.111%
     - 0.111%
     - sign-off ir
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
     - 0, clean, 0
     - sign-off drc, lvs, antenna
   * - cells
     - about 31,000, at most 62,000
     - 29,983 synthesized, 36,705 placed
     - 29,946 in B's synthesis, 36,705 placed
     - sign-off size, placement
   * - spare cells
     - about 2% of cell area, within 100 um
     - 2.25%, farthest cell 93.2 um
     - 33 taken, the rest held to A0's rules
     - ``make check-spares-final``, ``make eco-b-spares``
   * - clock skew, slow corner
     - 
     - clk 0.167 ns, fb_clk 0.075 ns
     - 0.166 ns (sign-off)
     - ``make check-clocks``, sign-off clocks
   * - power, workload run
     - 
     - 78.6 mW
     - 78.6 mW
     - sign-off power
   * - coverage, lines / branches
     - 90% / 90%
     - 100% / 98.2%
     - 100% / 98.3%
     - sign-off coverage
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - sign-off mutants
   * - equivalence
     - 
     - synthesized and placed netlists with the RTL
     - routed netlist with the patched RTL, full proof
     - sign-off equiv, ``make eco-b-equiv``
   * - metal-only change
     - no change below Metal1
     - 
     - 0 cells added, removed, moved or resized; 62 nets rerouted; XOR empty
     - sign-off frozen, ``make eco-b-xor``

A0 release identity
-------------------

B was stepped from the A0 whose routed files have these digests
(``runs/a0_identity.sha256``, checked by ``make a0-check`` before the
stepping and the XOR):

.. code-block:: text

   457079867a2dae4797bec33d3236a3daae1eea892c5aa7e2f3a297fe81115c30  final.def
   678f23eea1191d2729e6fb5eb881e5e5f38de5c446952bdaad20eb310629063d  final.v
   25829787d3af80739543bfa0e6bc21d15a0afa8cf0c07fc629ae5139cf9c8f42  final.gds

Views
-----

SHA-256 of every view, as ``make views`` wrote them to ``SHA256SUMS`` in
each revision's folder. A0's GDS and netlist are the files of the release
identity.

.. code-block:: text

   A0
   25829787d3af80739543bfa0e6bc21d15a0afa8cf0c07fc629ae5139cf9c8f42  dpd.gds
   678f23eea1191d2729e6fb5eb881e5e5f38de5c446952bdaad20eb310629063d  dpd.v
   0e778ff373ea683043189b2fa611c520cd11af37cb6c032eaf5eb383b021b519  dpd.lef
   46066642ebb81ebd6d106ca101da0dcc5de551c076c2b20ecf686e8736ebab02  dpd_slow_1p08V_125C.spef
   3ca4147b674e4e6c74626e03a108f85504a7b5123529d106da4bd039077c0c73  dpd_typ_1p20V_25C.spef
   a623d2e71a38c326d964782593a7d7a6f49bcb0ae5cc7c8b047c07295d673bf4  dpd_fast_1p32V_m40C.spef
   4f7c408295d6522d60dc6fc63bb8a5f533928dd1cb458581c1a52a234db47079  dpd_func_slow_1p08V_125C.sdc
   91e0df7d68b4f68d7e8baec7d347dede762dd8b9e1792852e049637205380ed3  dpd_func_slow_1p08V_125C.lib
   a4f141902890d3e2002cbea8d0322d38214494c3dcea4342edbe48173bdf224b  dpd_func_typ_1p20V_25C.sdc
   f43b933fb5fcbe2bb82ef45eb963289fa0fcd1f8ba7a7d86f1f5fa78ca8d30a4  dpd_func_typ_1p20V_25C.lib
   2159e37c8f95f8a1b76cf3d5ad046d2aebc50c35734d375abb4600d28c3ea546  dpd_func_fast_1p32V_m40C.sdc
   78301ff36214c6d2212bb69506552f85a10582b1d5b8605107bffa612107dd43  dpd_func_fast_1p32V_m40C.lib
   8e2f77643b3f066cde7089d25cea6eb9f37c63a0eaed28590007d8534a10c161  dpd_shift_slow_1p08V_125C.sdc
   c05aebb7498e8e4a08dd85ef424fe93fc63ced62529d1bc8aa37b2e592299bac  dpd_shift_slow_1p08V_125C.lib
   b641a4e76d05370fe18237c85978b2f8dbf58dffdf2c3b2247a95cdef5604832  dpd_shift_typ_1p20V_25C.sdc
   d8e99da40a494923c1d8539e9cc4d8ca39825eaf1acd8adc5bcd5f7e1da7d8ce  dpd_shift_typ_1p20V_25C.lib
   efaa4543386b71d363ea45538de1f5045136aaca45b446655e0018b0b92b7e50  dpd_shift_fast_1p32V_m40C.sdc
   9256bd4facfc7d05a1c8895d1eeb31e41e5d0c0bc6c36b978f64c282a809c743  dpd_shift_fast_1p32V_m40C.lib

   B
   a37338d99527d9b32bab9b51af75912230290f0963028c70b31ba97fe8b3c198  dpd.gds
   2fcd506b7bb240ca2115241d6331da12b105c6a30e4999c2e68e5b813a9ef457  dpd.v
   0e778ff373ea683043189b2fa611c520cd11af37cb6c032eaf5eb383b021b519  dpd.lef
   6996eb177d1b4e1d4dcfeb7d45803e7f7317393305c26d427991b3b205e1aa21  dpd_slow_1p08V_125C.spef
   2df970e4631716b9568fce692b2fb694af0c33a67d1611dc67549851b48e61fe  dpd_typ_1p20V_25C.spef
   0993e548bbe70d526b4839904aaa21266821cb508a8b0c9c3ae43138d060619a  dpd_fast_1p32V_m40C.spef
   65d085611120fec42645393ba40ad6dcdcc9c976ec952f32ab2fdcb8dc1df276  dpd_func_slow_1p08V_125C.sdc
   26d0beb3fd1a515e389b53621dad4f9ac06ed257cbca152e95e33cd4a807b83b  dpd_func_slow_1p08V_125C.lib
   00f13c481e41ef789eaf926368ff17626d3379a20f58f4f527c8b1fc91a3a591  dpd_func_typ_1p20V_25C.sdc
   e3dd15c085dc03e8320e74fba86e672a2e6e9e28794f2f5aca791729adaac492  dpd_func_typ_1p20V_25C.lib
   d57992b0016f50b724b5776f0a690ce26d26628ea8d47b58f5a7c1e53845498f  dpd_func_fast_1p32V_m40C.sdc
   d82f931f03152c520d1693874f1318064c46305d6b054bfd322feecfe4275f26  dpd_func_fast_1p32V_m40C.lib
   06eb92cd304281b4e291b2bb15e3246cc5c3a86a601c035091303e59a7e2780e  dpd_shift_slow_1p08V_125C.sdc
   0f6a5757a2c65abced9c5d272429ea4a00ef4d4af47703729b22d370fb83257f  dpd_shift_slow_1p08V_125C.lib
   0267dee59cf43b74e168562cc6030d28bb05d525ac3f610e4fc859a44612ac61  dpd_shift_typ_1p20V_25C.sdc
   b1b2aea0bcf5833ec9a54de3b22677724a72f09850dc5ce87336d153d89b6e58  dpd_shift_typ_1p20V_25C.lib
   0b59cb016c652539637f777926e14c943b9e23d04b4183be2291eb186791e124  dpd_shift_fast_1p32V_m40C.sdc
   84b125838fe5201bb7fe4537d9ae2b2bbf380695b769279a1e8ec8281fedc681  dpd_shift_fast_1p32V_m40C.lib

Open items
----------

Nothing is open at the sign-off command's bars. These misses and weaknesses
stand:

* One mutant survives the sign-off's mutant draw (29 of 30): the clock of
  one feedback FIFO entry's clock gate inverted. The entry then loads the
  same word half a cycle early, which no port shows in zero-delay
  simulation, and the sign-off's bench may not look inside the design. The
  project's own simulators check every FIFO entry and kill it (``make
  sim-mutant``), but the sign-off record still lists it as a survivor.
* Density rules were not run and the block carries no fill; density is
  left to the chip after fill.
* The RTL check rests on 20,000 random cycles for 535 of the multipliers'
  compare points (of 13,152 on A0 and 13,215 on B), where its proof does
  not close. Equivalence
  of the synthesized, placed and B's routed netlists is a full proof.
* The slow and fast parasitics scale capacitance only, as sign-off does,
  and the SRAMs' -55 C view stands in at the fast corner.
* The timing models carry no clock-crossing exceptions, and their reset
  arcs are optimistic by about the clock insertion if the chip bounds the
  resets without clock latency (*DPD integration notes*).
* The latest ``clk`` register arrives 65 ps inside the 1.8 ns insertion limit
  of the plan at the slow corner, and the feedback FIFO sits about a
  millimetre from the ``fb_*`` pins.
* RTL runs in Verilator from random initial values
  (``+verilator+rand+reset+2``), which no project or sign-off run uses, fail
  the bench's reset check at the start ("rst_n did not clear at once"). The
  cause was not traced. The sign-off's gate simulations from three random
  starts pass.
