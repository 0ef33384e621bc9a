Open items and known weaknesses
===============================

Nothing is open at the sign-off command's bars. The misses and weaknesses
below stand, each with its reason and the record that it came from. A miss
that a project check still reports has a row in the pending list
(``tb/pending``), and the row is named with its item.

Every level
-----------

* One mutant survives the sign-off's draw (29 of 30). It inverts the clock
  of one feedback FIFO entry's gate, which no port shows in zero-delay
  simulation. The sign-off's bench may not look inside the design, so only
  the project's own simulators kill it (``make sim-mutant``). The grade's
  and C's sign-off draws show the same surviving mutant as A0's, and
  ``dpd5``'s too (*Sign-off of revision A0*, *135 MHz grade*, section
  Sign-off record, *Revision C on B's routed database*, section Sign-off,
  *Derivative dpd5*, section Not run or not covered).
* Density rules were not run and the block carries no fill. Density is
  checked at the chip after fill (*Release 1.0*, section Open items).
* The RTL check rests on random cycles for 535 multiplier compare points.
  The netlist equivalence proofs are full (*Release 1.0*, section Open
  items).
* The slow and fast parasitics scale capacitance only, as sign-off does,
  and the SRAMs' -55 C view stands in at the fast corner (*Release 1.0*,
  section Open items).
* The timing models carry no crossing exceptions, and their reset arcs are
  optimistic if the chip bounds the resets without clock latency
  (*Release 1.0*, section Open items, and *DPD integration notes*).
* The latest ``clk`` register of A0 arrives 65 ps inside the plan's 1.8 ns
  insertion limit at the slow corner (*Release 1.0*, section Open items).
* ``fb-reset-last-word``. A0, B, C, the grade, ``dpd5``, D and ``dpd_e``
  carry this erratum. A feedback buffer whose last samples meet a feedback
  reset can end DONE with its last sample read as zero, or ABORTED with a
  count up to two below or up to two above the samples received, because
  the FIFO's words are cleared while the core domain still reads them and a
  capture whose toggle is 0 counts a cleared word. The run
  ``fb_reset_edge`` shows it on each of these levels (24 of its 42 buffers
  off the rule, ``make fb-reset-errata``), and the integration notes give
  the firmware's work-around. D1 fixes it for D, and ``dpd5_1``, ``dpd_e1``
  and ``dpd_135_1`` for ``dpd5``, ``dpd_e`` and the grade. It was found by
  reading the RTL after the timed runs (*Timed gate-level simulation and
  glitch power*, section Finding, *Revision D1* and *FIFO steppings of
  dpd5, dpd_e and the grade*).

135 MHz grade
-------------

* ``g135-clocks``. The grade misses its insertion limit of 1.48 ns (20% of
  7.407 ns) by 49 ps, because its latest ``clk`` register arrives at
  1.529 ns at the slow corner (``make g135-clocks`` fails
  ``clk_insertion``). The root is A0's ``clk`` pin at the south-east,
  3.6 mm by the rows from the farthest registers, and the planned SRAM
  offset is built by delaying the registers' side. The derates' share of
  the insertion is inside every sign-off slack (design review G10). Every
  sign-off slack of the grade holds, and the grade must stay as released,
  so it was not laid out again (*135 MHz grade*, *Release 1.2*, section
  Open items).

Revision C
----------

* The sign-off's bench takes twelve runs at most, so C's sign-off runs
  three of its six new runs (``mode_leave``, ``mode_enter``,
  ``mode_burst``). All six run in ``make eco-c-sim`` in both simulators
  (*Revision C on B's routed database*, section First runs, and *Release
  1.2*, section Open items).
