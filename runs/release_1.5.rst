Release 1.5
===========

Release 1.5 is commit 92a32aa. It hands over A0, B, C, the 135 MHz grade,
``dpd5`` and D as in Release 1.4.1, unchanged, and adds the derivative
``dpd_e``: D's design in a fifth less area, with each capture buffer in one
1024x64 SRAM, laid out anew in an L outline of its own (*Derivative dpd_e*).

Runs
----

A clean checkout of 92a32aa beside the locks (so that the lock check
applies), with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make views`` on 15 cores and 47 GiB.
``make signoff`` took 70 minutes 17 seconds (20:04:54 to 21:15:11 UTC on
2026-12-24): the shared databases in one make, then A0, B, C, ``dpd5`` and
D side by side, then the grade and ``dpd_e`` side by side. ``make views``
took 37 minutes 33 seconds (to 21:52:44 UTC).

Earlier tries that are not the release:

* A first run, with six whole sign-off runs side by side (A0, B, C,
  ``dpd5``, D and ``dpd_e``), took over 43 GB, and the kernel stopped D's
  sign-off for want of memory. Commit 9f8b95f runs ``dpd_e`` after
  them, beside the grade.
* A run of 9f8b95f was cut off with its machine and left no result.
* A run of 4991ff3 was stopped after 7 minutes, by hand, to take commit
  92a32aa, which adds ``dpd_e``'s settings to the stamps of its view
  sessions (a change to them did not redo the views before). The other
  levels' stamps and every file that the views write are unchanged by it.

Sign-off
--------

