dpd_e capture SRAMs before layout
=================================

``dpd_e`` keeps each capture buffer in one ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
where D has two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, so the block has two
capture macros instead of four. The two new macros were priced with the SRAM
state count on the workload run of dpd_e's RTL, before any layout, and
compared them with D's four on the same run.

Runs
----

The runs below were made at commit 916140a, which holds dpd_e's RTL patch,
with this note's changes to the probe, the script and
``flow/macro_states.mk`` in the working tree. All of them ran on cores 4
to 7:

.. code-block:: text

   taskset -c 6-7 make MACRO_STATES_CPUS=6-7 dpd-e-rtl macro-states-e
   taskset -c 6-7 make -o build/dpd_d/design.json MACRO_STATES_CPUS=6-7 macro-states-d
   taskset -c 4-5 make -o build/eco_c/design.json MACRO_STATES_CPUS=4-5 \
       MACRO_STATES_C_SIGNOFF=build/macro_states/c_signoff macro-states-c
   taskset -c 4-5 make MACRO_STATES_CPUS=4-5 \
       MACRO_STATES_C_SIGNOFF=build/macro_states/c_signoff macro-states-bad

The ``-o`` options keep make from rebuilding C's and D's trees, which are
older by file time than the patches and RTL files they were made from. The
runs take the trees that D's sign-off and the earlier counts used. The
reports are in ``build/macro_states/{c,d,e}/report.txt``.

The run is sign-off's workload (``+test=workload +seed=1``, C's define,
8.695 ns), 101,022.858 ns and 11,619 rising edges of ``clk``. dpd_e's bench
passed, and the log holds 61,606 sample lines from ten ports. dpd_e has no
sign-off results yet, so its count is priced from the kit's typical Liberty
and nothing is compared with an annotation. To price D on the same footing,
the script also ran on D's log with the three kit files:

.. code-block:: text

   taskset -c 4-5 python3 scripts/macro_states.py --log build/macro_states/d/sim.log \
       --json build/macro_states/d_kit/macro_states.json --liberty \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

Its pin groups equal those of ``make macro-states-d``, which takes the
macro Liberty of D's sign-off. That file differs from the kit's only in
units and timing arcs.

Changes to the count
--------------------

* The probe takes the address width as a parameter (``ADDRESS_WIDTH``,
  9 by default) and prints it in its ``MACRO_PORT`` line as ``ADDR:<n>``
  and ``BIST_ADDR:<n>``. Each bind line names its width, and the
  1024x64's is 10.
* The script already read each pin's width from that line, so it needed
  no change for the wider address.
* ``MACRO_STATES_KIT_LIBERTY`` holds the 1024x64's typical Liberty as its
  third file, so the bad inputs still break the 512x64's.
* ``make macro-states-e`` runs the count on ``build/dpd_e/design.json`` with
  the 1024x64's simulation model added to the kit's. It compares with
  ``build/dpd_e/signoff`` once that folder exists.
* Without sign-off results, the script now repeats sign-off's method on the
  simulated activity and prints the excess that it expects (``MACRO_MW
  ESTIMATE``). On D's log it gives 1.0661 mW for a capture memory, as D's
  sign-off comparison does, and 0.5543 mW for a table against 0.5547.
* ``make macro-states-c`` and ``make macro-states-bad`` stop with a message
  when C's sign-off results are missing.

A bind copied from the 512x64 (no width given) was tried once on dpd_e,
with ``MACRO_STATES_PROBE`` naming a copy of the probe that lacks the
width and ``MACRO_STATES_DIR=build/macro_states/narrow``. It was refused:

.. code-block:: text

   MACRO STATES FAILED: u_capture.g_ram[0].u_ram.u_macro: pins of RM_IHPSG13_1P_1024x64_c2_bm_bist never seen in the simulation: A_ADDR[9], A_BIST_ADDR[9]

With the right bind, ``A_ADDR[9]`` toggles 7 times in each macro.

Energy of an access
-------------------

The clock pin's rise energy by the joint state of the enables, from the
typical Liberty (1.20 V, 25 °C). The fall energy is zero in all seven states.

