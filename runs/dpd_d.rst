Revision D
==========

Revision D is C's function at lower power, laid out anew in A0's slot. Its
limit is 62.9 mW on sign-off's workload run at the typical corner, 20% below
C's 78.6 mW (``signoff/dpd_d.limits.toml``).

Baseline
--------

C's figures below are those of its sign-off run in Release 1.3 (commit
1de5d65, ``make signoff SIGNOFF_ARGS=--release``), whose results lie in
that checkout's ``build/eco_c/signoff``. That run prices the workload
``+test=workload +seed=1`` with ``DPD_REVISION_C``, 101,022.858 ns and 11,619
rising edges of ``clk`` at 8.695 ns, on the routed netlist with extracted
parasitics at ``typ_1p20V_25C``. The project's own figures were made at commit 9a152d7
by ``make power-groups-c``, ``make macro-states-c`` and ``make
macro-states-bad`` on cores 8 and 9. Their reports are in
``build/macro_states/c/`` (``power_groups.txt``, ``report.txt``,
``activity_check.tsv``).

Where C's power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_groups.py`` splits sign-off's ``power/instances.tsv`` by the
instance's hierarchy. Synthesis left 30,087 cells (14.56 mW) without a
hierarchical name, most of them the multipliers' adders and the repair
buffers. Each of them is given to the unit whose registers or macros its
outputs reach through other such cells, or to the unit that drives it when
its outputs reach only ports. Cells that reach several units (0.61 mW) are
split evenly among them. Clock gates, clock tree buffers, spares and fill
cells are grouped by cell or name wherever they sit.

.. list-table:: C by unit, mW
   :header-rows: 1

   * - unit
     - macros
     - named cells
     - cells reached by fanout
     - total
     - share
   * - ``g_term[*].u_table`` (tables, read registers, ties)
     - 16.734
     - 0.893
     - 0.193
     - 17.820
     - 22.7%
   * - ``g_term[*].u_cmul`` (multipliers)
     - 0
     - 10.896
     - 11.156
     - 22.051
     - 28.0%
   * - ``u_capture``
     - 16.621
     - 0.547
     - 0.677
     - 17.844
     - 22.7%
   * - ``u_delay``
     - 0
     - 4.300
     - 0.250
     - 4.550
     - 5.8%
   * - ``u_envelope``
     - 0
     - 1.980
     - 0.844
     - 2.824
     - 3.6%
   * - ``u_summer``
     - 0
     - 1.682
     - 0.445
     - 2.127
     - 2.7%
   * - ``u_packet``
     - 0
     - 1.605
     - 0.719
     - 2.324
     - 3.0%
   * - ``u_fb_fifo``
     - 0
     - 1.099
     - 0.207
     - 1.307
     - 1.7%
   * - reset synchronizers
     - 0
     - 0.042
     - 0
     - 0.042
     - 0.1%
   * - clock tree buffers
     - 0
     - 6.883
     - 0
     - 6.883
     - 8.8%
   * - clock gates
     - 0
     - 0.045
     - 0.016
     - 0.061
     - 0.1%
   * - spares
     - 0
     - 0.738
     - 0.054
     - 0.792
     - 1.0%
   * - fill, tap and antenna
     - 0
     - 0
     - 0
     - 0
     - 0.0%
   * - total
     - 33.354
     - 30.710
     - 14.561
     - 78.625
     - 100%

.. list-table:: C by cell class, mW
   :header-rows: 1

   * - class
     - instances
     - internal
     - switching
     - leakage
     - total
   * - macros
     - 8
     - 33.321
     - 0.031
     - 0.003
     - 33.354
   * - flops
     - 3,713
     - 21.102
     - 2.652
     - 0.003
     - 23.757
   * - combinational
     - 32,290
     - 4.775
     - 9.807
     - 0.004
     - 14.586
   * - clock tree buffers
     - 674
     - 3.205
     - 3.678
     - 0.000
     - 6.883
   * - clock gates
     - 18
     - 0.038
     - 0.007
     - 0.000
     - 0.045
   * - fill, tap and antenna
     - 110,787
     - 0
     - 0
     - 0
     - 0
   * - total
     - 147,490
     - 62.440
     - 16.175
     - 0.010
     - 78.625