* The runs ``mode_clamp`` and ``reset_held`` close two earlier gaps, on C
  and on ``dpd5``. The first clamps and reads index 255 across a mode
  change. The second asserts ``rst_n`` while a response is held, which
  catches the mutant of ``rsp_valid`` without its asynchronous reset in
  zero-initialized Verilator runs (``make dpd5-sim-mutant``). They run in
  ``make eco-c-sim``, after the twelve runs of C's sign-off list, which are
  unchanged, so sign-off does not run them (*Release 1.2*, section Open
  items, and *Derivative dpd5*).
* C takes its read-back and hold mux from six small groups up to 190 um
  from their pins, not from the saturation group, which lies 970 um from
  the response queue (design review C3).

Derivative dpd5
---------------

* Its table channel is 350 um and its index reach limit 800 um, against the
  plan's 200 and 780 um. Each term's first multiplier stage is 58,000 um2,
  so two facing stages do not fit a 200 um channel, and the wider channel
  lengthens the address wires (design review D2 and D3).
* The grade's SRAM clock offset is left out. Built as skew it put the
  latest register at 1.873 ns, over the 1.739 ns limit, and without it the
  table reads still have over 1 ns of setup slack (*Derivative dpd5*,
  section Clock trees).
* The exact check of the first computed output after a SWAP (``y[T-4]``)
  needs a probe inside the design, so it runs in the project's own
  simulations, and sign-off's bench holds a bound from the ports only.
  ``dpd5``'s twelve sign-off runs leave out part of C's mode runs, which
  run in ``make dpd5-sim``, and no random-start run is made at five terms
  (*Derivative dpd5*, section Not run or not covered).
* The RTL check rests on random cycles for 798 of its 14,697 compare
  points, and the netlist proofs are full (*Derivative dpd5*, *Release
  1.3*).

Revision D
----------

* Sign-off prices each SRAM's clock pin from the enables' own
  probabilities. D's power of 60.81 mW includes, through the
  configuration's ``macro_mw``, the project's count of the joint enable
  states on the same run, 6.48 mW above sign-off's own 54.33 mW (``make
  macro-states-d``). C's configuration is left as released, so its 78.6 mW
  is sign-off's price, and the count gives C 80.15 mW (*Revision D*,
  section Final layout).
* ``cfg_valid`` now opens the clock gate of the configuration input
  register, ahead of any register, as ``rsp_ready`` already did (+2.68 ns
  of setup within its budget). The last capture word is written one edge
  after the buffer shows done, and a read reaches the memory two edges
  after that edge at the earliest (*Revision D*, section Worst paths, and
  *DPD integration notes*, section Revision D).
* The lockstep against C's RTL compares ports only, with ``scan_en`` and
  ``test_mode`` low, no coincident clock edges and unknown equal to unknown
  in the four-state simulator. In test mode the data inputs that D holds
  at zero load zeros (*Revision D*, section Weak points).
* Each changed unit was proved against C's by hand where the registers
  allow (delay line, feedback FIFO, the packet unit's queue). The packet
  unit's configuration and skid registers were left undecided, and the
  capture unit and table wrapper differ by design. These proofs are not
  make targets. The routed netlist is proved equal to D's RTL in full
  (*Revision D*, section Checks).

Power with glitches
-------------------

* ``d-glitch-power``, ``e-glitch-power`` and ``d1-glitch-power``. D,
  ``dpd_e`` and D1 miss their power goal of 62.9 mW once glitches are
  counted. On the workload run D and D1 reach 75.77 mW and ``dpd_e``
  78.73 mW, which is sign-off's 60.81 and 62.11 mW plus a glitch excess of
  14.96 and 16.62 mW, 12.5 and 14.0 mW of it in the multipliers'
  ripple-carry products (8.05 mW of D's in the stage 10 products). D1's
  figure is that of D, since the stepping changes no datapath cell (``make
  glitch-check``, *Timed gate-level simulation and glitch power*, sections
  Glitch power and Goal of D and dpd_e, and *Revision D1*, section Not run
  or not checked).
* Three routed trials of D reached at best an estimated 71.50 mW (gain
  register on the ungated clock). None of them closes even D's gap, which
  is smaller than ``dpd_e``'s (*Glitch trials of revision D*, section
  Verdict). D and ``dpd_e`` are unchanged, and sign-off's power figure of
  every level remains the one without glitches.
* The excess is a figure under the simulator's inertial delays. The upper
  bound with zero pulse limits is not measured, because the simulator does
  not honour them (*Timed gate-level simulation and glitch power*, section
  Not checked).

Revision D1
-----------

* The entry gates' enables take ``fb_rst_n`` at its port, ahead of the
  reset synchronizer, because from the synchronizer's select the first
  stepping lost the race to the write side's registers by 0.88 ns.
  Sign-off takes that path as a crossing on its reason (scheme ``other``)
  and prints it as not verified. The race check is the static proof, with
  a lead of 0.575 ns slow and 0.256 ns fast under sign-off's derates (0.684
  and 0.296 ns nominal), and the timed sweep across one ``fb_clk`` period
  at both corners is the simulation that covers it. The front page of
  Release 1.7 called those leads free of derates, which the record has
  since corrected (*Revision D1*, sections Reset race and Sign-off).
