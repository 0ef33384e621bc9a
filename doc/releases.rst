Releases
========

A release is a commit whose clean checkout, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--release`` and ``make views``. The sign-off
command then compares every level with its record in ``runs/signoff.csv``
at the release bars. The RTL is frozen at commit 49bc1b9, and B's and C's
RTL changes are the patches in ``eco/``, described in *Revision B* and
*Revision C*. The releases are listed newest first, and each one has a
record of the same title in ``runs/``.

Release 1.8
-----------

Release 1.8 is commit 537130f. It hands over the eight levels of Release
1.7.1 and adds the FIFO steppings ``dpd5_1``, ``dpd_e1`` and ``dpd_135_1``,
which make D1's change on ``dpd5``, ``dpd_e`` and the grade and replace
them, with ``fb_reset_edge`` extended to 42 buffers. A clean checkout of it
beside the locks, with empty build and home folders, ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make views`` in one script on 15 cores
(record *Release 1.8*).

* ``make signoff`` ran as one command in 2 hours 0 minutes 40 seconds,
  with at most 37,261 MiB of memory in use (77.1% of 48,327 MiB), in its
  first step. It ended on the listed misses only (``g135-clocks``,
  ``dpd_135_1-clocks``, ``four-state-netlists``, and the glitch goal of D,
  ``dpd_e``, D1 and ``dpd_e1``). D1's checks also reported
  ``four-state-netlists`` for the steppings' netlists, which commit
  990d9b3 takes out of D1's step.
* All eleven levels gave **SIGNOFF PASS** at the release bars with the lock
  check, each equal to its record. Every base matched its release digests
  before its stepping ran.
* The timed step ran 110 of 110 bench runs, 22 of 22 scan shift runs and
  176 of 176 directed synchronizer runs, the feedback reset sweep of D1
  and of the three steppings at both corners, and the SRAM pin-hold runs.
  The judge's 27 committed verdicts held, and every bad case failed.
* ``make views`` took 35 minutes 4 seconds. All 198 digests given below
  were reproduced, and no view check failed.

Release 1.7.1
-------------

Release 1.7.1 is commit 1c1ac70. It hands over the eight levels of Release
1.7 unchanged and adds the timed judge's committed cases, D1's reset race
with sign-off's derates and D1's timed scan and directed synchronizer runs.
A clean checkout of it beside the locks, with empty build and home
folders, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make
views`` in one script on 15 cores (record *Release 1.7.1*).

* ``make signoff`` ran as one command in 2 hours 14 minutes 35 seconds,
  with at most 37,162 MiB of memory in use (76.9% of the machine's 48,327
  MiB), in its first step. It ended on the listed misses only
  (``g135-clocks``, ``d-glitch-power``, ``e-glitch-power`` and
  ``d1-glitch-power``).
* All eight levels gave **SIGNOFF PASS** at the release bars with the lock
  check, each equal to its record. D1's race passed with derated leads of
  0.575 ns slow and 0.256 ns fast (0.684 and 0.296 ns nominal).
* The timed step ran 80 of 80 bench runs, 16 of 16 scan shift runs and 128
  of 128 directed synchronizer runs, D1's among them, D1's reset sweep at
  both corners and the SRAM pin-hold runs. The judge's 27 committed
  verdicts held, and every bad case failed. The glitch figures equal
  Release 1.7's.
* ``make views`` took 40 minutes 30 seconds. All 144 digests of Release 1.7
  were reproduced, and none of the 464 view checks failed.

Release 1.7
-----------

Release 1.7 is commit 118edf2. It hands over A0, B, C, the 135 MHz grade,
``dpd5``, D and ``dpd_e`` of Release 1.6 unchanged, and adds revision D1,
the metal-only stepping of D that the chip takes in D's place (record
*Revision D1*). Every level's sign-off ran the repaired testbench. A clean
checkout of it beside the locks, with empty build and home folders, ran
``make signoff SIGNOFF_ARGS=--release`` and then ``make views`` in one
script on 15 cores (record *Release 1.7*).