Both totals equal sign-off's ``power_mw`` of 78.625 mW. The classes equal
its ``macro_``, ``sequential_`` and ``combinational_power_mw`` figures, and
the clock tree buffers with the clock gates its ``clock_power_mw``. The
spares hold 126 scan flops on the clock tree, two of them taken by C, which
draw 0.71 mW together.

SRAM clock pins by joint state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off sets each pin's toggle rate and high probability, and prices a
Liberty ``when`` condition as if its pins were independent. The energy of an
SRAM clock edge depends on the joint state of MEN, WEN and REN, which the
RTL drives from one net or from related ones, so that product is wrong.

The project counts the joint state instead. ``tb/power/macro_states.sv`` binds a probe
into every port of both macro types. At each rising edge of the port's clock
it prints all the port's pins, and only when they differ from the last edge.
``make macro-states-c`` builds the locked bench with C's RTL tree, the kit's
functional SRAM and cell models and the probe in Verilator, which is also
sign-off's simulator. It then runs sign-off's workload plusargs
(``+verilator+seed+1 +test=workload +seed=1 +period_ns=8.695``), which pass.
``scripts/macro_states.py`` reads the macro Liberty that sign-off used
(``power/macro0.lib`` and ``macro1.lib``) and prices every event by the
``when`` conditions that hold at it:

* A rising clock edge is priced in the state sampled at that edge. A falling
  edge takes the state of the next rising edge, because every pin changes
  just after a rising edge.
* A toggle of any other input between two edges takes the rise or fall
  energy of the state at the later edge, which the new value sees.
* Leakage is the Liberty's ``cell_leakage_power``.

Both views give every energy as a scalar, one value for each state and
direction, so no slew or load index is taken. The script would interpolate
an indexed table at ``--slew-ns`` and ``--load-pf``, and stops when such a
table appears without them. The outputs are priced at zero internal energy
by the Liberty. The switching power of the output nets (``A_DOUT``,
``B_DOUT``) depends on their loads and toggle rates only, so the count takes
it from ``instances.tsv`` unchanged.

Two checks tie the count to sign-off. The script repeats sign-off's own
method, each pin independent with the rates and probabilities of
``activity/activity.tcl``, and gets the internal power of every macro in
``instances.tsv`` to 0.000001 mW. The Liberty is therefore read as
sign-off reads it, and only the independence differs. The activity of all
2,896 macro pins is then compared with sign-off's annotation. The tolerance
is 0.1% of sign-off's toggle count plus 2 toggles, and 0.001 of high
probability. The worst pin was 1 toggle and 0.00004 apart:

.. code-block:: text

   instance                          pins  toggles   sign-off  largest toggle difference  largest probability difference
   g_term[0].u_table.u_macro          376   229371   229383.9  -1.0 A_DOUT[8]             -0.00004 B_DIN[12]
   u_capture.g_ram[0].u_ram.u_macro   348  1183545  1183576.1  -1.0 A_DIN[10]             -0.00003 A_DOUT[23]
   u_capture.g_ram[2].u_ram.u_macro   348   891344   891347.1  -0.0 A_BM[0]               -0.00004 A_DOUT[0]
   ACTIVITY MATCH: 0 pins outside the tolerance

The missing toggles are changes at the run's last edge, which sign-off
counts and an edge sample cannot see. The probabilities of the clock pins are
not compared, because the samples see them high, but their 23,237 toggles
are.

The clock pins spend their edges as follows. The four tables are alike, and
so are the four capture memories.