The sign-off command passed all seven levels at the release bars, each
compared with its record in ``runs/signoff.csv`` (112 figures, each equal),
and each passed the lock check against the locked limits:

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` ended with an error from the grade's clock check alone, the
listed miss of every release since 1.1 (design review G10, the row
``g135-clocks`` of ``tb/pending``):

.. code-block:: text

   FAIL  clk_insertion: latest 1.529 ns at spare_124_sdfrbpq_1_0/CLK, limit 1.480 ns
   make[1]: *** [Makefile:190: signoff-135] Error 2

Each of A0's stages ran once in the log: synthesis, floorplan, grid,
placement, tree, global route, route, hold, final and GDS. A0's release
check passed 19 times, each in its caller's folder, and B's twice.

Every project check passed:

* A0, B, C, the grade, ``dpd5`` and D: the checks of Release 1.4.1, with
  the same counts: the known mutant (8 of 9 runs fail on it in both
  simulators), C's bench failing on B's RTL (15 of 18), the bypass run
  failing on C's RTL at five terms (2 of 2), D's bench (94 of 94), D's
  lockstep against C's RTL (42 of 42) with both planted differences
  caught.
* ``dpd_e``: floorplan (outline, start utilization 63.1% and placed 65.3%
  against 75%, table and capture blocks, keep-outs, pin spacing, index
  reach 405 um against 420 um), spares, clocks at three corners (slow:
  ``clk`` latest 1.323 ns, spread 0.151 ns; ``fb_clk`` 0.846 ns and
  0.082 ns), feed points (170 on VDD, 166 on VSS), scan shift on nine
  chains, the routed netlist equivalent to its RTL, the locked bench with
  C's define (94 of 94 runs), the lockstep against C's RTL (48 of 48) and
  the three planted differences caught (held word 3 of 24 runs, held
  output 6 of 24, word address 18 of 24, in both simulators).

``dpd_e``'s figures, from its ``report.json`` in this run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dpd_e``
     - target
   * - setup, func, slow corner
     - +0.356 ns
     - clean
   * - setup, shift, slow corner
     - +6.283 ns
     - clean
   * - hold, worst (shift, fast corner)
     - +0.085 ns
     - clean
   * - die bounding box
     - 2,400.00 x 1,277.64 um = 3,066,336 um2
     - at most 3,073,000 um2
   * - power, workload run, typical corner
     - 62.11 mW, with the SRAM state count's 7.17 mW excess
     - at most 62.9 mW
   * - cells
     - 31,127 synthesized (sign-off), 37,161 placed
     - 62,000 ceiling
   * - static IR drop
     - 0.133%
     - 3%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - clean
   * - coverage
     - 100% lines, 98.5% branches
     - 90%
   * - mutants
     - 100%, 90% in control
     - 85%, 70%
   * - bench
     - 115.009 MS/s, 17 cycles, reload 1,028
     - 115 MS/s, 17, 1,100

Views
-----

``make views`` built and checked the views of all seven levels, and none of
its checks failed. The ``SHA256SUMS`` of A0, B, C, the grade, ``dpd5`` and D
equal Release 1.4.1's, all 108 digests of the README, and D's 18 full
digests equal those of *Release 1.4*.

``dpd_e``'s 18 views are in ``build/views/dpd_e``, named as A0's, and passed
their 58 checks (netlist, ports and arcs of each model, stand-alone
constraints of each mode and corner with port slacks within 1 ps of the
project's constraints, and the abstract). Its abstract is 2,400.00 x
1,277.64 um with the 800.16 x 510.30 um notch and 193 pins. The models give
0.357 ns of setup inside the block in ``func`` at the slow corner and
0.103 ns of hold in ``shift`` at the fast corner; the mean ``clk`` arrival
at the slow corner is 1.303 ns (*DPD integration notes*, section Derivative
dpd_e). Full digests:

.. code-block:: text

   8c9d6d67150d6c50083a2865bc2529e4b99eed1df6f3f6c01398dbf060ec2105  dpd.gds
   6198633a49bce3936ce0280876ef8defeafbf671ececdf3b2d71efaf9bbc28d1  dpd.v
   fb17c42cb8f62622cff340b6fa0be7316a648db669c3131742f3cd68201b0fd4  dpd.lef
   b5807f33c13f7164415ca2a36f4c16c28ac3a32b2290f794ff000a4ece5a0cb4  dpd_slow_1p08V_125C.spef
   c3220bab60b7c91ffdea2eacf35ec0746ad831ff71096025d8ab97410d03c49e  dpd_typ_1p20V_25C.spef
   00bd9fb228e381f9cb765a99f35bdbff1ff62f1afa0a5b41677e3660f9b6cd49  dpd_fast_1p32V_m40C.spef
   a1df115751ecff18bfd3d002ea64cf1c7dfd460e92b6e16e1bfcb708681c52a3  dpd_func_slow_1p08V_125C.sdc
   924f1cfc3d389d29f557c99fe4a8db5df59662d9d46ccaf84fe073cf221bc6d7  dpd_func_slow_1p08V_125C.lib
   8aa42834e185ea9f43c7bb418daf77ee6d04534b30bc0c9156d337ee9647ef26  dpd_func_typ_1p20V_25C.sdc
   0fd9bf129b3590f18a059ed548482269b74b952c4bf74dc57fb0d9ffe196cecf  dpd_func_typ_1p20V_25C.lib
   fdc8cbdcb28e86fc62b139e5a05aaf3fbff62b2faeac4d42201a6f45032b4b2d  dpd_func_fast_1p32V_m40C.sdc
   6150518a844c4abc1f89a02bf43571327a5b013f010d1b4ab9c76821f98f098f  dpd_func_fast_1p32V_m40C.lib
   9a6916e92ba02810aa60adae97c270b668768a1367e5bee680dada20f791722c  dpd_shift_slow_1p08V_125C.sdc
   703ecd016f43e80636442dba7ea92770f92aa110c5ba3b47235843e4cc15e1db  dpd_shift_slow_1p08V_125C.lib
   8f74e963f38d7ed7bca3983c100f4f4ace1700949b0f2577d3661ba1b644abd6  dpd_shift_typ_1p20V_25C.sdc
   922f51729bf3a9e1dd240ee72e7c117d23f0a251cc6a6a9cb491ffb14e6005bf  dpd_shift_typ_1p20V_25C.lib
   cac4230385efcd0b9ae71053ce27825f357b8e0d6125a49d5fd39184eedaf0e1  dpd_shift_fast_1p32V_m40C.sdc
   19cebb810d7f2bee44c75317b3c2714cdfbd802576ca1430329710061d52af61  dpd_shift_fast_1p32V_m40C.lib

Full view digests of the other levels
-------------------------------------

The ``SHA256SUMS`` files of this run's ``build/views/a0``, ``b``, ``c``,
``dpd_135``, ``dpd5`` and ``dpd_d``, copied as they stand; their first 16
hex digits are those of the README's views tables.

A0:

.. code-block:: text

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

B:

.. code-block:: text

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

C:

.. code-block:: text

   38be1ef62f7b2210533812521440cefce4fd4b16379f4c691a61d9c2937b312f  dpd.gds
   73846d60c7daba34c7e90240bd5560151adc840706f4e6e57388a0924861fe08  dpd.v
   0e778ff373ea683043189b2fa611c520cd11af37cb6c032eaf5eb383b021b519  dpd.lef
   3a8323c922c7b3e19afc97ad0554ce716fbdce5100ae50fdb664102475ee49d7  dpd_slow_1p08V_125C.spef
   81cdfe77b46e008ae1471fa623065aba11f47707c2a552baf01780c07f332744  dpd_typ_1p20V_25C.spef
   1a6f8900cb3a747a3cb402f08b31e4b603e90de1770d48c79bdada80f4ddaff0  dpd_fast_1p32V_m40C.spef
   f70e4d20a3a72629258dff09331c807577841291537b4a2baedc8b1a89a57d39  dpd_func_slow_1p08V_125C.sdc
   5552cb5b76090c9b0d5efaf3434ba7225d0138179ecb4cbd8c1b626b29dd49bd  dpd_func_slow_1p08V_125C.lib
   199568a91bd0a057fea466e68d3f2c4cfab19a1cfc230a4d87717b0325d90706  dpd_func_typ_1p20V_25C.sdc
   5218cb91197d34b7dfdf776f012f7d892ea850b0354c04771625098607c916a8  dpd_func_typ_1p20V_25C.lib
   b70eb8ff2366afd2fd3be92bc7c104a1137ddf5bd0dfe84e895abe6414b46108  dpd_func_fast_1p32V_m40C.sdc
   509e9795a7edf623a0ffe3b54f24eb3c28c054ff3a0482a05310d5097a85b2c7  dpd_func_fast_1p32V_m40C.lib
   7ba24aa4bb74ca6ff871c3979a381d65c6f4b4a7b3719c52391ee38903d94ef0  dpd_shift_slow_1p08V_125C.sdc
   5ff985d43ab9e3ad2fa170899ecf20269d3a72274c22fc47752aee89b7fc920b  dpd_shift_slow_1p08V_125C.lib
   45a74194913860a6f1236f7e5e44e9a06fbad3cdc59f7697aa4d37eea3f1600c  dpd_shift_typ_1p20V_25C.sdc
   1be4ffccb6b62c96df41b3ff8a6277ba1e0d1d21c56adef2dc17844703eab9b3  dpd_shift_typ_1p20V_25C.lib
   c8cba597d08523a4e2a0ac5671773ba5a4806975274edca6fc3b8b71cc6b4dab  dpd_shift_fast_1p32V_m40C.sdc
   21e1738666ab9863f2accb8ce1d3237b59858474519b79dda8fd4151d92724d8  dpd_shift_fast_1p32V_m40C.lib

the grade (``dpd_135``):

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

``dpd5``:

.. code-block:: text

   5f32d6e2617a1ec7aa13fddff08c2bc3adf32720a9e9608a42cce60a90a06162  dpd5.gds
   b4fcf5978b9ca3048e624c9622c1aac62e3167e70e5eb3349b20de0179f6d5c5  dpd5.v
   c150cc040e374f1c52174e3b43bdd60df9f38f01aec238b4ff6c50cadffb15ef  dpd5.lef
   7f7c064a6c6c310cc99075ba2b36e56028a1f4c487e745aacb83428b1fd719c6  dpd5_slow_1p08V_125C.spef
   4397f26cdbbad2fc56f642adf79a16149502c0a63357b6b05fc3931440429475  dpd5_typ_1p20V_25C.spef
   9ae0bf79360767fce70cf16b8fc149089f07260654a52ed7b048882e50ad6cbe  dpd5_fast_1p32V_m40C.spef
   7f08e40a1b3da8b79ca9e9671b271fd808bb20e205bc21486a14c102b60abeeb  dpd5_func_slow_1p08V_125C.sdc
   90033bf2ba8a6024f1b5517404803bbebea011a441166f6c0a87956375ef5f15  dpd5_func_slow_1p08V_125C.lib
   698497fe47691907b2b3aea6e80ce1b7fb8de9c9ad4dc33a78ccf03be9451327  dpd5_func_typ_1p20V_25C.sdc
   a44faf24806f433c5b2511438e31c0ec4bf2c3cf7bb77a22a5ee50f26b09cddb  dpd5_func_typ_1p20V_25C.lib
   f68a269d2e5ff8e8da1f68336bbe37fb8bec49f236653e5c8110d11cbb5e5aee  dpd5_func_fast_1p32V_m40C.sdc
   aa7e6ee9e4f8ea0e53b0d37469c7f55d9d6b25111527d5f8a56e6fa279baaad8  dpd5_func_fast_1p32V_m40C.lib
   ec54afeb45e06446a962ad0baa7b9880feca71cc4958e0da261391a2613eda6a  dpd5_shift_slow_1p08V_125C.sdc
   fa93134cb562883d4c87fb31df9655ef2f740306f4013618f68d2c7335a3c52e  dpd5_shift_slow_1p08V_125C.lib
   bd1cc629d5605b66b375c4fba247d72bd9b31590ccb234718f9f2a38e7f365a3  dpd5_shift_typ_1p20V_25C.sdc
   413b440858fc1726ce3ba679550bf75b7e314195cd49ddf883a28eaa7c041fa1  dpd5_shift_typ_1p20V_25C.lib
   bce3ca0934b440e52ed28f95e9e55cbd85ac45b24efc6b9a1ab6cf58de386bf0  dpd5_shift_fast_1p32V_m40C.sdc
   0c3fa8aca6b6be8f488d6e851090c390dc4f79539bcd8670bd0b823507746d24  dpd5_shift_fast_1p32V_m40C.lib

D:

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

CI
--

``.ci/run`` on a clean clone of e9e9646 (the release commit and a README
change), with an empty home folder and an empty build folder, passed 27
steps of 27 in 13 minutes 28 seconds, beside this run's ``make views``.

Open items
----------

Every open item of the README stands, with its reason: the grade's
insertion miss, the surviving FIFO mutant of A0, B, C, the grade and
``dpd5``, no density check or
fill, capacitance-only corners, timing models without crossing exceptions,
the items of ``dpd5`` and D, the bench's event waits and the four-state
simulator's delay rounding (rows ``event-waits`` and ``class-precision`` of
``tb/pending``), and those of ``dpd_e``: its power margin of 0.79 mW to the
goal, which rests on the SRAM state count's 7.17 mW over sign-off's own
price, no glitch counted, the tap-hold lever left untried, two control
mutants that survive sign-off's draw
(one caught by the lockstep, one that no port shows), the tree's skew
bound of 0.12 ns, the saturation spare group 1,109 um from the response
queue, and outlines under 332 rows judged at global route only.
