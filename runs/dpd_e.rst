Derivative dpd_e
================

``dpd_e`` is D's design in a fifth less area: each capture buffer in one
1024x64 SRAM, laid out anew in an L of its own. Its limits are A0's, with a
die box of at most 3,073,000 um2 and 62.9 mW on the workload run
(``signoff/dpd_e.limits.toml``).

Placement figures are the flow's own: slow corner, 5% derates, 0.26 ns of
uncertainty, ideal clocks. Routed figures are the flow's own after the hold
stage, and the sign-off command's where it ran. Clock figures are those of
``make dpd-e-clocks``: extracted wires, no derates. Overflow counts the
tracks over the adjusted capacity of global routing. Route demand is
``make dpd-e-route-demand`` (``scripts/route_demand.py``): the global
router's guides longer than one gcell, counted per gcell and layer in the
leg under the notch, over the tracks left by the flow's layer adjustments.
Guides overstate wires, so the figure only compares layouts. The script
stops with ``ROUTE DEMAND FAILED`` on a guide file that holds no guide, as
it did when given an empty file.

Size
----

The first synthesis of ``dpd_e``'s RTL (commit 916140a) gives 31,133 cells
with 3,696 registers, against D's 31,749 and 3,972. The capture unit loses
the four word registers and read registers of the second memory in each
buffer, 276 flops, and the memory select. The ceiling is 62,000.

Memories priced first
---------------------

Before any layout the two 1024x64 macros were priced with the SRAM state
count on the workload run of ``dpd_e``'s RTL (run record *dpd_e capture
SRAMs before layout*). At their clock pins they draw 6.824 mW against
4.990 mW for D's four 512x64 macros, and 7.015 mW against 5.178 mW with
all pin groups, as the plan expected. On D's 60.81 mW that leaves about
0.25 mW to the goal before any saving of the layout.

Floorplans at global route
--------------------------

The planned floorplan (run e-fp1) keeps A0's arrangement: the output capture
macro in the east column next to the notch, the feedback capture macro west
of it. The other arrangement (e-fp2) swaps them, which puts the feedback
buffer nearer the ``fb_*`` pins and the FIFO in the leg. Both were placed
and routed globally from the same netlist and settings.

.. list-table:: Floorplans at global route, 332 rows
   :header-rows: 1

   * - run
     - placed setup (ns)
     - placed total (ns)
     - overflow after global route
     - setup after global route (ns)
     - leg demand Metal2 / Metal3, mean
     - leg demand, all layers
   * - e-fp1, output capture east
     - +0.448
     - 0.00
     - 2 gcell edges by 3 tracks, none over the real capacity
     - +0.386
     - 40.5% / 34.9%
     - 28.8%
   * - e-fp2, feedback capture east
     - -0.201
     - -2.244
     - none
     - +0.419
     - 40.4% / 33.9%
     - 28.8%

The leg carries the same demand in both, since the multipliers, the summer
and the read buses do not move with the captures. e-fp1 is kept: its placed
timing meets the goal of 5% of the period with margin where e-fp2 misses by
0.2 ns. In e-fp2 the path report's worst placed paths start at the core
reset synchronizer and end at the table gain registers, and term 2's
stage 10 falls to -0.002 ns against +0.448 ns. Neither global route has an
edge over the real capacity.

Smallest outline
----------------

The box cannot be narrower than 2,398.68 um, where the two capture macros
fill the arm. Lower boxes of the same width were therefore tried, each to
global route with e-fp1's arrangement and a placed limit raised for the
trial.

.. list-table:: Lower outlines
   :header-rows: 1

   * - run
     - rows, box
     - start / placed utilization
     - placed setup (ns)
     - overflow after global route
     - leg demand, all layers
     - floorplan check
   * - e-fp1
     - 332, 3,066,336 um2
     - 63.1% / 64.7%
     - +0.448
     - 2 edges by 3 tracks
     - 28.8%
     - passed
   * - e-s310
     - 310, 2,866,752 um2
     - 67.6%
     - +0.189
     - none
     - 33.4%
     - not run
   * - e-s290
     - 290, 2,685,312 um2
     - 72.3% / 74.0%
     - +0.448
     - 1 edge by 1 track
     - 39.1%
     - passed at a placed limit of 80%
   * - e-s270
     - 270, 2,503,872 um2
     - 77.6% / 79.5%
     - +0.450
     - 283 edges by 687 tracks
     - 43.7%
     - failed

