Runs
====

Placement runs are timed at the slow corner (1.08 V, 125 C) with the 5%
derates and the uncertainty of the functional constraints, before any clock
tree, so their hold is with ideal clocks. Global-route runs give the flow's
figures after the tree and its repair, with hold at the fast corner. Routed
runs give the sign-off command's figures, the worst over both modes and all
corners. Overflow counts the tracks over the adjusted capacity of global
routing, and DRC the markers of the sign-off router check and decks. The
records "First placement of the synthesized netlist", "Placement regions",
"Placement order and the packet queue", "Clock trees, routing and the first
sign-off", "Placer seeds on the frozen netlist" and "Hold repair on the
extracted corners" give the causes and the paths; "135 MHz grade" gives
those of the ``g135-*`` runs, whose routed figures are the flow's own until
sign-off ran (g135-4, g135-record), and "Revision C on B's routed database"
those of the ``eco-c-*`` runs, "Derivative dpd5" those of the ``dpd5-*`` runs, "Revision D" those of the ``d-*`` runs, and "Derivative dpd_e" those of the ``e-*`` runs, whose setup and hold are the flow's own until sign-off ran, "Glitch trials of revision D" those of the ``d-glitch-*`` runs, which are the flow's own, "Revision D1" those of the ``d1-*`` runs, whose setup and hold are the stepping script's until sign-off ran, and "FIFO steppings of dpd5, dpd_e and the grade" those of the ``dpd5_1-*``, ``dpd_e1-*`` and ``dpd_135_1-*`` runs, likewise.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - netlist cells
     - stage reached
     - worst setup (ns)
     - total setup (ns)
     - worst hold (ns)
     - overflow (tracks)
     - DRC
     - standard-cell area (mm2)
   * - place-01
     - first placement, plan as drawn
     - 29,240
     - placement
     - -0.457
     - -1.44
     - not recorded
     - 320
     - not run
     - not recorded
   * - place-02
     - registers of multipliers and summer held in the leg
     - 29,240
     - placement
     - -0.919
     - -38.35
     - not recorded
     - 19,655
     - not run
     - not recorded
   * - place-03
     - the same with the gates in front of them
     - 29,240
     - placement
     - -2.368
     - -106.09
     - not recorded
     - 1,383
     - not run
     - not recorded
   * - place-04
     - table gap 60 um, capture gap 40 um
     - 29,240
     - placement
     - -0.432
     - -4.00
     - not recorded
     - 1,989
     - not run
     - not recorded
   * - place-05
     - capture unit held in the capture channel
     - 29,240
     - placement
     - -1.979
     - -147.24
     - not recorded
     - 28,184
     - not run
     - not recorded
   * - place-06
     - whole sample path held in channel and leg
     - 29,194
     - placement
     - -1.023
     - -31.45
     - not recorded
     - 33,903
     - not run
     - not recorded
   * - place-07
     - final flow, seed 1
     - 29,194
     - placement
     - -1.170
     - -19.10
     - -0.127
     - 953
     - not run
     - 0.522
   * - place-08
     - final flow, seed 2 (used)
     - 29,194
     - placement
     - -0.146
     - -1.21
     - -0.035
     - 15
     - not run
     - 0.522
   * - place-09
     - final flow, seed 3
     - 29,194
     - placement
     - -0.085
     - -0.22
     - +0.023
     - 7
     - not run
     - 0.522
   * - place-10
     - final flow, seed 4
     - 29,194
     - placement
     - +0.015
     - 0.00
     - -0.189
     - 3
     - not run
     - 0.523
   * - place-11
     - no second placement, seed 1
     - 29,194
     - placement
     - -0.461
     - -22.86
     - -0.282
     - 297
     - not run
     - 0.523
   * - place-12
     - no second placement, seed 2
     - 29,194
     - placement
     - -0.161
     - -0.45
     - -0.092
     - 3
     - not run
     - 0.522
   * - place-13
     - no second placement, seed 3
     - 29,194
     - placement
     - -0.538
     - -3.99
     - -0.069
     - 2
     - not run
     - 0.523
   * - place-14
     - no second placement, seed 4
     - 29,194
     - placement
     - -0.246
     - -0.58
     - -0.147
     - 0
     - not run
     - 0.522
   * - place-15
     - no index register region, seed 1
     - 29,194
     - placement
     - -0.324
     - -3.16
     - -0.629
     - 2,323
     - not run
     - 0.523
   * - place-16
     - no index register region, seed 2
     - 29,194
     - placement
     - -1.248
     - -17.77
     - -0.448
     - 2,296
     - not run
     - 0.524
   * - place-17
     - no index register region, seed 3
     - 29,194
     - placement
     - -0.195
     - -1.89
     - -0.350
     - 6
     - not run
     - 0.522
   * - place-18
     - no index register region, seed 4
     - 29,194
     - placement
     - -0.911
     - -9.10
     - -0.510
     - 1,424
     - not run
     - 0.524
   * - place-19
     - read registers not held, seed 1
     - 29,194
     - placement
     - -0.347
     - -2.52
     - -0.560
     - 1,897
     - not run
     - 0.524
   * - place-20
     - read registers not held, seed 2
     - 29,194
     - placement
     - -2.177
     - -3.22
     - -0.369
     - 1,911
     - not run
     - 0.524
   * - place-21
     - read registers not held, seed 3
     - 29,194
     - placement
     - -0.282
     - -0.38
     - -0.436
     - 1,141
     - not run
     - 0.523
   * - place-22
     - read registers not held, seed 4
     - 29,194
     - placement
     - -1.590
     - -9.90
     - -0.189
     - 1,722
     - not run
     - 0.524
   * - place-23
     - table and capture gaps 20 um, seed 1
     - 29,194
     - placement
     - -1.842
     - -191.31
     - -0.266
     - 667
     - not run
     - 0.522
   * - place-24
     - table and capture gaps 20 um, seed 2
     - 29,194
     - placement
     - -0.582
     - -3.69
     - -0.024
     - 347
     - not run
     - 0.521
   * - place-25
     - table and capture gaps 20 um, seed 3
     - 29,194
     - placement
     - -0.588
     - -1.96
     - -0.232
     - 11
     - not run
     - 0.522
   * - place-26
     - table and capture gaps 20 um, seed 4
     - 29,194
     - placement
     - -0.515
     - -3.00
     - -0.115
     - 836
     - not run
     - 0.521
   * - route-01
     - clock trees, routing, fill, GDS
     - 29,194
     - sign-off of layout, timing and decks
     - +0.388
     - 0.00
     - +0.034
     - 34
     - 0
     - 0.534
   * - route-02
     - registered capture read data, scan input buffers, spares after the tree
     - 29,991
     - whole sign-off, failed crossings, electrical
     - +1.021
     - 0.00
     - +0.057
     - 1
     - 0
     - 0.545
   * - route-03
     - reset entry for shift, spare flops on nets with room
     - 29,991
     - whole sign-off, passed
     - +1.028
     - 0.00
     - +0.058
     - 1
     - 0
     - 0.545
   * - release-a0
     - ``make signoff`` on a clean checkout of commit 5c7045b
     - 29,991
     - whole sign-off and own checks, passed
     - +1.028
     - 0.00
     - +0.058
     - 1
     - 0
     - 0.545
   * - release-a0-2
     - clean checkout of commit 85391b7, sign-off with ``--record``
     - 29,991
     - whole sign-off and own checks, passed
     - +1.028
     - 0.00
     - +0.058
     - 1
     - 0
     - 0.545
   * - release-b
     - stepping on release-a0-2, ``signoff/dpd_b.toml`` with ``--record``
     - 29,991
     - whole sign-off of B, passed
     - +0.740
     - 0.00
     - +0.058
     - 1
     - 0
     - 0.545
   * - seed-1
     - flow of 1447c7e, placer seed 1
     - 29,991
     - global route
     - +1.145
     - 0.00
     - +0.103
     - 5
     - not run
     - 0.546
   * - seed-2
     - flow of 1447c7e, placer seed 2
     - 29,991
     - global route
     - +1.065
     - 0.00
     - +0.102
     - 1
     - not run
     - 0.545
   * - seed-3
     - flow of 1447c7e, placer seed 3
     - 29,991
     - global route
     - +1.094
     - 0.00
     - +0.100
     - 1
     - not run
     - 0.548
   * - seed-4
     - flow of 1447c7e, placer seed 4
     - 29,991
     - global route
     - +1.095
     - 0.00
     - +0.101
     - 5
     - not run
     - 0.554
   * - tap-1
     - tap registers held at the table channel, seed 1
     - 29,991
     - global route
     - +1.151
     - 0.00
     - +0.103
     - 5
     - not run
     - 0.546
   * - tap-2
     - the same, seed 2
     - 29,991
     - global route
     - +1.074
     - 0.00
     - +0.101
     - 2
     - not run
     - 0.546
   * - tap-3
     - the same, seed 3
     - 29,991
     - global route
     - +1.149
     - 0.00
     - +0.102
     - 0
     - not run
     - 0.548
   * - tap-4
     - the same, seed 4
     - 29,991
     - global route
     - +1.055
     - 0.00
     - +0.100
     - 2
     - not run
     - 0.547
   * - hold-1
     - hold repaired on the extracted corners, seed 1 (31cebb1)
     - 29,991
     - sign-off timing and clocks, passed
     - +1.151
     - 0.00
     - +0.122
     - 5
     - not run
     - 0.547
   * - hold-2
     - extraction with the kit's via resistance (4b285ac)
     - 29,991
     - sign-off timing and clocks, passed
     - +1.145
     - 0.00
     - +0.135
     - 5
     - not run
     - 0.548
   * - release-1.0-a0
     - clean checkout of commit 484fe58, ``make -j2 signoff SIGNOFF_ARGS=--release``
     - 29,991
     - whole sign-off at the release bars and own checks, passed
     - +1.145
     - 0.00
     - +0.135
     - 5
     - 0
     - 0.548
   * - release-1.0-b
     - the same run, B stepped from the released A0
     - 29,991
     - whole sign-off of B at the release bars, passed
     - +0.693
     - 0.00
     - +0.135
     - 5
     - 0
     - 0.548
   * - g135-1
     - 135 MHz grade, first placement and tree (4ef42c3)
     - 30,122
     - clock tree
     - -0.207
     - -8.52
     - +0.100
     - not recorded
     - not run
     - 0.544
   * - g135-2
     - SRAM clock pins 0.40 ns ahead (5514618)
     - 30,122
     - whole sign-off, stopped; electrical failed
     - +0.083
     - 0.00
     - +0.139
     - 2
     - not run
     - 0.548
   * - g135-3
     - ``fb_clk`` registers at the ``fb_*`` pins (d06c364)
     - 30,122
     - routed, spare check failed
     - +0.116
     - 0.00
     - +0.109
     - 14
     - not run
     - not recorded
   * - g135-4
     - spares join the feedback region (b547cb3)
     - 30,122
     - sign-off slack and electrical, passed
     - +0.141
     - 0.00
     - +0.072
     - 9
     - not run
     - not recorded
   * - g135-b
     - g135-4 with own SRAM clock branches (7715309)
     - 30,122
     - routed, clock spread failed
     - +0.043
     - 0.00
     - +0.100
     - not recorded
     - not run
     - not recorded
   * - g135-5
     - flag register at the summer (af7c388, part)
     - 30,122
     - routed, clock spread failed
     - +0.180
     - 0.00
     - +0.107
     - not recorded
     - not run
     - not recorded
   * - g135-6
     - estimates follow extraction (af7c388, part)
     - 30,122
     - routed, clock spread failed
     - +0.110
     - 0.00
     - +0.110
     - 34
     - not run
     - not recorded
   * - g135-7
     - late spare flops on mean leaves (af7c388, part)
     - 30,122
     - routed, clock spread failed
     - +0.221
     - 0.00
     - +0.109
     - not recorded
     - not run
     - not recorded
   * - g135-8
     - clock leaves to a 0.15 ns slew (af7c388)
     - 30,122
     - routed, own checks passed but the insertion limit
     - +0.206
     - 0.00
     - +0.107
     - 7
     - not run
     - 0.545
   * - g135-b2
     - g135-8 with own SRAM clock branches
     - 30,122
     - routed, ``fb_clk`` spread failed
     - +0.119
     - 0.00
     - +0.111
     - not recorded
     - not run
     - not recorded
   * - g135-record
     - whole sign-off of g135-8 with ``--record``
     - 30,122
     - whole sign-off, passed
     - +0.223
     - 0.00
     - +0.074
     - 7
     - 0
     - 0.545
   * - release-1.1
     - clean checkout of commit 72a8475, ``make signoff SIGNOFF_ARGS=--release``: A0 and B unchanged from Release 1.0, then the grade
     - 30,122 (grade)
     - whole sign-off of A0, B and the grade at the release bars, passed; the grade's clock check failed the insertion limit
     - +0.223 (grade)
     - 0.00
     - +0.074 (grade)
     - 7
     - 0
     - 0.545
   * - eco-c-1
     - stepping C on B's routed database, SWAP condition taken as the bank XOR's input with an exact cone
     - 29,980
     - stopped at the query, no edit
     - not run
     - 
     - not run
     - 
     - not run
     - 
   * - eco-c-2
     - SWAP condition as the net shared by the bank and bypass next-state gates
     - 29,980
     - stopped at B's untouchable carry gates (ODB-0370)
     - not run
     - 
     - not run
     - 
     - not run
     - 
   * - eco-c-3
     - B's carry gates released for the edit and set untouchable again
     - 29,980
     - routed, equivalent to C's RTL
     - +0.646
     - 0.00
     - +0.135
     - not recorded
     - not run
     - 0.548
   * - eco-c-signoff
     - whole sign-off of eco-c-3 with 15 bench runs
     - 29,980
     - whole sign-off, failed design (15 runs, at most 12)
     - +0.693
     - 0.00
     - +0.135
     - not recorded
     - not recorded
     - 0.548
   * - eco-c-record
     - sign-off's copy with the nine runs and three of C's, ``--record``
     - 29,980
     - whole sign-off, passed
     - +0.693
     - 0.00
     - +0.135
     - not recorded
     - 0
     - 0.548
   * - release-1.2
     - clean checkout of commit 5c74b9d, ``make signoff SIGNOFF_ARGS=--release``: A0, B and the grade unchanged from Release 1.1, and C
     - 29,980 (C)
     - whole sign-off of A0, B, C and the grade at the release bars, passed; the grade's clock check failed the insertion limit
     - +0.693 (C)
     - 0.00
     - +0.135 (C)
     - not recorded
     - 0
     - 0.548
   * - dpd5-synth-1
     - first synthesis of dpd5, five terms (16c7818)
     - 36,382
     - synthesis
     - -0.810 estimated, ideal clocks
     - 
     - not run
     - not run
     - not run
     - 0.561 with scan flops
   * - dpd5-place-1
     - dpd5's first floorplan, 200 um table channel, each term's tap register at its table; seeds 1, 2 and 3
     - 36,382
     - placement
     - +1.038, -0.546, -2.723
     - 0.00, -1.62, -15.98
     - ideal clocks
     - 0, 0, 1
     - not run
     - 0.618 to 0.619
   * - dpd5-place-1c
     - dpd5-place-1 with a 350 um channel
     - 36,382
     - placement
     - -1.237
     - -10.67
     - ideal clocks
     - 0
     - not run
     - 0.619
   * - dpd5-place-2
     - 350 um channel, each term's first multiplier stage (184 registers and their gates) held with its tap at its table; seeds 1 to 4
     - 36,382
     - placement
     - +0.514, +0.724, +0.306, +0.421
     - 0.00
     - ideal clocks
     - 92, 73, 82, 168
     - not run
     - 0.619 to 0.621
   * - dpd5-place-3
     - 200 um channel, the stage's registers held without their gates
     - 36,382
     - placement
     - -0.120
     - -0.12
     - ideal clocks
     - 27,170
     - not run
     - 0.622
   * - dpd5-place-4
     - A0's aspect ratio (2,654.40 x 1,644.30 um), taps held; seeds 1, 2 and 3
     - 36,382
     - placement
     - +0.616, +0.432, -0.253
     - 0.00, 0.00, -1.24
     - ideal clocks
     - 69, 81, 816
     - not run
     - 0.617
   * - dpd5-place-5
     - A0's aspect ratio, stage held as in dpd5-place-2; seeds 1, 2 and 3
     - 36,382
     - placement
     - +0.165, +0.573, +0.352
     - 0.00
     - ideal clocks
     - 3,357, 4,213, 4,105
     - not run
     - 0.620 to 0.621
   * - dpd5-flow-1
     - dpd5-place-2 seed 1 to GDS with the grade's tree, SRAM clock offset 0.40 ns
     - 36,382
     - routed; clock check failed insertion (1.873 ns) and spread
     - +0.985
     - 0.00
     - +0.101
     - 67 after global route
     - 33 at the notch
     - 0.639
   * - dpd5-cts-1 to dpd5-cts-6
     - without the SRAM offset (1), offset 0.20 ns (2), spares joining regions (3), skew bound 0.12 ns (4), leaf slew aims 0.12 and 0.10 ns (5, 6)
     - 36,382
     - routed; 2 to 6 stopped in the hold stage on SRAM address slew, except 4
     - +0.184 to +0.778
     - 0.00
     - +0.104 to +0.109
     - not recorded
     - 33 at the notch
     - 0.635 to 0.643
   * - dpd5-flow-2
     - dpd5-cts-1 in the build folder
     - 36,382
     - routed; fast-corner spread 0.209 ns, one cell 100.5 um from a spare group
     - +0.778
     - 0.00
     - +0.104
     - not recorded
     - 33 at the notch
     - 0.640
   * - dpd5-cts-7, dpd5-cts-8
     - slew repair after hold repair, spares joining regions; leaf slew aim 0.15 and 0.12 ns
     - 36,382
     - routed; a spare flop in the strip under the capture block latest (spread 0.373 and 0.220 ns)
     - +0.528, +0.594
     - 0.00
     - +0.106
     - not recorded
     - 33 at the notch
     - 0.639
   * - dpd5-flow-3
     - the strip between the upper tables and the capture block blocked (b1181b4)
     - 36,382
     - routed; every project check passed
     - +1.028
     - 0.00
     - +0.101
     - 138 after global route, none over the real capacity
     - 33 at the notch
     - 0.635
   * - dpd5-signoff
     - whole sign-off of dpd5-flow-3
     - 36,373
     - whole sign-off, 29 checks passed, failed ``record`` (no row yet)
     - +1.084
     - 0.00
     - +0.075
     - 138 after global route
     - 0
     - 0.635
   * - dpd5-record
     - the same with ``--record`` (b81c774)
     - 36,373
     - whole sign-off, passed
     - +1.084
     - 0.00
     - +0.075
     - 138 after global route
     - 0
     - 0.635
   * - release-1.3
     - clean checkout of commit 1de5d65, ``make signoff SIGNOFF_ARGS=--release`` and ``make views``: A0, B, C and the grade unchanged from Release 1.2, and dpd5
     - 36,373 (dpd5)
     - whole sign-off of A0, B, C, the grade and dpd5 at the release bars, passed; the grade's clock check failed the insertion limit
     - +1.084 (dpd5)
     - 0.00
     - +0.075 (dpd5)
     - 138 after global route (dpd5)
     - 0
     - 0.635 (dpd5)
   * - d-0
     - C's RTL laid out anew by D's flow in A0's slot (07f5162); 77.50 mW, 79.03 mW with the SRAM state count
     - 29,988
     - routed, power check
     - +0.980
     - 0.00
     - +0.105
     - 3 after global route
     - not run
     - 0.541
   * - d-0-c1
     - d-0 with a tree skew bound of 0.18 ns; 78.88 mW
     - 29,988
     - routed, power check
     - +0.973
     - 0.00
     - +0.109
     - 1 after global route
     - not run
     - 0.546
   * - d-0-c2
     - d-0 with a skew bound of 0.12 ns; 77.81 mW
     - 29,988
     - routed, power check
     - +0.914
     - 0.00
     - +0.105
     - 3 after global route
     - not run
     - 0.541
   * - d-0-c3
     - d-0 with no ``buf_16`` in the tree; 77.28 mW
     - 29,988
     - routed, power check
     - +0.888
     - 0.00
     - +0.104
     - 3 after global route
     - not run
     - 0.540
   * - d-0-p1
     - d-0 with cells downsized on paths with 0.30 ns of slack at the hold stage; 77.53 mW
     - 29,988
     - routed, power check
     - +0.379
     - 0.00
     - +0.127
     - 3 after global route
     - not run
     - 0.539
   * - d-L1
     - capture words written and read once (806a896); 62.82 mW, 67.90 mW with the count
     - 30,472
     - routed, power check
     - +0.945
     - 0.00
     - +0.110
     - 10 after global route
     - not run
     - 0.587
   * - d-L2
     - table reads stopped for bypassed samples (e2fc371); 59.88 mW, 66.37 mW with the count
     - 30,692
     - routed, power check
     - +1.025
     - 0.00
     - +0.109
     - 12 after global route
     - not run
     - 0.583
   * - d-L2-s1
     - d-L2 with leaves aiming at 0.15 ns; 58.53 mW
     - 30,692
     - routed, power check
     - +1.076
     - 0.00
     - +0.123
     - 14 after global route
     - not run
     - 0.582
   * - d-L2-s2
     - d-L2 with no ``buf_16``; 59.45 mW
     - 30,692
     - routed, power check
     - +0.945
     - 0.00
     - +0.111
     - 16 after global route
     - not run
     - 0.581
   * - d-L2-s3
     - both; 58.40 mW
     - 30,692
     - routed, power check
     - +1.008
     - 0.00
     - +0.109
     - 19 after global route
     - not run
     - 0.577
   * - d-L2-s4
     - both, leaves at 0.20 ns; 58.52 mW
     - 30,692
     - routed, power check
     - +1.017
     - 0.00
     - +0.104
     - 15 after global route
     - not run
     - 0.576
   * - d-L3
     - delay line as rings of gated entries (748eff5); 57.92 mW, 64.41 mW with the count
     - 31,058
     - routed, power check
     - +0.821
     - 0.00
     - +0.114
     - 8 after global route
     - not run
     - 0.590
   * - d-L4
     - clock gates on rarely loading registers (66ea6d1); 56.67 mW, 63.15 mW with the count
     - 31,047
     - routed, power check
     - +0.977
     - 0.00
     - +0.104
     - 9 after global route
     - not run
     - 0.586
   * - d-L4b
     - data inputs of gated registers held still, a gate for each queue place (cdf449a); 61.92 mW with the count
     - 31,749
     - routed, power check
     - +0.840
     - 0.00
     - +0.100
     - 11 after global route
     - not run
     - 0.594
   * - d-final-1
     - cdf449a with the trees of s3; 60.67 mW with the count, and the clock check failed: latest register 2.004 ns, spread 0.208 ns
     - 31,749
     - routed, power check and project checks
     - +1.024
     - 0.00
     - +0.109
     - not recorded
     - not run
     - 0.589
   * - d-final-t2
     - the same with ``buf_16`` at the root only; 60.81 mW, latest register 1.837 ns
     - 31,749
     - routed, power and clock checks
     - +0.841
     - 0.00
     - +0.124
     - 9 after global route
     - not run
     - 0.590
   * - d-final-t3
     - the trees of s3 with leaves at 0.12 ns; 61.59 mW, latest register 1.721 ns
     - 31,749
     - routed, power and clock checks
     - +0.577
     - 0.00
     - +0.126
     - 12 after global route
     - not run
     - 0.595
   * - d-final-t1
     - leaves at 0.15 ns with A0's buffers (3802ad2); 60.81 mW, latest register 1.650 ns, spread 0.143 ns
     - 31,749
     - routed, power and clock checks
     - +0.753
     - 0.00
     - +0.106
     - 31 after global route
     - not run
     - 0.591
   * - d-record
     - cdf449a's patch with leaves at 0.15 ns (3802ad2), ``--record``; 60.81 mW with the count
     - 31,741
     - whole sign-off, passed
     - +0.862
     - 0.00
     - +0.084
     - 31 after global route
     - 0
     - 0.591
   * - release-1.4
     - clean checkout of commit fb22e54, ``make signoff SIGNOFF_ARGS=--release`` and ``make views``: A0, B, C, the grade and dpd5 unchanged from Release 1.3, and D
     - 31,741 (D)
     - whole sign-off of A0, B, C, the grade, dpd5 and D at the release bars, passed; the grade's clock check failed the insertion limit
     - +0.862 (D)
     - 0.00
     - +0.084 (D)
     - 31 after global route (D)
     - 0
     - 0.591 (D)
   * - e-fp1
     - dpd_e's planned floorplan, 332 rows, output capture SRAM east; placed +0.448 ns
     - 31,133
     - global route
     - +0.386
     - 0.00
     - +0.100
     - 3 after global route
     - not run
     - 0.551
   * - e-fp2
     - e-fp1 with the capture SRAMs swapped; placed -0.201 ns
     - 31,133
     - global route
     - +0.419
     - 0.00
     - +0.101
     - 0 after global route
     - not run
     - 0.552
   * - e-s310
     - e-fp1 at 310 rows, 2,866,752 um2
     - 31,133
     - global route
     - +0.376
     - 0.00
     - +0.100
     - 0 after global route
     - not run
     - 0.550
   * - e-s290
     - e-fp1 at 290 rows, 2,685,312 um2
     - 31,133
     - global route
     - +0.395
     - 0.00
     - +0.101
     - 1 after global route
     - not run
     - 0.550
   * - e-s270
     - e-fp1 at 270 rows, 2,503,872 um2; pins on the notch's west edge 2.9 um apart
     - 31,133
     - global route
     - +0.416
     - 0.00
     - +0.097
     - 687 after global route
     - not run
     - 0.549
   * - e-1
     - e-fp1 to GDS with D's tree settings; 62.23 mW; clk spread 0.213 ns
     - 31,133
     - routed, sign-off to LVS
     - +0.378
     - 0.00
     - +0.103
     - 3 after global route
     - not run
     - 0.554
   * - e-2
     - e-1 with a tree skew bound of 0.12 ns; 62.11 mW; clk spread 0.151 ns
     - 31,133
     - routed, power check
     - +0.357
     - 0.00
     - +0.102
     - 2 after global route
     - not run
     - 0.553
   * - e-record
     - e-2 (4fb545c), ``--record``; 62.11 mW with the count
     - 31,127
     - whole sign-off, passed
     - +0.356
     - 0.00
     - +0.085
     - 2 after global route
     - 0
     - 0.553
   * - release-1.4.1
     - clean checkout of commit 57cdf57 beside the locks, ``make signoff SIGNOFF_ARGS=--release`` and ``make views``: the shared databases built once, every level unchanged from Release 1.4
     - 31,741 (D)
     - whole sign-off of A0, B, C, the grade, dpd5 and D at the release bars, passed; the grade's clock check failed the insertion limit
     - +0.862 (D)
     - 0.00
     - +0.084 (D)
     - 31 after global route (D)
     - 0
     - 0.591 (D)
   * - release-1.5
     - clean checkout of commit 92a32aa beside the locks, ``make signoff SIGNOFF_ARGS=--release`` and ``make views``: A0, B, C, the grade, dpd5 and D unchanged from Release 1.4.1, and dpd_e
     - 31,127 (dpd_e)
     - whole sign-off of A0, B, C, the grade, dpd5, D and dpd_e at the release bars, passed; the grade's clock check failed the insertion limit
     - +0.356 (dpd_e)
     - 0.00
     - +0.085 (dpd_e)
     - 2 after global route (dpd_e)
     - 0
     - 0.553 (dpd_e)
   * - d-glitch-base
     - released D measured by the glitch trials' method (layout's own extraction): 75.90 mW with 15.09 mW of glitch excess (record *Glitch trials of revision D*)
     - 31,741
     - routing
     - +0.753
     - 0.00
     - +0.106
     - not recorded
     - not run
     - 0.591
   * - d-glitch-a1
     - gain register on the ungated clock with its load as an enable: 71.50 mW estimated, excess 12.34 mW
     - not recorded
     - routing
     - +0.434
     - 0.00
     - +0.113
     - not recorded
     - not run
     - 0.552
   * - d-glitch-a2
     - stage 10 to 12 logic bound tighter in synthesis: 80.77 mW estimated, excess 18.61 mW
     - not recorded
     - routing
     - +0.981
     - 0.00
     - +0.103
     - not recorded
     - not run
     - 0.605
   * - d-glitch-a3
     - A1 and A2 together, envelope bound tighter: 76.11 mW estimated, excess 15.54 mW
     - not recorded
     - routing
     - +0.711
     - 0.00
     - +0.132
     - not recorded
     - not run
     - 0.574
   * - release-1.6
     - clean checkout of commit 33a06e7 beside the locks, ``make signoff SIGNOFF_ARGS=--release`` (stopped by a false A0 identity failure, the rest run by hand in the same folder, record *Release 1.6*) and ``make views``: every level unchanged from Release 1.5, and the timed step
     - 31,127 (dpd_e)
     - whole sign-off of all seven levels at the release bars, passed; the grade's clock check failed the insertion limit and the glitch check D's and dpd_e's goal
     - +0.356 (dpd_e)
     - 0.00
     - +0.085 (dpd_e)
     - 2 after global route (dpd_e)
     - 0
     - 0.553 (dpd_e)
   * - d1-race-1
     - D1's first stepping, entry enables gated from fb_side_rst_n after the reset select, one inverter of eight NORs: enables 2.18 ns, earliest write-side reset 1.30 ns at the slow corner, lead -0.88 ns (race check failed)
     - 31,843
     - routing
     - +0.753
     - 0.00
     - +0.105
     - 0
     - 33 at the notch, as D
     - 0.591
   * - d1-stepping
     - entry enables gated from ``fb_rst_n`` at its port, two inverters of four NORs grouped by place: lead 0.575 ns slow, 0.256 ns fast; 29 spares, XOR below Metal1 empty, equivalent to D1's RTL
     - 31,843
     - routing
     - +0.753
     - 0.00
     - +0.105
     - 0
     - 33 at the notch, as D
     - 0.591
   * - d1-record
     - whole sign-off of D1 at D's limits with ``--record``
     - 31,843
     - sign-off, passed
     - +0.862
     - 0.00
     - +0.115
     - 0
     - 0
     - 0.591
   * - release-1.7
     - clean checkout of commit 118edf2 beside the locks, ``make signoff SIGNOFF_ARGS=--release`` as one command and ``make views``: every earlier level unchanged from Release 1.6, and D1 (record *Release 1.7*)
     - 31,843 (D1)
     - whole sign-off of all eight levels at the release bars, passed; the grade's clock check, the glitch check of D, dpd_e and D1, and one bad case of the timed judge failed
     - +0.862 (D1)
     - 0.00
     - +0.115 (D1)
     - 0 (D1)
     - 0
     - 0.591 (D1)
   * - d1-race-derates
     - the race check sets sign-off's derates itself and also times the nominal lead on D1's record database: 0.575 ns slow and 0.256 ns fast with derates, as d1-stepping's, which the constraints had already derated; 0.684 and 0.296 ns nominal
     - 31,843
     - race check on the routed database
     - +0.862
     - 0.00
     - +0.115
     - 0
     - 0
     - 0.591
   * - release-1.7.1
     - clean checkout of commit 1c1ac70 beside the locks, ``make signoff SIGNOFF_ARGS=--release`` as one command and ``make views``: every level unchanged from Release 1.7, with the judge's committed cases, D1's derated race and D1's timed scan and directed runs (record *Release 1.7.1*)
     - 31,843 (D1)
     - whole sign-off of all eight levels at the release bars, passed; ended on the listed misses only (the grade's clock check, the glitch check of D, dpd_e and D1)
     - +0.862 (D1)
     - 0.00
     - +0.115 (D1)
     - 0 (D1)
     - 0
     - 0.591 (D1)
   * - dpd5_1-stepping-1
     - D1's script on dpd5's released database: seven entry inverters and the two inverters of ``fb_rst_n`` took every free inverter within 250 um, and the eighth lay 254 um away (script stopped)
     - 36,373 (dpd5)
     - stepping, stopped
     - +1.084 (dpd5)
     - 0.00
     - +0.075 (dpd5)
     - 0
     - 
     - 0.635
   * - dpd5_1-stepping
     - an entry enable takes a spare NAND2 with both inputs on it where no inverter lies within reach (entry 2, 49 um): 30 spares, 76 nets rerouted, lead 0.431 ns slow and 0.202 ns fast with derates, XOR below Metal1 empty, equivalent to its RTL
     - 36,320
     - routing
     - +1.028
     - 0.00
     - +0.101
     - 0
     - 33 at the notch, as dpd5
     - 0.635
   * - dpd_e1-stepping
     - D1's script on dpd_e's released database: 25 spares, 62 nets rerouted, lead 0.510 ns slow and 0.236 ns fast with derates, XOR empty, equivalent
     - 31,255
     - routing
     - +0.357
     - 0.00
     - +0.102
     - 0
     - 33 at the notch, as dpd_e
     - 0.553
   * - dpd_135_1-stepping
     - D1's script on the grade's released database: 28 spares, 74 nets rerouted, lead 0.544 ns slow and 0.251 ns fast with derates, XOR empty, equivalent
     - 30,115
     - routing
     - +0.206 at 7.407 ns
     - 0.00
     - +0.104
     - 0
     - 33 at the notch, as the grade
     - 0.545
   * - dpd5_1-record
     - whole sign-off of dpd5_1 at dpd5's limits with ``--record``
     - 36,320
     - sign-off, passed
     - +1.084
     - 0.00
     - +0.104
     - 0
     - 0
     - 0.635
   * - dpd_e1-record
     - whole sign-off of dpd_e1 at dpd_e's limits with ``--record``
     - 31,255
     - sign-off, passed
     - +0.356
     - 0.00
     - +0.111
     - 0
     - 0
     - 0.553
   * - dpd_135_1-record
     - whole sign-off of dpd_135_1 at the grade's limits with ``--record``
     - 30,115
     - sign-off, passed
     - +0.223 at 7.407 ns
     - 0.00
     - +0.099
     - 0
     - 0
     - 0.545
   * - release-1.8
     - clean checkout of commit 537130f beside the locks, ``make signoff SIGNOFF_ARGS=--release`` as one command and ``make views``: the eight levels of Release 1.7.1 and the three FIFO steppings (record *Release 1.8*)
     - 31,255 (dpd_e1)
     - whole sign-off of all eleven levels at the release bars, passed; the grade's and its stepping's clock checks, the four-state netlist runs of dpd_e1 and dpd_135_1 and the glitch checks of D, dpd_e, D1 and dpd_e1 failed, as listed
     - +0.356 (dpd_e1)
     - 0.00
     - +0.111 (dpd_e1)
     - 0 (dpd_e1)
     - 0
     - 0.553 (dpd_e1)
