Derivative dpd5
===============

``dpd5`` is revision C's function at five memory terms, laid out anew in
an L outline of its own (*DPD block plan*, section Derivative dpd5). This
record gives every run that decided something, with its change, cause and
figures, and the worst paths before and after. Run names are those of the
runs table.

Placement figures are the placement stage's own report: slow corner
(1.08 V, 125 C), 5% derates, 0.26 ns of uncertainty, ideal clocks.
Stage-10 and address figures at placement come from
``scripts/dpd5_paths.tcl`` on each run's placed database, with the same
constraints and the flow's wire estimates. Routed figures are the flow's
own after the hold stage, and the sign-off command's where it ran. Clock
figures are those of ``make dpd5-clocks``: extracted wires, no derates.
Overflow counts the tracks over the adjusted capacity of global routing.

Synthesis and bench before the layout
-------------------------------------

Run dpd5-synth-1 (commit 16c7818) synthesized the derivative's tree at
``NUM_TERMS`` = 5: 36,382 cells, 704 of them buffers, 3,978 flip-flops and
nine macros, 561,483 um2 of standard cells counted with their scan twins.
The estimate of about 34,000 cells was 2,400 short, and the plan now
carries the measured figure. The first stage of each multiplier holds
4,650 to 4,710 gates and 184 registers, about 58,000 um2.

The bench at five terms (commit 7a83e30) passed 36 of 36 runs on dpd5's
RTL, the 18 runs of its list in Verilator and in the four-state simulator.
The workload run gave 17 cycles of latency, 115.009 MS/s and a full reload
of 1,280 entries in 1,284 cycles (limit 1,356). The run ``bypass_end``
found the first computed output after a SWAP that ends bypass at
``y[T-4]`` in every case on dpd5, and at ``y[T-5]`` on C's RTL at five
terms, where it fails (``make dpd5-sim-c5``, 2 of 2 runs fail). The same
bench change left every earlier run's log unchanged: A0 49 of 49, B 9 of
9 and C 36 of 36 passed, with byte-identical logs for the old runs.

Floorplan
---------

The first floorplan follows the plan: three tables below and two above a
200 um channel, each term's tap register held in a 160 x 40 um region in
front of its table's read pins, and the first multiplier stage left to the
placer (dpd5-place-1). Its first draw met setup by 1.038 ns with no
overflow, but the next two seeds missed by 0.546 and 2.723 ns, both on
paths into a first multiplier stage. The placer put each stage's registers
530 to 1,150 um from their read pins, centre to centre, and nothing held
them to one place from seed to seed.

Holding the stage's 184 registers without their gates (dpd5-place-3)
pushed 4,700 gates a term to the edges of 40 um regions: 27,170 tracks of
overflow. Holding the registers with the gates in front of them
(dpd5-place-2) needs about 90,000 um2 a term at the placer's density, so
two facing stages and the index region need a channel of 350 um. That
met setup on all four seeds.

The comparison with A0's aspect ratio (2,654.40 x 1,644.30 um, the same
blocks) ran with both ways of placing the stage:

.. list-table::
   :header-rows: 1

   * - run
     - outline and stage
     - seed
     - setup (ns)
     - into stage 10 (ns)
     - stage registers from read pins, farthest (um)
     - overflow (tracks)
   * - dpd5-place-1
     - first floorplan, 200 um channel, taps held
     - 1 / 2 / 3
     - +1.038 / -0.546 / -2.723
     - not timed / -1.178 / -2.829
     - 1,480 / 1,340 / 1,310
     - 0 / 0 / 1
   * - dpd5-place-1c
     - first floorplan, 350 um channel, taps held
     - 1
     - -1.237
     - -1.343
     - 1,553
     - 0
   * - dpd5-place-2
     - first floorplan, 350 um channel, stage held
     - 1 / 2 / 3 / 4
     - +0.514 / +0.724 / +0.306 / +0.421
     - +0.471 / +0.548 / +0.296 / +0.395
     - 370 / 370 / 370 / 369
     - 92 / 73 / 82 / 168
   * - dpd5-place-3
     - first floorplan, 200 um channel, stage registers without gates
     - 1
     - -0.120
     - -0.146
     - 330
     - 27,170
   * - dpd5-place-4
     - A0's aspect ratio, 200 um channel, taps held
     - 1 / 2 / 3
     - +0.616 / +0.432 / -0.253
     - +0.524 / +0.228 / -0.297
     - 1,216 / 1,227 / 1,184
     - 69 / 81 / 816
   * - dpd5-place-5
     - A0's aspect ratio, 350 um channel, stage held
     - 1 / 2 / 3
     - +0.165 / +0.573 / +0.352
     - +0.199 / +0.593 / +0.324
     - 371 / 370 / 371
     - 3,357 / 4,213 / 4,105