The smallest outline tried is 270 rows, 2,400 x 1,043.28 um. Three things
stopped it. The strip between the upper tables' top edge and the capture
macros' pin-edge halo shrinks to 29 um, and the capture read and write
buses crossing it overflow Metal3 there (27 tracks on a capacity of 20 at
y = 655 um). The notch's west edge below the halo leaves 47 um for the 17
``tx_out_q`` and ``tx_out_valid`` pins, which then stand 2.9 um apart,
under the check's 3.0 um. The upper tables' centre lies above half the box,
which the floorplan check's table rule refuses. At 290 rows (2.69 mm2, 30%
below A0's box) the layout still routed globally, so the limit of the
recovery lies between 270 and 290 rows. The layout keeps 332 rows, the
plan's outline, because it meets the area goal with the placed utilization that D
and A0 routed with, and the lower outlines were run to global route only.

Layout
------

Run e-1 took e-fp1 to GDS with D's tree settings for power. Sign-off's power
check priced it at 55.05 mW, 62.23 mW with the count's excess, and every
sign-off check run on it passed up to LVS (the run was stopped before the
design-rule decks, once the clock check below had failed). The project's
clock check failed the spread: the clk registers came from 1.212 to
1.425 ns at the slow corner, 0.213 ns against A0's 0.20 ns.

.. code-block:: text

   FAIL  clk_skew: 3469 registers from 1.212 to 1.425 ns, mean 1.279 ns, skew 0.213 ns, limit 0.200 ns

The latest registers were the table gain registers of terms 1 and 3, behind
their clock gates. Both gates hang on one leaf of the tree, whose own
buffer brings them 0.2 ns after its input, and each gated subtree spans the
685 um of its table's read pins. Upsizing that leaf buffer in a trial moved
nothing, and moving the gates one level up the tree made their registers
the earliest, with 0.236 ns to the latest (trials e-g1a and e-g1b, whose
code was not kept). Run e-2 bounds the tree builder's
own skew at 0.12 ns in place of A0's 0.15 ns (``clock_max_skew`` in
``flow/settings_e.tcl``). The spread fell to 0.151 ns, with the latest
register at 1.323 ns, and trees drew 4.70 mW against e-1's 4.74 mW.

.. list-table:: Clocks at the slow corner, extracted wires, no derates
   :header-rows: 1

   * - run
     - clk insertion (ns)
     - clk spread (ns)
     - fb_clk insertion (ns)
     - fb_clk spread (ns)
   * - D, d-record
     - 1.650
     - 0.143
     - 0.841
     - 0.062
   * - e-1
     - 1.425
     - 0.213
     - 0.833
     - 0.072
   * - e-2
     - 1.323
     - 0.151
     - 0.846
     - 0.082

The SRAM clock pins arrive from 1.146 to 1.237 ns at the slow corner, within
the registers' spread. The shorter tree is the smaller die's: the latest
register is 0.33 ns earlier than in D.

Worst paths
-----------

``make dpd-e-paths-placed`` and ``make dpd-e-paths`` time the groups below
on the placed database (e-fp1, ideal clocks) and on the routed layout (e-2,
propagated clocks, slow-corner parasitics).

.. list-table:: Worst setup slack at the slow corner, ns
   :header-rows: 1

   * - path
     - placed, e-fp1
     - routed, e-2
     - D, routed
   * - gain to stage 10, worst term
     - +0.393 (term 0)
     - +0.572 (term 2)
     - +0.862
   * - capture read, ``A_DOUT`` to the read register
     - +0.448
     - +0.357
     - about +1.3, by E5's estimate
   * - index to table address, worst table
     - +5.172
     - +5.022
     -
   * - summer
     - +3.155
     - +2.978
     -
   * - registers in the leg (1,441)
     - +0.461
     - +0.600
     -

The capture read path is the block's worst after routing, as E5 expected:
the 1024x64 gives ``A_DOUT`` 0.86 ns later than the 512x64, and the
floorplan holds the read register in front of its pin. The gain to stage 10 paths keep
more than 0.5 ns on every term.

Power against D
---------------

Sign-off's power check on the workload run at the typical corner, run e-2
(``make dpd-e-power``), split by ``make power-groups-e``. D's figures are
those of d-record.

.. list-table:: By unit group, sign-off's price, mW
   :header-rows: 1

   * - group
     - D
     - ``dpd_e``
     - change
   * - tables with their SRAMs
     - 14.744
     - 14.701
     - -0.043
   * - multipliers
     - 21.667
     - 21.832
     - +0.165
   * - capture, SRAMs
     - 0.917
     - 2.065
     - +1.148
   * - capture, cells
     - 1.128
     - 1.031
     - -0.097
   * - sample delay, envelope, summer, packet, FIFO
     - 9.769
     - 9.737
     - -0.032
   * - clock tree buffers
     - 5.086
     - 4.696
     - -0.390
   * - clock gates
     - 0.236
     - 0.226
     - -0.010
   * - spares
     - 0.738
     - 0.607
     - -0.131
   * - reset synchronizers
     - 0.041
     - 0.042
     - +0.001
   * - total
     - 54.328
     - 54.938
     - +0.610