* Its sign-off list takes ``fb_reset_edge`` in place of ``reset_sweep``,
  which runs in ``make dpd-d1-sim`` and in the timed runs. The lockstep
  against C does not reach a synchronizer that resolves one edge late, and
  it sends a read of a buffer that only D1 finished out of range to both
  designs, so the timed sweep reads those samples (*Revision D1*, sections
  Lockstep against C and Not run or not checked).
* Release 1.7 ran no timed scan or directed synchronizer runs of D1's own,
  since its chains and synchronizers are D's cells and wires. Both now run
  in the timed step of ``make signoff``, and Release 1.7.1 passed them
  (*Revision D1*, section Timed scan shift and synchronizer runs, and
  *Release 1.7.1*).

FIFO steppings
--------------

* ``dpd_135_1-clocks``. The grade's stepping keeps the grade's clock tree,
  whose latest ``clk`` register arrives at 1.530 ns at the slow corner,
  50 ps over the insertion limit of 1.48 ns. Every sign-off slack of the
  stepping holds.
* ``four-state-netlists``. The zero-delay four-state run of
  ``fb_reset_edge`` fails on the routed netlists of ``dpd_e1`` and
  ``dpd_135_1`` with unknown response words, which the bases' netlists and
  A0's give too, in this run and in the older run ``feedback``. Sign-off's
  gate-level runs pass ``fb_reset_edge`` on all three steppings' netlists,
  and the cause of the unknowns was not found.
* No lockstep against C runs on the steppings, as it does on D1. The
  equivalence proof and the bench suite stand for it.
* Entry 2 of ``dpd5_1`` takes its enable inverter from a spare NAND2 with
  both inputs on the enable, because ``dpd5``'s inverters within the
  script's reach of 250 um were taken.
* The re-armed cases of ``fb_reset_edge`` read back no output buffer, place
  no fall more than one cycle before the header edge, and keep ``fb_ppm``
  at 0. On the levels with the erratum the run prints 24 errors, one under
  the bench's limit of 25.
* The bases ``dpd5``, ``dpd_e`` and ``dpd_135`` stay signed off as the
  databases that the steppings start from, with the erratum.

(*FIFO steppings of dpd5, dpd_e and the grade*)

Derivative dpd_e
----------------

* Its power of 62.11 mW includes, through ``macro_mw``, the SRAM state
  count's excess of 7.17 mW over sign-off's own 54.94 mW (``make
  macro-states-e``). Its margin to the goal of 62.9 mW is 0.79 mW without
  glitches (*Derivative dpd_e*, section Power against D).
* The one further lever that D measured, the multipliers' tap registers
  held for bypassed samples (0.23 mW on D), was not tried on ``dpd_e``,
  because the goal is met without it (*Derivative dpd_e*, section Power
  against D).