.. list-table:: ``A_CLK`` rise energy, pJ
   :header-rows: 1

   * - state
     - 512x64
     - 1024x64
   * - write (``A_MEN & A_WEN & !A_REN``)
     - 80.0160
     - 110.9189
   * - read (``A_MEN & !A_WEN & A_REN``)
     - 68.8967
     - 91.8272
   * - idle (``!A_MEN & !A_WEN & !A_REN``)
     - 0
     - 0
   * - ``A_MEN & A_WEN & A_REN``
     - 91.4230
     - 118.1095
   * - ``!A_MEN & A_WEN & !A_REN``
     - 0.5537
     - 0.4963
   * - ``!A_MEN & !A_WEN & A_REN``
     - 0.3537
     - 0.4359
   * - ``!A_MEN & A_WEN & A_REN``
     - 2.1267
     - 2.1099

Only the first three states occur on the workload. Each of D's capture
macros is written 1,024 times and read 640 times, and each of dpd_e's is
written 2,048 times and read 1,280 times, so a buffer makes the same
accesses in both. A write costs 38.6% more in the larger array and a read
33.3% more. The 1024x64's leakage is 0.79 µW.

Capture macros by pin group
---------------------------

.. list-table:: Capture SRAMs on the workload run, mW (counted internal power and Liberty leakage)
   :header-rows: 1

   * - pin group
     - D, four 512x64
     - dpd_e, two 1024x64
     - change
   * - clock
     - 4.9902
     - 6.8242
     - +1.8340
   * - of which writes
     - 3.2443
     - 4.4972
     - +1.2529
   * - of which reads
     - 1.7459
     - 2.3270
     - +0.5811
   * - address
     - 0.0010
     - 0.0011
     - +0.0001
   * - data in
     - 0.1734
     - 0.1759
     - +0.0026
   * - mask
     - 0
     - 0
     - 0
   * - enables
     - 0.0123
     - 0.0123
     - -0.0001
   * - outputs
     - 0
     - 0
     - 0
   * - other (BIST pins)
     - 0
     - 0
     - 0
   * - leakage
     - 0.0016
     - 0.0016
     - 0
   * - total
     - 5.1784
     - 7.0151
     - +1.8367
   * - sign-off's method on the same activity
     - 0.9139
     - 2.0619
     - +1.1480

The last row prices each pin with the enables independent, as sign-off
does. Its clock share is 0.7255 mW in D and 1.8723 mW in dpd_e.

.. list-table:: dpd_e's capture SRAMs, mW
   :header-rows: 1

   * - instance
     - clock
     - address
     - data in
     - enables
     - leakage
     - total
     - sign-off's method
   * - ``u_capture.g_ram[0].u_ram.u_macro``
     - 3.4121
     - 0.0005
     - 0.1078
     - 0.0061
     - 0.0008
     - 3.5274
     - 1.0506
   * - ``u_capture.g_ram[1].u_ram.u_macro``
     - 3.4121
     - 0.0005
     - 0.0681
     - 0.0061
     - 0.0008
     - 3.4877
     - 1.0112

The four tables are the same in both revisions, pin for pin and state for
state:

.. list-table:: Table SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``) in D and dpd_e, mW
   :header-rows: 1

   * - instance
     - clock
     - address
     - data in
     - leakage
     - total
     - sign-off's method
   * - ``g_term[0].u_table.u_macro``
     - 3.9640
     - 0.0034
     - 0.0033
     - 0.0003
     - 3.9710
     - 3.4167
   * - ``g_term[1].u_table.u_macro``
     - 3.9640
     - 0.0034
     - 0.0058
     - 0.0003
     - 3.9735
     - 3.4192
   * - ``g_term[2].u_table.u_macro``
     - 3.9640
     - 0.0034
     - 0.0058
     - 0.0003
     - 3.9735
     - 3.4192
   * - ``g_term[3].u_table.u_macro``
     - 3.9640
     - 0.0034
     - 0.0058
     - 0.0003
     - 3.9735
     - 3.4192

Margin to 62.9 mW
-----------------

The estimate starts from D's sign-off on the workload run, 54.33 mW by
sign-off's price and 60.81 mW with the count's excess of 6.48 mW, and
changes only the
capture macros.