.. list-table:: SRAMs by the state count, mW
   :header-rows: 1

   * - group
     - D
     - ``dpd_e``
   * - capture clock pins
     - 4.990
     - 6.824
   * - capture, all pins
     - 5.178
     - 7.015
   * - tables, all pins
     - 15.892
     - 15.892
   * - excess over sign-off's price, added through ``macro_mw``
     - 6.483
     - 7.172

The smaller die saves 0.39 mW of trees and 0.13 mW of spares, and the
other units' cells 0.17 mW. The multipliers cost 0.17 mW more, which was
not traced. With the capture SRAMs' 1.84 mW more by the count, the block
draws 62.11 mW, 0.79 mW under the goal.

The multipliers' tap registers held for bypassed samples saved 0.23 mW on D
and were not tried on ``dpd_e``: a trial needs a patch line, a lockstep case
and a new layout and sign-off, and none was run. The goal is met without
them. The saving on D is larger than the 0.12 mW between e-1 and e-2 (two
layouts of the same RTL with different tree settings), so it stays an
untried lever, listed among the open items.

Sign-off
--------

Run e-record is ``make dpd-e-signoff SIGNOFF_ARGS=--record`` on e-2's
layout at commit 4fb545c, with the figures written to ``runs/signoff.csv``
(commit 7475a5a).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 179 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  lvs          11 of 11 items passed, 906 s
   PASS  drc          3 of 3 items passed, 3701 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_latency_cycles=17 bench_msps=115.01 bench_reload_cycles=1028 synth_cells=31127
     die_area_um2=3.0663e+06 power_mw=62.11 setup_slack_ns=0.35642 hold_slack_ns=0.085327
   SIGNOFF PASS dpd_e: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Targets of dpd_e, run e-record
   :header-rows: 1

   * - target
     - limit
     - ``dpd_e``
   * - die bounding box
     - 3,073,000 um2
     - 3,066,336 um2, 20.2% below A0's box
   * - power of the workload run
     - 62.9 mW
     - 62.11 mW with the SRAM state count (54.94 mW by sign-off's price)
   * - setup, func and shift, slow corner
     - clean
     - +0.356 ns (capture read of ``A_DOUT[57]``), +6.283 ns
   * - hold, worst
     - clean
     - +0.085 ns
   * - throughput, latency, reload
     - 115 MS/s, 17 cycles, 1,100 cycles
     - 115.01 MS/s, 17, 1,028
   * - cells
     - 62,000
     - 31,127 by sign-off's count, 37,161 placed
   * - static IR drop
     - 3% a rail
     - 0.133% on ``VDD``, 0.089% on ``VSS``
   * - coverage, mutants
     - 90%, 85% and 70%
     - 100% and 98.5%, 100% and 90%
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0

The worst setup path is the capture read, as planned. The worst hold
figure is the removal check of ``fb_rst_n`` at the feedback reset
synchronizer in shift mode at the fast corner (+0.085 ns); the worst data
hold is the feedback input samples' at the fast corner (+0.117 ns). Sign-off left the SRAMs
as black boxes and did not check density.

Checks
------

* Locked testbench with C's define on ``dpd_e``'s RTL (``make dpd-e-sim``):
  94 of 94 runs in both simulators, every run of C's list with
  ``mode_clamp`` and ``reset_held``, the random starts, random initial
  values and the unknown-output run.
* Lockstep against C's RTL (``make dpd-e-lockstep``): 48 of 48 runs in both
  simulators. The planted differences in the word address, the held-word
  drop and the held output word are all caught
  (``make dpd-e-lockstep-planted``).
* Equivalence of the routed netlist with ``dpd_e``'s RTL (``make
  dpd-e-equiv``): equivalent.
* Floorplan, spares, clocks, feeds and scan shift on nine chains (``make
  dpd-e-checks``): passed. The spares take 1.94% of the cell area with
  every cell within 94.9 um of a group; the rounding group lies 12 um from
  the magnitude register and the saturation group 12 um from the summer's
  saturation registers, 1,109 um from the response queue.
* SRAM state count (``make macro-states-e``): activity matches sign-off's
  annotation on every macro pin.

What sign-off does not count
----------------------------

* Glitches, since the activity comes from a run without cell delays.
* Sign-off prices the SRAM clock pins from each enable alone; the count's
  excess of 7.17 mW is added by hand through ``macro_mw``, and the count's
  own figures rest on the kit's typical Liberty.
* Mutant 104 of the control group survives the locked testbench and the
  lockstep: an inverted data-gate enable in the feedback buffer's address
  gate moves only the idle address pins of the SRAM, which no port shows.
  Mutant 96 survives the locked testbench and is caught by the lockstep.
* The lower outlines were judged at global route only.