.. list-table:: Clock pin energy by joint state, per macro
   :header-rows: 1

   * - macro
     - port
     - state (Liberty ``when``)
     - edges
     - pJ/edge
     - mW
   * - table
     - A
     - ``A_MEN & !A_WEN & A_REN``
     - 11,619
     - 36.010
     - 4.142
   * - table
     - B
     - ``!B_MEN & !B_WEN & !B_REN``
     - 11,107
     - 0
     - 0
   * - table
     - B
     - ``B_MEN & B_WEN & !B_REN``
     - 512
     - 42.317
     - 0.215
   * - capture
     - A
     - ``!A_MEN & !A_WEN & A_REN``
     - 6,243
     - 0.354
     - 0.022
   * - capture
     - A
     - ``A_MEN & A_WEN & A_REN``
     - 2,048
     - 91.423
     - 1.853
   * - capture
     - A
     - ``!A_MEN & A_WEN & A_REN``
     - 2,048
     - 2.127
     - 0.043
   * - capture
     - A
     - ``A_MEN & !A_WEN & A_REN``
     - 1,280
     - 68.897
     - 0.873

A table's port B takes ``write_enable`` on both MEN and WEN, so it writes on
4.41% of the edges where the independent product gives 0.19%: 0.215 mW
against 0.012 mW. A capture memory writes on 17.6% of the edges and reads on
11.0%, where the product of its probabilities (0.286 and 0.353) gives 10.1%
and 18.5%. Port A of a table sees constant enables and is priced alike both
ways.

.. list-table:: Internal and leakage power by pin group, counted, mW
   :header-rows: 1

   * - macro
     - clock
     - address
     - data in
     - mask
     - enables
     - outputs
     - leakage
     - total
   * - ``g_term[0].u_table.u_macro``
     - 4.356
     - 0.004
     - 0.021
     - 0
     - 0.000
     - 0
     - 0.000
     - 4.381
   * - ``g_term[1..3].u_table.u_macro``
     - 4.356
     - 0.004
     - 0.021
     - 0
     - 0.000
     - 0
     - 0.000
     - 4.381
   * - ``u_capture.g_ram[0..1].u_ram.u_macro``
     - 2.791
     - 0.001
     - 0.584
     - 1.175
     - 0.000
     - 0
     - 0.000
     - 4.552
   * - ``u_capture.g_ram[2..3].u_ram.u_macro``
     - 2.791
     - 0.001
     - 0.145
     - 1.175
     - 0.000
     - 0
     - 0.000
     - 4.112

Sign-off's method gives the clock 4.154 mW for a table and 2.612 mW for a
capture memory, and the other groups within 0.0001 mW of the count. Note
that the capture memories' mask pins toggle at almost every edge and their
data pins at about every second one, also while MEN is low. Mask and data
cost 1.76 mW in memories 0 and 1 and 1.32 mW in memories 2 and 3, each. The
tables' read ports read at every edge, 4.14 mW each.

Sign-off against the count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The count is the counted internal power, the Liberty's leakage and
sign-off's switching power of the output nets.