* Two control mutants survive sign-off's draw (18 of 20, limit 70%).
  Mutant 96, a held word not dropped by a write to the output buffer, is
  caught by the lockstep against C's RTL (``make dpd-e-lockstep-planted``,
  ``held_output``). Mutant 104, an inverted enable of the feedback buffer's
  address register gate, moves only the idle address pins of its SRAM,
  which no port shows. The SRAM pin-hold assertion on the lockstep runs
  kills it in 18 of 24 runs with ``make sram-hold-mutant104`` (*Derivative
  dpd_e*, section What sign-off does not count, and *Timed gate-level
  simulation and glitch power*, section SRAM pin hold and mutant 104).
* ``sram-hold-table-address``. The pin-hold assertion leaves the tables'
  read address out, because it follows the sample index in every cycle,
  bypass included. It holds every other address, data and mask pin of the
  eight macros, on D and on ``dpd_e`` (*Revision D lockstep* and *dpd_e
  lockstep*, section SRAM pin hold).
* The tree's own skew bound is 0.12 ns, against A0's 0.15 ns, because the
  gated subtrees of two tables put the extracted spread at 0.213 ns with
  A0's bound (*Derivative dpd_e*, section Layout).
* The saturation spare group lies beside the summer's saturation registers
  (12 um), 1,109 um from the response queue that takes the status words,
  as in C, where the two lie 970 um apart (*Derivative dpd_e*, section
  Checks).
* Outlines below 332 rows were judged at global route only. 290 rows
  (2.69 mm2) routed globally, and 270 rows did not and broke the pin
  spacing on the notch's west edge (*Derivative dpd_e*, section Smallest
  outline).

Testbench and timed runs
------------------------

* ``ready-wait``. The bench's ``wait_core_ready`` returns at once after a
  pulsed reset in both simulators, because ``ready_seen_edge`` keeps the
  ready edge from before the pulse until the reset driver applies the
  release. The checks after a pulsed reset therefore start four ``clk``
  edges after the release whether or not ``cfg_ready`` has risen. It was
  left, since a fix moves the cycle counts of existing runs (*Event waits
  of the bench in Verilator*, section The repaired bench).
* The timed runs report every timing check and judge the reports, because
  the simulator can't excuse a check by instance. Metastability is not
  modelled, and a violated register takes the old or the new value. Six
  rules excuse checks at the synchronizers and while a reset clears (timed
  runs' notes beside the testbench). At the slow corner several
  synchronizer first stages have their setup window more than 0.3 ns
  before the clock, so their directed events there were seen to keep the
  old value only (*Timed gate-level simulation and glitch power*, section
  Directed synchronizer runs).
* Rule f for feedback-domain clock gates is used by D's feedback reset
  sweep, which no release runs, and by ``dpd_e1``'s slow ``reset_sweep``
  run, at an entry gate whose enable ``fb_rst_n`` forces. The committed
  case ``f_feedback`` holds a row of D's sweep, and no committed case holds
  an entry gate row. The judge no longer excuses
  recovery and removal on the core reset synchronizer's stages or SRAM
  checks in the feedback domain, since no run of Release 1.7 used them, so
  a later run that releases ``rst_n`` near a ``clk`` edge fails on that
  synchronizer even though its stages are built to take it. The outside
  rows of rules a and b try another instance only, and ``d_feedback`` is a
  core row moved by hand (*Timed gate-level simulation and glitch power*,
  sections Judge cases and the rules in use, and Not checked).

Release 1.7
-----------

* Release 1.7's ``make signoff`` ran as one command, but it ended on one
  check that is not a listed miss, because a bad case of the timed judge
  found no row to build from under the repaired bench. Commit 1de2e0b fixes the
  case, and the fixed target passed on that release's runs. The release
  was not run again as a whole (*Release 1.7*). Release 1.7.1 ran it as
  one command and ended on the listed misses only (*Release 1.7.1*).