The first floorplan with each stage held (dpd5-place-2) is kept. It met
setup on every seed, and A0's aspect ratio with the same holding
overflowed 40 to 50 times as much. In A0's aspect the third lower table
reaches under the notch (the notch starts at x 1,769.76 um, the table ends
at 2,186 um), so the leg keeps fewer rows, and the summer and the later
multiplier stages crowd into the slot at the channel's mouth.

Clock trees
-----------

The first full run (dpd5-flow-1) built the tree with the grade's settings,
the SRAM clock pins planned 0.40 ns ahead of the registers. The offset is
built by delaying the registers' branches, and with 3,794 sinks:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest register, slow (ns)
     - spread slow / typical / fast (ns)
     - routed setup / hold (ns)
   * - dpd5-flow-1
     - grade's tree, SRAM offset 0.40 ns
     - 1.873
     - 0.205 / 0.206 / 0.213
     - +0.985 / +0.101
   * - dpd5-cts-1
     - without the SRAM offset
     - 1.309
     - 0.172 / 0.188 / over 0.20
     - +0.778 / +0.104
   * - dpd5-flow-2
     - the same, in the build folder
     - 1.309
     - passed / passed / 0.209
     - +0.778 / +0.104
   * - dpd5-cts-7
     - hold repair followed by slew repair, spares joining regions
     - 1.714 (a spare flop)
     - 0.373 / 0.262 / 0.195
     - +0.528 / +0.106
   * - dpd5-flow-3
     - the strip under the capture block blocked
     - 1.365
     - 0.170 / 0.124 / 0.114
     - +1.028 / +0.101

* Without the offset the table read keeps enough time: the worst path into
  a ``gain`` register and into stage 10 has more than 1 ns to spare after
  routing, so the offset is left out.
* In dpd5-flow-2 one cell lay 100.5 um from its nearest spare group: the
  legalizer had pushed a group out of the feedback region, whose cells it
  keeps to themselves. Spare cells set down in any region now join its
  group, as in the grade.
* Hold repair on the routed layout left an SRAM address pin over its
  0.60 ns slew limit in four of six trial layouts (dpd5-cts-2 to
  dpd5-cts-6: an offset of 0.20 ns, spares in regions, a skew bound of
  0.12 ns, leaf slew aims of 0.12 and 0.10 ns). The repair set a
  ``buf_1`` at the driver's end of an 800 um address wire:

  ::

      u_envelope.delayed_index[3][3]/Q   0.111 ns slew
      rebuffer3132/X  (buf_1)            0.705
      load_slew8796/X (buf_4)            0.058
      hold11866/X     (buf_1)            0.413
      g_term[3].u_table.u_macro/A_ADDR[3]  0.675 ns, limit 0.60

  dpd5's hold stage repairs slew and load once more after hold repair, and
  every later run ended clean.
* In dpd5-cts-7 the latest register was a spare flop added after the tree
  in a strip three rows high between the upper tables and the capture
  block, 290 um from the nearest clock leaf with room. The strip is
  blocked.
* The clock check passes at all three corners on dpd5-flow-3, and ``clk``'s
  root buffer sits in the channel above the gap between the lower row's
  second and third tables.