.. list-table:: Macro power of C, mW
   :header-rows: 1

   * - instance
     - counted internal
     - switching (sign-off)
     - leakage
     - count
     - sign-off
     - difference
   * - ``g_term[0].u_table.u_macro``
     - 4.3805
     - 0.0043
     - 0.0003
     - 4.3851
     - 4.1825
     - +0.2026
   * - ``g_term[1].u_table.u_macro``
     - 4.3804
     - 0.0057
     - 0.0003
     - 4.3864
     - 4.1839
     - +0.2025
   * - ``g_term[2].u_table.u_macro``
     - 4.3804
     - 0.0055
     - 0.0003
     - 4.3863
     - 4.1838
     - +0.2025
   * - ``g_term[3].u_table.u_macro``
     - 4.3804
     - 0.0054
     - 0.0003
     - 4.3862
     - 4.1836
     - +0.2025
   * - ``u_capture.g_ram[0].u_ram.u_macro``
     - 4.5517
     - 0.0030
     - 0.0004
     - 4.5551
     - 4.3755
     - +0.1797
   * - ``u_capture.g_ram[1].u_ram.u_macro``
     - 4.5517
     - 0.0030
     - 0.0004
     - 4.5551
     - 4.3755
     - +0.1797
   * - ``u_capture.g_ram[2].u_ram.u_macro``
     - 4.1120
     - 0.0020
     - 0.0004
     - 4.1144
     - 3.9348
     - +0.1796
   * - ``u_capture.g_ram[3].u_ram.u_macro``
     - 4.1120
     - 0.0020
     - 0.0004
     - 4.1144
     - 3.9348
     - +0.1796
   * - all eight
     -
     -
     -
     - 34.8830
     - 33.3543
     - +1.5287

Sign-off adds ``macro_mw.NAME`` to every instance of a macro, so the value
for each macro type is the sum of its instances' positive differences
divided by its number of instances. For C's sign-off configuration:

.. code-block:: toml

   [power]
   macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.2026   # 0.8102 mW over 4 tables
   macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.1796   # 0.7185 mW over 4 capture memories

With them C comes to 80.15 mW, and the limit of 62.9 mW is then 21.5% below
it. The values hold for C's enables only, and a revision that drives its
enables otherwise has other differences. D's values must therefore come
from ``make macro-states-d`` against D's own sign-off results
(``build/dpd_d/signoff``), which the target reads when they exist. Until
then it prices D from the kit's typical Liberty with no comparison.

Bad inputs
~~~~~~~~~~

``make macro-states-bad`` feeds the script eight broken inputs and passes
only when each stops it with its own message and a non-zero exit:

.. code-block:: text

   refused truncated_log: ... truncated.log:38323: 8 values for 17 pins, so the log is truncated or damaged
   refused missing_log: ... simulation log build/macro_states/bad/absent.log is missing
   refused truncated_activity: ... activity file build/macro_states/bad/signoff/activity/activity.tcl is truncated: it lacks its entries or the closing loop that applies them
   refused missing_activity: ... activity file build/macro_states/bad/nothing/activity/activity.tcl is missing
   refused pin_never_seen: ... u_capture.g_ram[1].u_ram.u_macro: pins of RM_IHPSG13_1P_512x64_c2_bm_bist never seen in the simulation: A_BM[0], ...
   refused state_not_in_liberty: ... u_capture.g_ram[0].u_ram.u_macro: pin A_CLK toggles in the state A_MEN & A_REN & A_WEN, which no when condition of RM_IHPSG13_1P_512x64_c2_bm_bist's Liberty covers
   refused unparsed_table: ... bad_table.lib: RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK, line 664: 2 values for indices of sizes []
   refused zero_edges: ... u_capture.g_ram[0].u_ram.u_macro.u_probe_a saw zero clock edges
   macro-states-bad: every broken input was refused

The script also stops when the bench fails, when a pin value is not
hexadecimal, and when sign-off's power table lists a macro that the
simulation never sampled.

What the count leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The activity is the RTL's at zero delay, as sign-off's is the netlist's.
  Glitches on the macro input nets are counted by neither.
* Pins are sampled at rising edges only. A pin that changes twice between
  two edges would be counted once, and the count was checked only on C's
  run, where every toggle count agrees with sign-off's.