* ``make signoff`` ran as one command in 2 hours 5 minutes 23 seconds, with
  at most 37.2 GB of memory in use. It ended with an error on the listed
  misses (the grade's insertion and the glitch goal of D, ``dpd_e`` and D1)
  and on one check that is not listed, a bad case of the timed judge that
  found no row under the repaired bench. Commit 1de2e0b fixes that case,
  and the fixed target passed on the release's own runs. The release was
  not run again as a whole.
* All eight levels gave **SIGNOFF PASS** at the release bars with the lock
  check, each equal to its record. Every other project check passed, among
  them D1's XOR, equivalence, race, spare, scan, lockstep and
  ``fb_reset_edge`` runs.
* In the timed step, 80 of 80 timed bench runs, D1's reset sweep at both
  corners, the timed scan and directed runs and the SRAM pin-hold runs
  passed. The glitch figures of the seven earlier levels equal Release
  1.6's.
* ``make views`` took 35 minutes 25 seconds. All 126 digests of Release 1.6
  were reproduced, and D1's 18 equal the views table below.

Release 1.6
-----------

Release 1.6 is commit 33a06e7. It hands over A0, B, C, the 135 MHz grade,
``dpd5``, D and ``dpd_e`` of Release 1.5 unchanged, and adds the timed
gate-level runs of every level, the glitch power of every level and the
SRAM pin-hold assertions (record *Timed gate-level simulation and glitch
power*). A clean checkout of it beside the locks, with empty build and home
folders, ran ``make signoff SIGNOFF_ARGS=--release`` and ``make views`` on
15 cores (record *Release 1.6*).

* ``make signoff`` did not run as one command. After 35 minutes 42 seconds
  it stopped in its second step on a false A0 identity failure, a race of
  B's and C's lanes on one digest file (fixed by commit 82870cc, and commit
  0482c8d runs every later step after a failure). C's, the grade's and
  ``dpd_e``'s runs and the timed step were then run by hand in the same
  folder.
* All seven levels gave **SIGNOFF PASS** at the release bars with the lock
  check, and all 112 recorded figures equal their records. Every project
  check passed except the grade's listed insertion miss and the glitch
  check of D and ``dpd_e``, the listed misses of *Open items and known
  weaknesses*.
* The timed step took 63 minutes 5 seconds and at most 6.8 GB. All 70
  timed bench runs, 14 timed scan-shift runs and 112 directed synchronizer
  runs passed, the glitch figures equal the record's, and the SRAM pin-hold
  assertions passed on D and ``dpd_e`` and caught mutant 104.
* ``make views`` took 54 minutes 41 seconds beside those steps. All 126
  digests equal Release 1.5's.

Release 1.5
-----------

Release 1.5 is commit 92a32aa. It hands over A0, B, C, the 135 MHz grade,
``dpd5`` and D of Release 1.4.1 unchanged, and adds the derivative
``dpd_e``. A clean checkout of it beside the locks, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release`` in 70 minutes 17
seconds on 15 cores and then ``make views`` in 37 minutes 33 seconds
(record *Release 1.5*). Every figure of the ``dpd_e`` column comes from that
run, and each equals the figure of its sign-off record e-record.

* All seven levels gave **SIGNOFF PASS** at the release bars with the lock
  check, and all 112 recorded figures equal their records. Make ended only
  on the grade's listed insertion miss, and every project check passed.
* ``dpd_e`` is D's design with each capture buffer in one 1024x64 SRAM, in
  an L outline of 3,066,336 um2 (goal at most 3,073,000 um2, A0's 3,841,288
  um2 less 20%), at 62.11 mW on the workload run (goal 62.9 mW), with setup
  +0.356 ns (func) and +6.283 ns (shift) and hold +0.085 ns. Its routed
  netlist is proved equal to its RTL. The locked bench with C's define (94
  of 94 runs), the lockstep against C's RTL (48 of 48, three planted
  differences caught), floorplan, spares, clock trees, feed points and scan
  shift passed (record *Derivative dpd_e*).
* The views of A0, B, C, the grade, ``dpd5`` and D equal Release 1.4.1's,
  all 108 digests, and ``dpd_e``'s 18 views passed their checks.
* Before it, a run with six whole sign-off runs side by side took over
  43 GB and the kernel stopped D's for want of memory. Commit 9f8b95f runs
  ``dpd_e`` after them, beside the grade.

Release 1.4.1
-------------

Release 1.4.1 is commit 57cdf57. It hands over the six levels of Release
1.4 unchanged and fixes how ``make signoff`` builds them. Release 1.4's
``make signoff`` could stop on a race, because its levels' makes ran side
by side and each built A0's synthesis and layout where they were missing,
into the same files, and B's, C's, ``dpd5``'s and D's makes checked A0's
identity in the same two work files at once. The run recorded as Release
1.4 passed by the order in which its jobs happened to run. Commit 57cdf57
builds every database that more than one level reads in one make first,
and each level checks A0 in a folder of its own.

A clean checkout of it beside the locks with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release`` in 100 minutes 36 seconds on shared
cores. Each of A0's stages ran once, all six levels gave **SIGNOFF PASS**
with every figure of Release 1.4, and make ended only on the grade's listed
insertion miss. ``make views`` then reproduced all 108 view digests of
Release 1.4 (record *Release 1.4.1*).

Release 1.4
-----------

Release 1.4 is commit fb22e54. A clean checkout of it with an empty build
folder ran ``make signoff SIGNOFF_ARGS=--release`` (65 minutes 43 seconds
on 15 cores) and ``make views`` (37 minutes), and every figure of the D
column comes from that run (record *Release 1.4*). It hands over A0, B, C,
the grade and ``dpd5`` of Release 1.3 unchanged, and adds revision D.