Routed layout
-------------

dpd5-flow-3 (commit b1181b4) is the layout that was signed off. Its
congestion after global routing, by part of the outline:

.. list-table::
   :header-rows: 1

   * - part
     - edges over, placement
     - tracks, placement
     - edges over, global route
     - tracks, global route
   * - table channel, first two columns
     - 120
     - 185
     - 70
     - 107
   * - table channel, third column
     - 0
     - 0
     - 0
     - 0
   * - channel mouth (x 2,187 to 2,400 um)
     - 0
     - 0
     - 0
     - 0
   * - leg
     - 0
     - 0
     - 0
     - 0
   * - slot east of the upper row
     - 0
     - 0
     - 0
     - 0
   * - arm and capture channel
     - 0
     - 0
     - 6
     - 6
   * - elsewhere (column gaps, edges)
     - 10
     - 15
     - 15
     - 25

The overflow lies where two held stages face each other across the
channel; no edge is over its real capacity, and the router ended with only
the 33 markers where ports meet the notch, as in A0. The mouth and the leg
carry none.

Worst paths after routing, slow corner, flow's slow-corner parasitics:

.. list-table::
   :header-rows: 1

   * - group
     - worst setup (ns)
     - endpoint
   * - stage 10, term 0 / 1 / 2 / 3 / 4
     - +1.058 / +1.068 / +1.084 / +1.093 / +1.151
     - ``g_term[0].u_cmul.iq_high[21]``, ``g_term[4].u_cmul.qq_low[21]``
   * - stages 11 and 12
     - +1.067
     - ``g_term[0].u_cmul.low_i[14]``
   * - summer
     - +2.735
     - ``u_summer.middle_carry_q[0]``
   * - output registers
     - +5.487
     - ``u_summer.out_q[5]``
   * - registers in the leg (452)
     - +3.386
     - ``u_packet.cfg_word[23]``
   * - magnitude register
     - +4.286
     - ``u_envelope.magnitude[0]``
   * - index delay line
     - +3.881
     - ``u_envelope.delayed_index[1][6]``
   * - whole block
     - +1.028
     - ``u_packet.queue[0][27]`` from ``u_packet.skid_count[1]``

Each stage's registers lie 78 to 119 um from the middle of their table's
read pins, and 348 to 366 um at the farthest.

.. list-table::
   :header-rows: 1

   * - table
     - address setup (ns)
     - address hold (ns)
   * - 0
     - +4.009
     - +0.893
   * - 1
     - +6.997
     - +0.464
   * - 2
     - +6.982
     - +0.434
   * - 3
     - +6.134
     - +0.601
   * - 4
     - +7.015
     - +0.380

Table 0 is addressed from the rounded index itself, so its path carries
the increment; the others read the delay line.

The flow's hold stage is the ECO stage on the routed database: hold repair
against the extracted slow and fast parasitics (capacitance scaled by 1.12
and 0.88, as sign-off does), then slew repair, legalization of the new
cells only, and routing of the changed nets. On dpd5-flow-3 it ended with
the 33 markers where ports meet the notch and no antenna fault.

Checks of the layout
--------------------

On dpd5-flow-3, with the make targets of commit b1181b4 and later:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make dpd5-floorplan-check``
     - 12 of 12: outline 3,317.8 x 1,319.2 um, start 51.9%, placed 53.9%,
       tables 3 + 2 on a 350.2 um channel, pins on their edges with no
       two closer than 3 um, farthest address group 786 um (limit 800 um),
       farthest read register 34 um from its pin, 9 chains of 4,123 flops
   * - ``make dpd5-spares``
     - 6 of 6: 2.22% of the cell area in 143 small groups, farthest cell
       94.4 um from a group, rounding group 20 um from the magnitude
       register, saturation group 14 um from the summer's saturation
       registers and 245 um from the status register
   * - ``make dpd5-clocks``
     - 6 of 6 at each corner: ``clk`` latest 1.365 ns (limit 1.739 ns) and
       spread 0.170 ns at the slow corner; ``fb_clk`` latest 0.885 ns
   * - ``make dpd5-feeds``
     - 263 VDD and 230 VSS feed points, the same in the sign-off
       configuration and on the grid
   * - ``make dpd5-scan``
     - 9 chains shift clean in the routed netlist, 338 to 505 flops each
   * - ``make dpd5-equiv``
     - routed netlist equal to dpd5's RTL, exit 0
   * - ``make dpd5-four-terms``
     - dpd5's RTL at ``NUM_TERMS`` = 4 equal to C's RTL, exit 0