* A pin that changes with MEN at the same edge is priced in MEN's new state.
* The energies are the Liberty's scalars, whatever the real slews at the
  pins (sign-off's ``clock_slew_ps`` is 75 ps). The output nets' switching
  is sign-off's and was not recounted.
* The probe binds the two macro types that C uses. Another type needs its
  own bind line, and the script then stops until it has one.
* The standard cells' own ``when`` conditions, such as those of a flop's
  clock pin, are priced by sign-off with the same independence and were not
  examined.
* The unit table gives cells without a hierarchical name to a unit by
  their fanout, which is the project's rule, not sign-off's.

Levers
------

Each lever was measured on its own layout in A0's slot before it was kept.
A trial takes the patch of the commit that added the lever (every earlier
lever included), runs the whole layout flow, which takes about two minutes,
and prices the workload with sign-off's power check alone (``make
dpd-d-power`` with ``DPD_D_DIR`` and ``DPD_D_PATCHES``). The SRAM state
count then runs on the same activity, and the judged figure is sign-off's
power plus the count's excess over sign-off's price of the eight macros. It
was measured at the routed layout rather than at placement because the flow
reaches it in the same time, and the tree and its leaves move with every
lever.

.. list-table:: Each lever, mW on the workload run
   :header-rows: 1

   * - run
     - lever (patch commit)
     - sign-off
     - macro excess
     - judged
     - saving
   * - d-0
     - none, C's RTL laid out anew by D's flow
     - 77.50
     - +1.53
     - 79.03
     -
   * - d-L1
     - capture words written and read once (806a896)
     - 62.82
     - +5.07
     - 67.90
     - 11.13
   * - d-L2
     - no table read for a bypassed sample (e2fc371)
     - 59.88
     - +6.48
     - 66.37
     - 1.53
   * - d-L3
     - delay line as rings of gated entries (748eff5)
     - 57.92
     - +6.48
     - 64.41
     - 1.96
   * - d-L4
     - clock gates on rarely loading registers (66ea6d1)
     - 56.67
     - +6.48
     - 63.15
     - 1.25
   * - d-L4b
     - data inputs of gated registers held still, a gate for each queue
       place (cdf449a)
     - 55.44
     - +6.48
     - 61.92
     - 1.23

.. list-table:: SRAM power by pin group after each lever, mW, counted (four macros of each kind together)
   :header-rows: 1

   * - macros, pins
     - d-0
     - d-L1
     - d-L2
     - d-L3 to d-L4b
   * - tables, clock
     - 17.424
     - 17.424
     - 15.856
     - 15.856
   * - tables, address
     - 0.015
     - 0.015
     - 0.014
     - 0.014
   * - tables, data in
     - 0.083
     - 0.083
     - 0.021
     - 0.021
   * - tables, output switching
     - 0.021
     - 0.021
     - 0.021
     - 0.021
   * - capture, clock
     - 11.165
     - 4.990
     - 4.990
     - 4.990
   * - capture, address
     - 0.003
     - 0.001
     - 0.001
     - 0.001
   * - capture, data in
     - 1.458
     - 0.173
     - 0.173
     - 0.173
   * - capture, mask
     - 4.702
     - 0
     - 0
     - 0
   * - capture, enables and output switching
     - 0.010
     - 0.015
     - 0.015
     - 0.015
   * - all eight
     - 34.883
     - 22.725
     - 21.093
     - 21.093

Sign-off alone would have shown L1 saving 14.68 mW. The count puts the
capture memories at 17.34 mW in C and 5.18 mW in D, a saving of 12.16 mW at
their pins, of which the new pair and word registers and their leaves take
back 1.03 mW. The excess over sign-off's price is 1.07 mW for each capture
memory in D, because ``A_MEN`` and ``A_WEN`` are strobes that sign-off takes
as independent. L2 moves 1,100 of the 11,619 reads of each table to the idle
state, and its excess rises from 0.20 to 0.55 mW a table for the same
reason.