* D is C's function at 60.81 mW on the workload run, against a goal of
  62.9 mW and C's 78.6 mW (80.15 mW by the SRAM state count). It is built
  from the frozen RTL with B's and C's patches and its own patch in
  ``revision_d/``, and laid out anew on all layers in A0's outline with
  A0's pins and feed points. ``signoff run signoff/dpd_d.toml --release``
  gave **SIGNOFF PASS** (30 checks, ``frozen`` against A0's routed DEF and
  the record included). Its routed netlist is proved equal to its RTL. The
  bench with C's define (94 of 94 runs), the lockstep against C's RTL at
  every port in every cycle (42 of 42) with both planted differences
  caught, floorplan, spares, clock trees, feed points and scan shift
  passed (record *Revision D*).
* A0, B, C, ``dpd_135`` and ``dpd5`` passed at the release bars again. A0's
  and B's routed databases equal their release digests, and the views of
  all five equal Release 1.3's, file for file.

Release 1.3
-----------

Release 1.3 is commit 1de5d65. A clean checkout of it with an empty build
folder ran ``make signoff SIGNOFF_ARGS=--release`` and ``make views`` (86
minutes on 15 cores), and every figure of the ``dpd5`` column comes from
that run (record *Release 1.3*). It hands over A0, B, C and the grade of
Release 1.2 unchanged, and adds the derivative ``dpd5``.

* ``dpd5`` is C's function at five memory terms (top module and cell
  ``dpd5``, the ports of ``dpd``), built from the frozen RTL with B's and
  C's patches and its own patch in ``derivative/``, and laid out anew on
  all layers in an L of 3,317.76 x 1,319.22 um at 51.9% start utilization
  of its own cells and nine SRAMs. ``signoff run signoff/dpd5.toml
  --release`` gave **SIGNOFF PASS** (30 checks, the record included). Its
  routed netlist is proved equal to its RTL, and its RTL at four terms to
  C's. Floorplan, spares, clock trees, feed points, scan shift, the bench
  at five terms, the bypass run that must fail on C's RTL at five terms and
  the ``rsp_valid`` reset mutant check passed (record *Derivative dpd5*).
* A0, B, C and ``dpd_135`` passed at the release bars again. A0's and B's
  routed databases equal their release digests, and the views of all four
  equal Release 1.2's, file for file.

Release 1.2
-----------

Release 1.2 is commit 5c74b9d. A clean checkout of it with an empty build
folder ran ``make signoff SIGNOFF_ARGS=--release`` and ``make views`` (38
minutes on 15 cores), and every figure of C comes from that run (record
*Release 1.2*). It hands over A0, B and the grade of Release 1.1
unchanged, and adds C.

* C is stepped from the released B (B identity check) by a script on B's
  routed database. ``signoff run signoff/dpd_c.toml --release`` gave
  **SIGNOFF PASS** (31 checks, ``frozen`` against A0's routed DEF and the
  record included). Its routed netlist is proved equal to A0's RTL with
  B's and C's patches, its XOR against A0 below Metal1 is empty, every scan
  chain shifts, and the spare check reports the 17 cells it took and what
  each group keeps. The bench with C's define fails on B's RTL.
* A0, B and ``dpd_135`` passed at the release bars again, and their routed
  databases and views are byte for byte those of Release 1.1.
* The bench gives two clock edges before its first reset, so that every
  run passes from random initial values as well (record *Revision C on B's
  routed database*).

Release 1.1
-----------

Release 1.1 is commit 72a8475. A clean checkout of it with an empty build
folder ran ``make signoff SIGNOFF_ARGS=--release`` and ``make views`` (33
minutes on 15 cores, record *Release 1.1*). Release 1.0 (commit 484fe58)
handed over A0 and B, and Release 1.1 hands over the same A0 and B,
unchanged, and adds the grade.

* A0 was rebuilt from the RTL to GDS and equals the released A0 (A0
  identity check). ``signoff run signoff/dpd.toml --release`` gave
  **SIGNOFF PASS** (30 checks). Floorplan, spares, clock trees, feed
  points, scan shift, the simulator suite and the known-mutant check
  passed.
* B is stepped from the released A0. ``signoff run signoff/dpd_b.toml
  --release`` gave **SIGNOFF PASS** (31 checks, ``frozen`` included), with
  equivalence to the patched RTL, an empty XOR below Metal1, scan shift and
  the spare check.