The floorplan check's new items were seen to fail on bad settings: with
the output pin span set to 100 um, the pitch to 20 um and ``clk`` in the
first gap, the check failed ``pins`` (10 off their edge) and
``pin_spacing`` (186 pairs).

Sign-off
--------

``signoff run signoff/dpd5.toml -j 8`` on dpd5-flow-3 (run dpd5-signoff,
49 minutes, 2,944 s of them in the design-rule decks) passed 29 checks and
failed only ``record``, because ``runs/signoff.csv`` had no row for dpd5
yet::

   PASS  bench        16 of 16 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  power        4 of 4 items passed, 527 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  lvs          11 of 11 items passed, 921 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow corner
     - +1.084 ns, ``u_packet.skid_count[1]`` to ``u_packet.queue[0][27]``
   * - setup, shift, slow corner
     - +6.515 ns
   * - hold
     - +0.075 ns (figure), +0.104 ns at the fast corner in the slack check
   * - bench
     - 115.01 MS/s, 17 cycles, full reload 1,284 cycles (limit 1,356)
   * - power, workload run, typical corner
     - 92.86 mW (37.08 mW in the SRAMs, 7.29 mW in the clock trees)
   * - IR drop
     - 0.206% on VSS, 0.119% on VDD
   * - DRC, LVS, antennas
     - 0 markers, clean (168,924 instances, 44,367 nets), 0
   * - coverage
     - 100% of 649 lines, 98.3% of branches
   * - mutants
     - 29 of 30 (the feedback FIFO entry-clock survivor of A0, B and C),
       20 of 20 in control
   * - synthesized cells, die box
     - 36,373 standard cells, 4,376,900 um2

The RTL check notes that 798 of its 14,697 compare points rest on 20,000
random cycles, against 534 in C: the fifth multiplier adds its own.

The same run with ``--record`` (run dpd5-record, commit b81c774, 58
minutes beside the views) ended ``SIGNOFF PASS dpd5: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` with the same figures,
and wrote dpd5's rows to ``runs/signoff.csv``. Rerunning the flow after the
settings' comments changed gave the same routed DEF, netlist and GDS, byte
for byte.

Not run or not covered
----------------------

* The surviving mutant of A0, B and C (the inverted clock of one feedback
  FIFO entry's gate) survives dpd5's draw too; ``make sim-mutant`` kills it
  on A0's RTL only.
* Density and fill were not run, as for the other revisions.
* The exact ``y[T-4]`` check runs in the project's own simulations, with a
  probe on the packet unit's bypass bit. Sign-off's bench, which may not
  look inside, holds only the bound that the header transfer gives.
* dpd5's sign-off list of twelve runs leaves out part of C's six mode runs
  (SWAPs with both bits set or with ``enter_bypass`` alone in bypass, SWAPs
  between truncated sets, three-SWAP bursts); all 18 runs pass in ``make
  dpd5-sim``.
* No random-start runs at five terms: the random-start targets of the
  suite run on A0's RTL only.
* In the truncated index mode entry 255 is reached only from magnitudes 510
  and 511, so ``mode_clamp`` cannot show a mixed reading in a clamped
  output.
* The four-state simulator rounds delays in class code to whole
  nanoseconds, so the sub-nanosecond reset phases take effect in Verilator
  only.
* The table channel (350 um) and the index reach limit (800 um) depart
  from the plan's 200 and 780 um, for the reasons above.