.. list-table:: Units and macros after each lever, mW (sign-off's instance report, macros by the count)
   :header-rows: 1

   * - unit
     - d-0
     - d-L1
     - d-L2
     - d-L3
     - d-L4
   * - table SRAMs (count)
     - 17.54
     - 17.54
     - 15.91
     - 15.91
     - 15.91
   * - capture SRAMs (count)
     - 17.34
     - 5.18
     - 5.18
     - 5.18
     - 5.18
   * - table read registers and ties
     - 1.15
     - 1.03
     - 0.97
     - 1.07
     - 1.12
   * - multipliers
     - 21.71
     - 22.22
     - 22.09
     - 21.83
     - 21.97
   * - capture logic
     - 1.19
     - 1.34
     - 1.32
     - 1.36
     - 1.25
   * - delay line
     - 4.59
     - 4.53
     - 4.54
     - 3.05
     - 3.07
   * - envelope
     - 2.84
     - 2.83
     - 2.83
     - 2.87
     - 2.90
   * - summer
     - 2.15
     - 2.23
     - 2.24
     - 2.22
     - 2.20
   * - packet unit
     - 2.32
     - 2.32
     - 2.28
     - 2.32
     - 1.50
   * - feedback FIFO
     - 1.18
     - 1.19
     - 1.19
     - 1.20
     - 0.81
   * - clock tree buffers
     - 6.18
     - 6.57
     - 6.85
     - 6.37
     - 6.27
   * - clock gates
     - 0.06
     - 0.12
     - 0.15
     - 0.22
     - 0.21
   * - spares
     - 0.75
     - 0.75
     - 0.75
     - 0.75
     - 0.72

L4b follows from a property of the kit's flops: a toggle of the data input
costs about as much as a clock edge, so a register behind a closed gate
still draws power while its input moves. The entries of both delay rings
and the capture unit's pair and word registers now see zero outside their
loads (delay line 3.04 to 2.55 mW, capture logic 2.16 to 2.04 mW), and each
place of the response queue has its own gate, since a push loads one place
and READ_STATUS all four (packet unit 1.48 to 1.32 mW).

The multipliers hold their 22 mW through every lever: their 1,368 flops and
the logic between them see a new sample and gain in every cycle. Holding
the multipliers' tap registers for bypassed samples was tried on top of L4b
and saved 0.23 mW, because C's gains are still zero before the first SWAP
and the products barely move. It was not kept.

Clock tree for power
~~~~~~~~~~~~~~~~~~~~

The trees were tried on L2's patch, each against the same placement. The
tree builder's leaves aim at 93.6 ps by default, the libraries' pace.

.. list-table:: Tree settings on d-L2, mW
   :header-rows: 1

   * - run
     - setting
     - buffers on ``clk``
     - trees
     - sign-off
     - saving
   * - d-L2
     - A0's: ``buf_2`` to ``buf_16``, skew bound 0.15 ns
     - 621
     - 6.85
     - 59.88
     -
   * - d-L2-s1
     - leaves aim at 0.15 ns
     - 608
     - 5.56
     - 58.53
     - 1.35
   * - d-L2-s2
     - no ``buf_16``, root ``buf_8``
     - 703
     - 6.47
     - 59.45
     - 0.43
   * - d-L2-s3
     - both
     - 655
     - 5.32
     - 58.40
     - 1.48
   * - d-L2-s4
     - both, leaves at 0.20 ns
     - 703
     - 5.57
     - 58.52
     - 1.36

On C's RTL a skew bound of 0.18 ns cost 1.28 mW of trees (run d-0-c1, 576
buffers on ``clk`` against 779, but larger ones) and 0.12 ns cost 0.23 mW
(d-0-c2, 570 buffers), so A0's 0.15 ns stays. D takes s3. Its trees on L2 met A0's limits at the slow
corner with 0.181 ns of spread and 1.602 ns of insertion.

Downsizing
~~~~~~~~~~

The hold stage can downsize cells on paths with setup slack on the
extracted routes (``power_recovery``). On C's RTL (run d-0-p1, margin
0.30 ns) it took the worst setup slack from 0.98 ns to 0.38 ns and 1,831 um2
of cell area, and saved 0.03 mW. The multipliers' cells are already the
library's smallest on most of their paths, and the flops, the SRAMs and the
trees, which hold most of the power, are not sized by it. D does not use it.