* ``dpd_135``, the 135 MHz grade, is B's RTL synthesized at 7.407 ns and
  laid out in A0's outline with A0's pins and feed points. ``signoff run
  signoff/dpd_135.toml --release`` gave **SIGNOFF PASS** (31 checks, the
  record and ``frozen`` against A0's routed DEF included). Its routed
  netlist is proved equal to B's patched RTL, and floorplan, spares, feed
  points, scan shift and the simulator suite at 7.407 ns passed. The clock
  check fails one item, the insertion limit (*Open items and known
  weaknesses*, section 135 MHz grade).

Test and release runs
---------------------

The test command is ``make ci``, which runs what CI runs (``.ci/run`` calls
it). It runs the sign-off command's lock, design, bench, mutants and
coverage checks, the simulator suite, the known-mutant check, synthesis
and the ``mag[0]`` netlist check, the flow through placement, equivalence
of the placed netlist with the RTL, the early sign-off run on the placed
DEF, and the floorplan, spare-cell and scan-shift checks. It then runs B's
early sign-off run on its stepping of the rebuilt A0, which must match A0's
release identity, C's early sign-off run on its stepping of the rebuilt B,
which must match B's release identity, the 135 MHz grade's synthesis,
placement and early sign-off run, and ``dpd5``'s synthesis, placement,
placed floorplan check and early sign-off run. The same four steps follow
for D and for ``dpd_e``, then D1's early sign-off run on D's placement and
the run ``fb_reset_edge``, which must fail on D's RTL and pass on D1's.
Since commit 1cf1b4c it also runs the timed judge's committed cases and
their bad case (``make timed-judge-cases``, ``make timed-judge-cases-bad``),
and since commit 60ac808 the early runs of ``dpd5_1``, ``dpd_e1`` and
``dpd_135_1`` on their bases' placements and ``fb_reset_edge`` on
``dpd_e1``'s RTL, which must pass. ``dpd_e``'s four steps, D1's run and
``dpd_e1``'s two steps read no file of another level and run as a second
lane beside the rest. It ends with a line ``N passed, N
failed``.

.. list-table::
   :header-rows: 1

   * - commit
     - CI run
     - result
   * - 54bfb59
     - clean clone, empty home folder, no other run on the machine
     - 27 steps, 27 passed, 12 minutes 19 seconds
   * - e9e9646
     - beside the views run of Release 1.5
     - 27 passed, 13 minutes 28 seconds
   * - 0482c8d
     - with the SRAM pin-hold runs of ``dpd_e`` added to its lane
     - the same 27 passed in 16 minutes 43 seconds, and the two new steps
       failed, because the lockstep reads C's tree, which that lane does
       not build, so they were taken out of CI again and run only in
       ``make signoff``
   * - 8140b71
     - clean clone with D1's three steps added, beside D1's sign-off run
     - 29 of 30 steps in 12 minutes 34 seconds. D1's early run failed for
       want of a feed point file that only D1's layout holds, and after
       6b24ba3 it passed alone on the same clone
   * - e167454
     - clean clone, empty home folder, after Release 1.7.1's run, with the
       judge's two new steps
     - 32 passed, 0 failed, 14 minutes 14 seconds
   * - 4e3aa53
     - clean clone, empty home folder, with the steppings' four steps, the
       machine otherwise idle
     - 36 passed, 0 failed, 8 minutes 7 seconds
   * - 537130f
     - clean clone, empty home folder, with the timed shell's change and
       the steppings' records, the machine otherwise idle
     - 36 passed, 0 failed, 9 minutes 57 seconds
   * - 4d8de83
     - clean clone, empty home folder, after Release 1.8's run
     - 36 passed, 0 failed, 10 minutes 34 seconds

``make signoff`` first builds, in one make, what more than one level reads:
A0's synthesis, layout and GDS, B's tree and layout, and C's tree. It then
runs these side by side:

* A0's whole sign-off with the project's own layout checks, scan shift,
  simulator suite and known-mutant check.
* B's stepping, whole sign-off, equivalence with the patched RTL, XOR below
  Metal1, scan shift and spare check, and the same for C on B, with the
  bench of C run on B's RTL, where it must fail.
* ``dpd5``'s whole sign-off with its layout checks, scan shift,
  equivalence, four-term proof against C, bench at five terms, bypass run
  on C's RTL and mutant check (``make signoff-dpd5``).
* D's whole sign-off with its layout checks, scan shift, equivalence,
  simulator suite, lockstep against C's RTL and its planted differences
  (``make signoff-d``).

Then, on A0's cores, the 135 MHz grade's whole sign-off and its own checks
run (``make signoff-135``), beside ``dpd_e``'s whole sign-off with the same
checks as D's and its lockstep (``make signoff-e``), and D1's stepping of
D's layout, its whole sign-off, XOR below Metal1 against D, equivalence,
layout checks, reset race, spare check with its bad case, scan shift,
simulator suite, the run ``fb_reset_edge`` on every level and on D's and
D1's netlists, and its lockstep against C (``make signoff-d1``).

Then the three FIFO steppings run side by side on five cores each (``make
signoff-dpd5_1``, ``signoff-dpd_e1``, ``signoff-dpd_135_1``): the stepping
of the base's released database, its whole sign-off and D1's checks, that
is the XOR below Metal1 against the base, equivalence, layout checks, reset
race and its bad cases, spare check and its bad case, scan shift, simulator
suite, and ``fb_reset_edge`` on its RTL and routed netlist.

Last, on the whole machine, the timed runs of every level follow (``make
signoff-timed``). They cover the delays and clock arrivals of each routed
database, the ten timed runs of the bench on each level, the judge's
committed cases, the timed scan shift and the directed synchronizer runs,
the feedback reset sweep of D1, the glitch runs with the goal check of D,
``dpd_e`` and D1, the SRAM pin-hold runs, and the bad-input run of each of
these checks (record *Timed gate-level simulation
and glitch power*). ``make signoff`` ends with an error while the grade's
clock check fails its insertion limit and the glitch check fails D's,
``dpd_e``'s and D1's goal, the listed misses of *Open items and known
weaknesses*, to which the steppings add ``dpd_135_1-clocks``,
``four-state-netlists`` and ``dpd_e1``'s glitch goal. Every other step
passes (*Release 1.8*).

``SIGNOFF_ARGS=--record`` writes the figures to ``runs/signoff.csv``, and
``SIGNOFF_ARGS=--release`` compares with them. Other targets:

* ``make views`` builds the hand-off views of A0, B, C, the grade,
  ``dpd5``, D, ``dpd_e``, D1 and the three steppings and checks them.
* ``make bench-rerun`` runs every level's sign-off list on its RTL and
  routed netlist in both simulators.
* ``make eco-c-sim`` runs the bench with C's define and all of C's runs in
  both simulators.
* ``make sim-mutant`` runs the bench against a known mutant of the feedback
  FIFO and fails if the bench misses it.

Checks of the targets
---------------------

The front page's table of targets gives each level's figure. Its sign-off
figures are the levels' records in ``runs/signoff.csv``, A0's and B's
written at commit 484fe58 (*Sign-off of revision A0*, section Layout of
Release 1.0, and *Revision B on A0's routed layout*, section Release 1.0),
and those of C, the grade, ``dpd5``, D, ``dpd_e`` and D1 in the runs
eco-c-record, g135-record, dpd5-record, d-record, e-record and d1-record
(*Runs*). Release 1.7 at commit 118edf2 reproduced every one of them. The
project's own checks of each level are in its run record (*Sign-off of
revision A0*, *Revision B on A0's routed layout*, *Revision C on B's routed
database*, *135 MHz grade*, *Derivative dpd5*, *Revision D*, *Derivative
dpd_e*, *Revision D1*). The steppings ``dpd5_1``, ``dpd_e1`` and
``dpd_135_1`` were recorded later, in the runs dpd5_1-record, dpd_e1-record
and dpd_135_1-record, and Release 1.8 reproduced them. Their checks
are the targets of ``make <level>-checks`` (*FIFO steppings of dpd5, dpd_e
and the grade*).

.. list-table::
   :header-rows: 1

   * - target
     - checked by
     - record
   * - setup, hold, die bounding box, cells, routing layers, coverage,
       mutants, throughput, latency and table reload
     - sign-off's slack, goals, frozen, size, routing, coverage and
       mutants checks, and the bench's workload run; placed cells from
       placement
     - sign-off record of the level
   * - setup and hold uncertainty, input and output delays
     - sign-off's SDC check
     - sign-off record of the level
   * - starting utilization
     - ``make check-floorplan-final``, ``make g135-floorplan-check``,
       ``make dpd5-floorplan-check``, ``make dpd-d-floorplan-check``,
       ``make dpd-e-floorplan-check``
     - run record of the level
   * - static IR drop per rail
     - sign-off's IR check
     - sign-off record of the level
   * - spare cells
     - the spare checks
     - run record of the level
   * - clock insertion and spread, SRAM clock offset
     - ``make check-clocks``, ``make g135-clocks``, ``make dpd5-clocks``,
       ``make dpd-d-clocks``, ``make dpd-e-clocks``, ``make
       dpd-d1-clocks``
     - run record of the level
   * - DRC, LVS, antennas
     - sign-off's DRC, LVS and antenna checks
     - sign-off record of the level
   * - power, workload run
     - sign-off's power check
     - sign-off record of the level
   * - power with glitches
     - ``make glitch-check``
     - *Timed gate-level simulation and glitch power*, and for D1
       *Release 1.7*
   * - timed runs
     - ``make timed-sim``, ``make timed-sweep-dpd_d1``
     - *Timed gate-level simulation and glitch power*, and for D1
       *Release 1.7*
   * - timed scan shift, directed synchronizer runs
     - ``make timed-scan``, ``make timed-directed``
     - *Timed gate-level simulation and glitch power*
   * - reset to output, static timing at slow
     - ``make timed-sdf``
     - *Timed gate-level simulation and glitch power*, and for D1
       *Release 1.7*
   * - metal-only stepping
     - sign-off's frozen check, ``make eco-b-xor``, ``make eco-c-xor``,
       ``make dpd-d1-xor``
     - *Revision B on A0's routed layout*, *Revision C on B's routed
       database*, *Revision D1*
   * - feedback buffer at a feedback reset
     - ``make fb-reset-errata``, ``make fb-reset-netlists``
     - *Revision D1*

Notes on the table's figures:

* The grade's setup is at 7.407 ns, and its timed runs run at 7.407 ns. Its
  input delays are those of A0 in ns.
* A0, ``dpd5`` and ``dpd_e`` are fed at the 200 um TopMetal2 crossings. The
  grade and D use A0's feed points, and D1 uses D's.
* The grade and D keep A0's outline and pins, and D1 keeps D's. ``dpd5``
  (limit 4,400,000 um2) and ``dpd_e`` (limit 3,073,000 um2) have outlines
  of their own.
* Starting utilization is that of the L-shaped core, A0's for the grade and
  D and each derivative's own for ``dpd5`` and ``dpd_e``.
* The spare figure is the share of cell area and the farthest cell's
  distance from a group. B's and C's cells are synthesized from their own
  RTL, and D1's from D1's.
* The power of D, ``dpd_e`` and D1 on the workload run includes the SRAM
  state count against the goal of 62.9 mW. The glitch figures give the
  excess over sign-off's figure in parentheses.
* D1's timed runs are judged without the FIFO read rule, and its reset
  sweep covers one ``fb_clk`` period in 160 steps at each corner.

Hand-off views
--------------

``make views`` builds each revision's views from its own routed database in
``build/views/a0``, ``build/views/b``, ``build/views/c``,
``build/views/dpd_135``, ``build/views/dpd5``, ``build/views/dpd_d``,
``build/views/dpd_e`` and ``build/views/dpd_d1``, with a ``SHA256SUMS``
file in each. *DPD integration notes* say how to use them. The tables give
the first 16 hex digits of each file's SHA-256. The release records up to
*Release 1.7* call these tables the README's views tables.

A0's, B's, C's and the grade's digests are those of Release 1.2, unchanged
in Releases 1.3 to 1.5 (the full digests of every level are in the record
*Release 1.5*). A0's and B's equal Release 1.0's, and the grade's Release
1.1's.

=================================  ====================  ====================  ====================  ====================
file                               A0                    B                     C                     dpd_135
=================================  ====================  ====================  ====================  ====================
``dpd.gds``                        ``25829787d3af8073``  ``a37338d99527d9b3``  ``38be1ef62f7b2210``  ``1b1ddd9a1e5d2de9``
``dpd.v``                          ``678f23eea1191d27``  ``2fcd506b7bb240ca``  ``73846d60c7daba34``  ``ee5932d1119b5efe``
``dpd.lef``                        ``0e778ff373ea6830``  ``0e778ff373ea6830``  ``0e778ff373ea6830``  ``8a954bf786459a0b``
``dpd_slow_1p08V_125C.spef``       ``46066642ebb81ebd``  ``6996eb177d1b4e1d``  ``3a8323c922c7b3e1``  ``ab9c8c809465e5ea``
``dpd_typ_1p20V_25C.spef``         ``3ca4147b674e4e6c``  ``2df970e4631716b9``  ``81cdfe77b46e008a``  ``7a0cf66f44d22e18``
``dpd_fast_1p32V_m40C.spef``       ``a623d2e71a38c326``  ``0993e548bbe70d52``  ``1a6f8900cb3a747a``  ``e40f6eca9ab4d582``
``dpd_func_slow_1p08V_125C.sdc``   ``4f7c408295d6522d``  ``65d085611120fec4``  ``f70e4d20a3a72629``  ``30d12a842114524b``
``dpd_func_slow_1p08V_125C.lib``   ``91e0df7d68b4f68d``  ``26d0beb3fd1a515e``  ``5552cb5b76090c9b``  ``a56934ff5c721c90``
``dpd_func_typ_1p20V_25C.sdc``     ``a4f141902890d3e2``  ``00f13c481e41ef78``  ``199568a91bd0a057``  ``a3b69299933fc962``
``dpd_func_typ_1p20V_25C.lib``     ``f43b933fb5fcbe2b``  ``e3dd15c085dc03e8``  ``5218cb91197d34b7``  ``7ad614b01e957e51``
``dpd_func_fast_1p32V_m40C.sdc``   ``2159e37c8f95f8a1``  ``d57992b0016f50b7``  ``b70eb8ff2366afd2``  ``618f645cac27d31c``
``dpd_func_fast_1p32V_m40C.lib``   ``78301ff36214c6d2``  ``d82f931f03152c52``  ``509e9795a7edf623``  ``95b87582a7b82d33``
``dpd_shift_slow_1p08V_125C.sdc``  ``8e2f77643b3f066c``  ``06eb92cd304281b4``  ``7ba24aa4bb74ca6f``  ``f68a4d2beba1946b``
``dpd_shift_slow_1p08V_125C.lib``  ``c05aebb7498e8e4a``  ``0f6a5757a2c65abc``  ``5ff985d43ab9e3ad``  ``61e55665d3af258e``
``dpd_shift_typ_1p20V_25C.sdc``    ``b641a4e76d05370f``  ``0267dee59cf43b74``  ``45a74194913860a6``  ``3846b1cc4b5f58c6``
``dpd_shift_typ_1p20V_25C.lib``    ``d8e99da40a494923``  ``b1b2aea0bcf5833e``  ``1be4ffccb6b62c96``  ``5ad5bea850489a1a``
``dpd_shift_fast_1p32V_m40C.sdc``  ``efaa4543386b71d3``  ``0b59cb016c652539``  ``c8cba597d08523a4``  ``bb4104e7c61c7d35``
``dpd_shift_fast_1p32V_m40C.lib``  ``9256bd4facfc7d05``  ``84b125838fe5201b``  ``21e1738666ab9863``  ``66c3ee3e53057a78``
=================================  ====================  ====================  ====================  ====================

D's views are in ``build/views/dpd_d``, ``dpd_e``'s in
``build/views/dpd_e`` and D1's in ``build/views/dpd_d1``, all named as
A0's. D's digests are those of Release 1.4, unchanged in Releases 1.4.1 to
1.6, ``dpd_e``'s those of Release 1.5, unchanged in Release 1.6, and D1's
come from ``make views-dpd_d1`` on the stepping of commit fe486ae.

=================================  ====================  ====================  ====================
file                               D                     dpd_e                 D1
=================================  ====================  ====================  ====================
``dpd.gds``                        ``8e00cbfb53c65362``  ``8c9d6d67150d6c50``  ``9b566a775a10b589``
``dpd.v``                          ``623ef6b4099fc0bd``  ``6198633a49bce393``  ``dc5ad44f4cdccd93``
``dpd.lef``                        ``dbb9ebe58ec4fc7f``  ``fb17c42cb8f62622``  ``fff0f32b4c7adf6a``
``dpd_slow_1p08V_125C.spef``       ``700c8809c70d64f5``  ``b5807f33c13f7164``  ``a58002d0665479c8``
``dpd_typ_1p20V_25C.spef``         ``2a8f76048a23b51a``  ``c3220bab60b7c91f``  ``4236d2d1afc24e2e``
``dpd_fast_1p32V_m40C.spef``       ``9b68567e1fa9d69e``  ``00bd9fb228e381f9``  ``6f39e892e03a7550``
``dpd_func_slow_1p08V_125C.sdc``   ``e10629ab10478d69``  ``a1df115751ecff18``  ``f470bf23f744b9bb``
``dpd_func_slow_1p08V_125C.lib``   ``0a4a9d3a290a0052``  ``924f1cfc3d389d29``  ``44b4372c5422b410``
``dpd_func_typ_1p20V_25C.sdc``     ``4bb610c4cb148bf4``  ``8aa42834e185ea9f``  ``9126e2251e379d1c``
``dpd_func_typ_1p20V_25C.lib``     ``b0615fd2e39aadd1``  ``0fd9bf129b3590f1``  ``2d5b94363c029ab8``
``dpd_func_fast_1p32V_m40C.sdc``   ``e68167245b165e49``  ``fdc8cbdcb28e86fc``  ``f69f7fd4d39a148f``
``dpd_func_fast_1p32V_m40C.lib``   ``a20ec5727947b11b``  ``6150518a844c4abc``  ``26fe4b45a5ec92d1``
``dpd_shift_slow_1p08V_125C.sdc``  ``5e4d5d30103a88c4``  ``9a6916e92ba02810``  ``12afc3ac029b4221``
``dpd_shift_slow_1p08V_125C.lib``  ``b5d30fe6167aa1f5``  ``703ecd016f43e806``  ``860ca1170fe4945f``
``dpd_shift_typ_1p20V_25C.sdc``    ``86fd7e2b21e7aecb``  ``8f74e963f38d7ed7``  ``73c9aedb86b171f6``
``dpd_shift_typ_1p20V_25C.lib``    ``4841f509b5c46b03``  ``922f51729bf3a9e1``  ``e423cacd30aedd58``
``dpd_shift_fast_1p32V_m40C.sdc``  ``8d76a5443b4d126d``  ``cac4230385efcd0b``  ``efca64312c638057``
``dpd_shift_fast_1p32V_m40C.lib``  ``a1e1a61ca696289c``  ``19cebb810d7f2bee``  ``d96a0aadb79a0a5c``
=================================  ====================  ====================  ====================

``dpd5``'s views are in ``build/views/dpd5``, named after its cell. Its
digests are those of Release 1.3, unchanged in Releases 1.4 to 1.5.

==================================  ====================
file                                dpd5
==================================  ====================
``dpd5.gds``                        ``5f32d6e2617a1ec7``
``dpd5.v``                          ``b4fcf5978b9ca304``
``dpd5.lef``                        ``c150cc040e374f1c``
``dpd5_slow_1p08V_125C.spef``       ``7f7c064a6c6c310c``
``dpd5_typ_1p20V_25C.spef``         ``4397f26cdbbad2fc``
``dpd5_fast_1p32V_m40C.spef``       ``9ae0bf79360767fc``
``dpd5_func_slow_1p08V_125C.sdc``   ``7f08e40a1b3da8b7``
``dpd5_func_slow_1p08V_125C.lib``   ``90033bf2ba8a6024``
``dpd5_func_typ_1p20V_25C.sdc``     ``698497fe47691907``
``dpd5_func_typ_1p20V_25C.lib``     ``a44faf24806f433c``
``dpd5_func_fast_1p32V_m40C.sdc``   ``f68a269d2e5ff8e8``
``dpd5_func_fast_1p32V_m40C.lib``   ``aa7e6ee9e4f8ea0e``
``dpd5_shift_slow_1p08V_125C.sdc``  ``ec54afeb45e06446``
``dpd5_shift_slow_1p08V_125C.lib``  ``fa93134cb562883d``
``dpd5_shift_typ_1p20V_25C.sdc``    ``bd1cc629d5605b66``
``dpd5_shift_typ_1p20V_25C.lib``    ``413b440858fc1726``
``dpd5_shift_fast_1p32V_m40C.sdc``  ``bce3ca0934b440e5``
``dpd5_shift_fast_1p32V_m40C.lib``  ``0c3fa8aca6b6be8f``
==================================  ====================

The steppings' views are in ``build/views/dpd5_1``, ``build/views/dpd_e1``
and ``build/views/dpd_135_1``, named after the base's cell (``dpd5_1``'s
files are ``dpd5.*``, given here as ``dpd.*``). Their digests come from
``make views-<level>`` on the steppings of commit 60ac808, and no release
has reproduced them yet.