.. list-table:: dpd_e estimated from D, mW on the workload run
   :header-rows: 1

   * - basis
     - D
     - capture macros
     - dpd_e
     - below 62.9 mW
   * - sign-off's price
     - 54.33
     - +1.15
     - 55.48
     - 7.42
   * - with the count's excess
     - 60.81
     - +1.84
     - 62.65
     - 0.25

Sign-off's price alone would show a wide margin, but the judged figure is
the second row. Its margin of 0.25 mW (0.4% of the limit) must come from
the logic and the layout that this count leaves out. The two rows agree
when the excess is added to the first, as 55.48 mW plus 2.4766 mW for each
1024x64 and 0.5547 mW for each table gives 62.65 mW.

Excess for dpd_e's sign-off
---------------------------

Sign-off adds ``macro_mw.NAME`` to every instance of a macro, so the value
for a macro type is the sum of its instances' positive differences between
the count and sign-off's price, divided by the number of its instances. The
count is the counted internal power, the Liberty leakage and sign-off's
switching of the output nets. Sign-off's price is the instance's total in
``power/instances.tsv``. Before layout the script estimates the value from
sign-off's method on the simulated activity:

.. code-block:: text

   macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.4766    # 4.9532 mW over 2 instances
   macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.5543    # 2.2172 mW over 4 instances

The 1024x64's excess is more than twice the 512x64's 1.0661 mW. Each
1024x64 makes twice the accesses of a 512x64 at a higher energy, and
sign-off's product of the enables' high probabilities still misses most of
them. It prices 27% of the counted clock power in dpd_e, against 15% in D.

Once ``make dpd-e-signoff`` has written ``build/dpd_e/signoff``, the values
are made as for D:

#. Run ``make dpd-e-rtl macro-states-e``. It then reads sign-off's report,
   activity annotation, power table and macro Liberty files.
#. Check that the report ends its activity section with ``ACTIVITY MATCH``.
   The target stops otherwise, because the count is then not of sign-off's
   run.
#. Take the two ``macro_mw`` lines under ``MACRO_MW`` into the ``[power]``
   section of ``signoff/dpd_e.toml``, with the reason as in D's
   configuration. That file has no ``[power]`` section yet, so sign-off
   adds no excess to dpd_e until then.
#. Run dpd_e's sign-off again, so that its power figure includes the
   excess. Sign-off's instance table does not include ``macro_mw``, so a
   later count gives the same values.

Checks
------

Reports made before the changes, with the probe, script and make file of
commit 57cdf57 for C and d8ac45c for D, are in
``build/macro_states/before`` (the same commands with
``MACRO_STATES_DIR=build/macro_states/before``). After the changes ``make macro-states-c``
and ``make macro-states-d`` give the same reports line for line, apart from
the commit and the folder names in their headers. Their simulation logs
differ only in the simulator's wall time.

``make macro-states-bad`` refused all eight broken inputs, each with its
message.

This checkout has no ``build/eco_c/signoff``, and C's sign-off was not
run. The report, the power folder and the activity annotation of C's
Release 1.4 sign-off were copied into ``build/macro_states/c_signoff``,
checked by SHA-256 against their source, and that folder was named in
``MACRO_STATES_C_SIGNOFF``. The counts of C equal those made for
*Revision D* from Release 1.3, to the last digit. A first run of C before
the changes named Release 1.3's results, which were removed from the
machine during the work, and stopped with ``no macro Liberty``.

What is not counted
-------------------

* Only the macros are priced. dpd_e drops two capture slices (their data
  and address registers, clock gates and read word registers), the memory
  select and the read mux. Their saving is not in the margin.
* The layout in dpd_e's L outline, its clock tree and its wires are not
  known yet.
* The output nets' switching is sign-off's and was left out for dpd_e. It
  was 0.0028 mW for D's four capture macros.
* The activity is the RTL's at zero delay. No annotation of dpd_e exists to
  compare it with, so the activity check that passed for D has not run for
  dpd_e.
* The energies are the Liberty's scalars at the typical corner, whatever
  the slews at the pins.