Final layout
------------

D is commit cdf449a's patch with the trees of run d-final-t1 (leaves at
0.15 ns, A0's buffers), at commit 3802ad2. With the trees of s3 the latest
register came at 2.004 ns and the spread was 0.208 ns at the slow corner
(run d-final-1), over A0's limits. Keeping ``buf_16`` at the root only gave
1.837 ns (d-final-t2), and leaves at 0.12 ns without ``buf_16`` 1.721 ns for
0.8 mW more (d-final-t3).

.. list-table:: D against C, mW on the workload run
   :header-rows: 1

   * - group
     - C (Release 1.3)
     - D (3802ad2)
   * - table SRAMs (count)
     - 17.54
     - 15.91
   * - capture SRAMs (count)
     - 17.34
     - 5.18
   * - flops
     - 23.76
     - 20.36
   * - combinational cells
     - 14.59
     - 14.09
   * - clock tree buffers and gates
     - 6.93
     - 5.27
   * - total, SRAMs by the count
     - 80.15
     - 60.81

Sign-off's own figure for C is 78.63 mW. C's configuration is left as
released, so its 80.15 mW stands here only. For D it is 54.33 mW before the
macro power that the count adds (0.5547 mW a table and 1.0661 mW a capture
memory, 6.48 mW in all), so the goal of 62.9 mW is met by 2.09 mW on
the higher figure.

Sign-off
~~~~~~~~

``make dpd-d-signoff SIGNOFF_ARGS=--record`` at commit 3802ad2 (run
d-record, record committed as fb22e54) gave SIGNOFF PASS with 30 checks:

.. code-block:: text

   figures: bench_latency_cycles=17 bench_msps=115.01 bench_reload_cycles=1028 synth_cells=31741
     die_area_um2=3.8413e+06 cell_area_um2=5.9116e+05 power_mw=60.811 setup_slack_ns=0.86218
     hold_slack_ns=0.084301
   SIGNOFF PASS dpd_d: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at the slow corner is +0.862 ns in ``func`` and +6.226 ns in
``shift``, hold +0.084 ns. Coverage is 100% of lines and 98.5% of
branches, and the draw of mutants is killed in full (30 of 30, 20 of 20 in
control). The static drop is 0.100% (1.2 mV), DRC and router checks find
nothing, and LVS is clean. A whole run on an uncommitted state of the
patch between 66ea6d1 and cdf449a, with the trees of s3, had passed every
check but the record, at 61.82 mW; its clock trees were not checked by the
project's script.

Worst paths
~~~~~~~~~~~

From sign-off's timing of the functional mode at the slow corner:

.. code-block:: text

   0.8622 g_term[3].u_table.gain[25] -> g_term[3].u_cmul.qq_high[22]
   0.9059 g_term[0].u_table.gain[8]  -> g_term[0].u_cmul.ii_high[21]
   0.9240 g_term[1].u_table.gain[17] -> g_term[1].u_cmul.iq_low[21]
   1.3579 u_core_reset.stages[1]     -> u_capture.g_ram[3].data[49]  (recovery)
   2.6822 cfg_valid                  -> u_packet.u_cfg_gate.u_cell/GATE

The gain to stage 10 path is A0's worst path too, with +1.17 ns there. In
D the gain register is behind its clock gate and is clocked at 1.713 ns,
later than the registers that it feeds, which takes part of that slack. ``cfg_valid`` now also opens the gate of the configuration
input register, within its budget of 3.9 ns.

Clock trees
~~~~~~~~~~~