=================================  ====================  ====================  ====================
file                               ``dpd5_1``            ``dpd_e1``            ``dpd_135_1``
=================================  ====================  ====================  ====================
``dpd.gds``                        ``e710aebe92b5bb13``  ``d7fbcf0360731b8b``  ``7b9cfd55b682ae25``
``dpd.v``                          ``f1ddde380a41faf5``  ``59741a6442028a06``  ``4a69078e88eb0c74``
``dpd.lef``                        ``df760a05af786b39``  ``da922d6c27ff9c8d``  ``c51e56da6df0dfd9``
``dpd_slow_1p08V_125C.spef``       ``7c7566e983dc1604``  ``d5d8a2b1afd2796d``  ``8f923b54f3ce06b0``
``dpd_typ_1p20V_25C.spef``         ``b78e2eacf27b2695``  ``10b084537b6ef51a``  ``47dbd8c80489d362``
``dpd_fast_1p32V_m40C.spef``       ``f7feb304c9fc5f35``  ``4988ee7eba0f5a33``  ``98e46d4b07e26a2d``
``dpd_func_slow_1p08V_125C.sdc``   ``d89c5d947eb22b5f``  ``c4b9efcae2738730``  ``b9318ea889b4e669``
``dpd_func_slow_1p08V_125C.lib``   ``6967c4eab058446b``  ``3957ea8fa057dcf2``  ``4916b20c67f59791``
``dpd_func_typ_1p20V_25C.sdc``     ``3e25f79a03c8923b``  ``825b034b7899b61a``  ``91f620a37da4c0cc``
``dpd_func_typ_1p20V_25C.lib``     ``2302e204d67a94af``  ``c606b8aa69e48f45``  ``e6c19d01d7c3722e``
``dpd_func_fast_1p32V_m40C.sdc``   ``819cf11c126509f4``  ``5609d8f3a9ceb1d5``  ``44960e452ecdcc85``
``dpd_func_fast_1p32V_m40C.lib``   ``7d8eddb1ad92b612``  ``60b9227adba0db5c``  ``e5c743c8d075f086``
``dpd_shift_slow_1p08V_125C.sdc``  ``21bb2843744eed97``  ``01c3b0e56da2bc0a``  ``dc87186e1405e5f0``
``dpd_shift_slow_1p08V_125C.lib``  ``a84f2ef49a1e75cd``  ``31fd393e74d64d2d``  ``5e27a79f424a5d6d``
``dpd_shift_typ_1p20V_25C.sdc``    ``ea5739c5315e7d37``  ``1cd3998e89c88d3f``  ``4704bdac194d688c``
``dpd_shift_typ_1p20V_25C.lib``    ``9e42126e263cf04c``  ``34e13332342896c2``  ``a0a350fe7c1e9700``
``dpd_shift_fast_1p32V_m40C.sdc``  ``9d4abbb4ce9bc8f3``  ``5d4ef43cb8a75057``  ``f44f63e69d7f3a42``
``dpd_shift_fast_1p32V_m40C.lib``  ``72df913afcaed536``  ``77c6ec7895c5e06b``  ``9002afc04c386999``
=================================  ====================  ====================  ====================