From ``make dpd-d-clocks`` on the final layout:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers
     - ``clk`` latest
     - ``clk`` spread
     - SRAM clock pins
     - ``fb_clk`` latest
     - ``fb_clk`` spread
   * - slow
     - 1.507 to 1.650 ns
     - 1.650 ns
     - 0.143 ns
     - 1.476 to 1.537 ns
     - 0.841 ns
     - 0.062 ns
   * - typical
     - 1.026 to 1.162 ns
     - 1.162 ns
     - 0.136 ns
     - 1.012 to 1.064 ns
     - 0.549 ns
     - 0.055 ns
   * - fast
     - 0.744 to 0.871 ns
     - 0.871 ns
     - 0.127 ns
     -
     -
     -

The latest register is a pair register of the capture unit
(``u_capture.g_first[0].data[18]``), behind its gate on the far side of
the block from ``clk``. There are 53 clock gates, against C's 18.

What sign-off does not count
----------------------------

Sign-off's power check and the state count both run at zero delay, so no
glitch is counted. D adds logic that can glitch:

* the read multiplexers of the two delay rings, whose select rotates in
  every cycle (33 bits of eight entries and 32 bits of four);
* the AND gates that hold the data inputs of gated registers at zero, which
  follow ``tx_out``, ``fifo_data`` and the ring inputs;
* the capture memories' address multiplexer, which passes ``read_sample``
  in a read cycle;
* the enables of the new clock gates, whose glitches a latch-based gate
  stops while the clock is high.

Each of these is a few hundred cells beside the 31,749 of the netlist, on
wires of under 100 um, so their glitch power is small beside the margin,
but it is not measured.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - locked bench with C's define on D's RTL (``make dpd-d-sim``)
     - 94 of 94: 18 runs in each simulator, 3 random starts, 54 runs from
       random initial values and the unknown-output run
   * - lockstep against C's RTL (``make dpd-d-lockstep``)
     - 42 of 42, 21 runs in each simulator, every case counter met
   * - planted differences (``make dpd-d-lockstep-planted``)
     - both caught in both simulators
   * - equivalence of the routed netlist with D's RTL (``make
       dpd-d-equiv``)
     - equivalent
   * - floorplan, spares, clocks, feed points, scan shift (``make
       dpd-d-checks``)
     - 13, 6 and 18 items passed, feed points equal to A0's, scan shift
       passed on nine chains of 4,106 flops
   * - SRAM state count against sign-off's annotation (``make
       macro-states-d``)
     - 0 of 2,896 pins outside the tolerance

Each changed unit was also proved against C's unit by hand, in a scratch
folder, where the registers allow: the delay line, the feedback FIFO and
the packet unit's queue and ``rsp_data`` are equivalent. The packet unit's
configuration word and skid registers were left undecided after 740 s,
because they equal C's only where they are read. The capture unit and the
table wrapper differ from C at the memory pins by design and were not
proved. These proofs are not make targets.

Weak points
-----------

* The lockstep holds ``scan_en`` and ``test_mode`` low, so scan and test
  mode are compared only by the scan shift simulation of the netlist. With
  every gate open in test mode, the data inputs that D holds at zero load
  zeros there.
* The lockstep compares ports only. A gate that loads on a wrong edge
  without a port showing it, or an extra SRAM access, is seen only by the
  power figures.
* The lockstep's ``fb_clk`` edges are kept 60 ps from ``clk`` edges and its
  resets 300 ps from any edge, so coincident edges are not run, and the
  parity of the feedback samples at an ``rst_n`` is not counted.
* In the four-state simulator an unknown value on both sides compares
  equal.
* The planted differences match D's current lines and must be renewed
  when those lines change.
* Verilator 5.046 lets a wait on an event of the testbench's class return on
  a trigger that went by with no waiter. In the locked testbench
  ``cycles(n)`` then counts one edge short in the datapath, fb_loss, resets,
  reset_sweep and reset_held runs, and the reset sweep misses its intended
  phase in 6 of its 10 steps; no run ends early (run record *Event waits of
  the bench in Verilator*, rows ``event-waits`` and ``class-precision`` of
  the pending list).
