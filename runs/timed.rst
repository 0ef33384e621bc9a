Timed gate-level simulation and glitch power
============================================

Every level's routed netlist was run through the locked testbench with its
extracted delays at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, and its workload with the typical delays (1.20 V, 25 C) to price
its glitches. The method is the plan's (*DPD block plan*, section Timed
gate-level simulation and glitch power); the shell, the rules and the
judge are described in the timed runs' notes beside the testbench. The
figures below come from the Release 1.5 databases of the seven levels, made
by the targets named at each table: the timed runs as judged at commit
1ef8184, the scan shift and directed runs at 849b0bc, and the glitch runs
at aa470ab. Release 1.6 ran them all again from a clean checkout.

Delays and clock arrivals
-------------------------

``make timed-sdf`` writes each level's delay file at the three corners
from its routed database, with sign-off's parasitics and the SRAM views
that sign-off's own timing sessions list, and no derate. The same session
measures the mean clock arrival at the block's registers and, with the
derates, the reset-to-output times through the registers' clear arcs.

.. list-table:: Mean clock arrival (ns, ``clk`` / ``fb_clk``) and reset to output at the slow corner (ns)
   :header-rows: 1

   * - level
     - slow
     - fast
     - typical
     - ``tx_out_valid``
     - ``cfg_ready``
     - ``rsp_valid``
   * - ``dpd``
     - 1.707 / 1.242
     - 0.762 / 0.563
     - 1.111 / 0.810
     - 5.487
     - 8.187
     - 7.563
   * - ``dpd_b``
     - 1.707 / 1.243
     - 0.762 / 0.563
     - 1.111 / 0.810
     - 5.489
     - 8.188
     - 7.564
   * - ``dpd_c``
     - 1.709 / 1.243
     - 0.763 / 0.563
     - 1.112 / 0.810
     - 5.489
     - 8.191
     - 7.565
   * - ``dpd_135``
     - 1.523 / 1.039
     - 0.687 / 0.437
     - 0.991 / 0.655
     - 3.535
     - 5.276
     - 4.686
   * - ``dpd5``
     - 1.329 / 0.877
     - 0.559 / 0.367
     - 0.840 / 0.553
     - 5.575
     - 6.469
     - 6.525
   * - ``dpd_d``
     - 1.631 / 0.824
     - 0.750 / 0.352
     - 1.073 / 0.524
     - 5.388
     - 6.796
     - 6.823
   * - ``dpd_e``
     - 1.296 / 0.823
     - 0.546 / 0.351
     - 0.817 / 0.523
     - 3.756
     - 6.001
     - 7.585

Every reset-to-output time is within the specification's 8.5 ns (interface
specification, section Resets). A0's ``cfg_ready`` is the longest at
8.19 ns: the reset synchronizer's clear, about 2.5 ns of reset tree to the
packet unit and the output buffer. ``make reset-to-output-bad`` fails the
same figures against 7.0 ns, as it must. In the simulations the netlists
cleared the outputs sooner (D at the slow corner: ``tx_out_valid`` 5.13 ns
and ``cfg_ready`` 5.73 ns after ``rst_n``, against 5.39 and 6.80 ns from
static timing with its derates).

Timed runs of the testbench
---------------------------

``make timed-sim`` runs the locked testbench on each level's netlist at
both corners, with the level's define and period, in the shell of port
delays: the workload, the resets, the reset sweep, the feedback loss and
the handshake run, which reloads, swaps and reads back captures. The shell
shows the testbench the outputs that reset clears low while its ``rst_n``
is low: the three the plan names and, because the testbench wants
``tx_out_*`` and ``rsp_data`` zero whenever their valid is low, the two
payloads too. Its own assertion holds all of them at the netlist to the
8.5 ns reset-to-output time. ``make timed-shell-bad`` gives the assertion
1.0 ns on D's resets run at the slow corner, and it fails the run at every
one of the four resets, as it must.

Every check of the cell and SRAM models reports, and a judge fails the run
on any violation outside six rules: the exempt synchronizer stages of
sign-off's crossing report (a, 12 first stages; b, the 4 reset
synchronizer stages, now only the 2 of the feedback
domain), a register between its reset port's fall and its own
pin's release (c), SRAM checks across a reset (d), the FIFO's read data
register while ``fb_rst_n`` clears the words it reads (e), and a clock gate
whose registers are all clearing (f). The first judgement allowed c only
with the register's own pin already low and had neither e nor f. It failed
23 of the 70 runs on 81 violations, all at a reset's assertion:

* 45 setup violations on ``D`` or ``SCD`` of registers whose own
  ``RESET_B`` fell 0.003 to 3.3 ns after the edge, because a register ahead
  on a faster branch of the reset tree had cleared first (A0 at the slow
  corner: ``rst_n`` falls at 100,518.548 ns, ``SCD`` of
  ``g_term[1].u_cmul.high_carry_q[8]`` moves at 100,519.884 ns, its clock
  edge is at 100,520.263 ns, short by 34 ps, and its ``RESET_B`` falls at
  100,521.915 ns). The plan excuses a register in its own reset "allowing
  for the reset tree's delay", so c now runs from the port's fall.
* 23 on the FIFO's ``read_data`` in the core domain, which is not in reset,
  about 1.1 ns after ``fb_rst_n`` clears the FIFO words (D at the fast
  corner: the words' ``RESET_B`` pins fall at 204,154.305 to .546 ns,
  ``read_data[5]`` moves at 204,154.876 ns against its edge at
  204,155.005 ns). The word goes only into the feedback buffer that the
  same reset aborts, so rule e excuses ``read_data`` until the core domain
  has seen the reset.
* 13 on the enables of clock gates, which have no reset pin, while their
  domain clears (``dpd_e``'s ``u_packet.queue[2..3].u_place_gate`` in the
  first reset, ``dpd_135``'s ``u_fb_fifo.g_entry[0].u_gate`` 1.18 ns after
  ``fb_rst_n``), now under rule f.

``make timed-judge-bad`` moves one excused violation of each new or
widened rule 1 ns before its window, before the first reset and 1 ns after
its window, and the judge fails each of these, as it must.

.. list-table:: Timed runs of the testbench (``make timed-sim``, violations excused under each rule, summed over the level's ten runs)
   :header-rows: 1

   * - level
     - slow
     - fast
     - a
     - b
     - c (pin low + before the pin)
     - d
     - e
     - f
   * - ``dpd``
     - 5 of 5
     - 5 of 5
     - 2,854
     - 0
     - 294 + 5
     - 0
     - 0
     - 0
   * - ``dpd_b``
     - 5 of 5
     - 5 of 5
     - 2,868
     - 0
     - 287 + 4
     - 0
     - 0
     - 0
   * - ``dpd_c``
     - 5 of 5
     - 5 of 5
     - 2,867
     - 0
     - 291 + 5
     - 0
     - 0
     - 0
   * - ``dpd_135``
     - 5 of 5
     - 5 of 5
     - 4,001
     - 2
     - 240 + 5
     - 0
     - 15
     - 1
   * - ``dpd5``
     - 5 of 5
     - 5 of 5
     - 2,764
     - 0
     - 620 + 4
     - 4
     - 1
     - 0
   * - ``dpd_d``
     - 5 of 5
     - 5 of 5
     - 2,766
     - 0
     - 127 + 8
     - 4
     - 4
     - 0
   * - ``dpd_e``
     - 5 of 5
     - 5 of 5
     - 2,894
     - 0
     - 138 + 14
     - 0
     - 3
     - 12

All 70 runs pass, every testbench passed, no control output was unknown
after reset, and no check fired outside the rules. A run took 68 to 567 s
on one core; the handshake runs are the longest. Each run's folder keeps
its log, its violation report, the reset trace, the judgement and the
windows of every violation excused under c, e or f.

Finding: the feedback capture's last word at a feedback reset
-------------------------------------------------------------

Rule e leaves ``read_tag`` out, because the tag is control. It decides
``fb_write``, which steps the feedback count, turns the buffer from
FILLING to DONE at its 2,048th sample and enables the memory write. A word
read at the first ``clk`` edge after ``fb_rst_n`` falls is counted at the
next edge, while ``fb_running`` is still high, and the buffer turns
ABORTED one edge later. So the count that an aborted buffer keeps, which
READ_STATUS returns, depends on a word read while the FIFO clears, and if
that word is the buffer's 2,048th the buffer ends DONE instead of ABORTED,
with a last sample that may mix old and cleared bits. The interface
specification wants a filling buffer ABORTED. No run hit the case and no
``read_tag`` check fired, but every level's RTL has it. It is listed as
``fb-reset-last-word`` in ``tb/pending``; the fix (the FIFO words cleared
from the read side's view of the reset instead of asynchronously, or the
capture's count and state held once ``fb_rst_n`` is seen) needs a new
stepping of every level and is not made here.


Judge cases and the rules in use
--------------------------------

The judge is also checked without a timed run, on rows committed under
``tests/cases/timed_judge``. Each case holds one row inside its rule's
window and one outside it, with the smallest trace, register map and
exemption list that decide them, and ``expected.tsv`` gives the judge's
expected first line for each. The traces keep only ``rst_n``,
``fb_rst_n``, their synchronized releases, ``fb_running`` and the case
register's reset net, from 20 ns before the window opens to 20 ns after the
outside row, with each signal's last earlier change. Every case was judged
once more on its source run's full trace, map and list, and each row gave
the same first line.

Rules a and b have no time window, so their outside row is the same
violation on a register that the list does not hold. Every other outside
row is the inside row moved later, to start 1 ns after its window closes.
Times are in ns of the source run.

.. list-table:: Committed judge cases (``make timed-judge-cases``)
   :header-rows: 1

   * - case
     - source run
     - inside row
     - outside row
     - verdicts
   * - ``a_core``
     - Release 1.7, D, fast, reset sweep
     - ``u_fb_reset_seen.stage[0]`` setup at 70,121.470
     - on ``u_fb_reset_seen.stage[1]``
     - PASS, FAIL
   * - ``a_feedback``
     - Release 1.7, D, fast, reset sweep
     - ``u_fb_fifo.u_arm_sync.stage[0]`` setup at 90,459.412
     - on ``u_fb_fifo.u_arm_sync.stage[1]``
     - PASS, FAIL
   * - ``b_core``
     - working build before the bench repair, grade, slow, reset sweep
     - ``u_core_reset.stages[0]`` recovery at 229,251.894
     - on ``u_fb_reset_seen.stage[1]``
     - FAIL, FAIL
   * - ``b_feedback``
     - Release 1.7, grade, fast, reset sweep
     - ``u_fb_reset.stages[0]`` recovery at 173,912.580
     - on ``u_core_reset_seen.stage[1]``
     - PASS, FAIL
   * - ``c_core``
     - Release 1.7, D, fast, resets
     - ``g_term[3].u_cmul.low_i[5]`` setup at 11,212.800
     - 80.208 later, after its pin rises at 11,292.008
     - PASS, FAIL
   * - ``c_feedback``
     - Release 1.7, ``dpd_e``, fast, reset sweep
     - ``u_fb_fifo.u_read_pointer_sync.stage[6]`` setup at 1,987.689
     - 79.958 later, after 2,066.647
     - PASS, FAIL
   * - ``c_widened_core``
     - Release 1.7, D, fast, resets
     - ``u_envelope.radicand_3[2]`` setup at 11,212.809
     - 81.418 later, after 11,293.227
     - PASS, FAIL
   * - ``c_widened_feedback``
     - Release 1.7, D, fast, reset sweep
     - ``u_fb_fifo.g_entry[4].entry[2]`` setup at 1,987.741
     - 80.526 later, after 2,067.267
     - PASS, FAIL
   * - ``d_core``
     - Release 1.7, D, fast, resets
     - ``g_term[0].u_table.u_macro`` setup at 11,213.209
     - 79.429 later, after the release at 11,291.350
     - PASS, FAIL
   * - ``d_feedback``
     - ``d_core``'s row, its memory mapped to ``fb_clk``
     - moved 24,633.588 later, 1 ns after ``fb_rst_n`` falls at 35,845.509
     - 24,717.647 later, after the release at 35,929.568
     - FAIL, FAIL
   * - ``e_core``
     - Release 1.7, D, fast, reset sweep
     - ``u_fb_fifo.read_data[15]`` setup at 158,966.980
     - 27.390 later, after 158,993.370
     - PASS, FAIL, and FAIL for the inside row with rules ``abcdf``
   * - ``f_core``
     - Release 1.7, ``dpd_e``, slow, workload
     - ``u_packet.queue[2].u_place_gate.u_cell`` setup at 22.256
     - 89.098 later, after 110.354
     - PASS, FAIL
   * - ``f_feedback``
     - D's feedback reset sweep, fast (working build)
     - ``u_fb_fifo.u_sample_gate.u_cell`` setup at 536,621.413
     - 123.125 later, after 536,743.538
     - PASS, FAIL

``make timed-judge-cases`` runs the judge on each of the 27 rows and fails
unless every first line equals the expected one. A missing or unparsed
table, a case folder with no expected line, a missing case file and an
unjudged row each fail it. It takes about 4 s. ``make
timed-judge-cases-bad`` copies ``f_feedback``, moves its inside row 200 ns
later and passes only if the cases then fail on that row alone:

.. code-block:: text

   MISMATCH f_feedback inside rules abcdef: JUDGE FAIL violations=1 excused a=0 b=0 c=0+0 d=0 e=0 f=0 unexcused=1, expected JUDGE PASS violations=1 excused a=0 b=0 c=0+0 d=0 e=0 f=1 unexcused=0
   timed-judge-cases-bad: f_feedback's inside row, moved 200 ns past its window, failed the cases, as it must

``make timed-judge-bad`` keeps its cases on the live runs beside these.

Every run of Release 1.7's timed folder was judged again with the judge's
``--parts`` list, which names the rule and the register's domain of each
excused row. The 80 bench runs and D1's two sweep runs excuse:

.. list-table:: Excused rows by rule and domain (Release 1.7, 82 runs, and D's two sweep runs)
   :header-rows: 1

   * - rule
     - core rows (runs)
     - feedback rows (runs)
     - D's sweep, core / feedback
   * - a
     - 16,676 (26)
     - 7,113 (35)
     - 0 / 0
   * - b
     - 0
     - 2 (1, the grade's fast reset sweep)
     - 0 / 0
   * - c, pin low
     - 2,240 (46)
     - 173 (16)
     - 0 / 5
   * - c, widened
     - 46 (17)
     - 10 (6)
     - 0 / 2
   * - d
     - 17 (4)
     - 0
     - 0 / 0
   * - e
     - 2 (2)
     - not covered
     - 37 / not covered
   * - f
     - 10 (5, all ``dpd_e`` at the slow corner)
     - 0
     - 0 / 10

The release did not run D's feedback reset sweep, so its two runs of
``make timed-sweep-dpd_d-*`` in the working build, made on the day of the
release before it, were judged as well. They hold the only
feedback-domain clock gate rows (``u_fb_fifo.u_sample_gate``), so rule f
keeps the feedback domain and ``f_feedback`` takes its rows from there.

Two parts were used by no run and are removed from the judge:

* Rule b for the core reset synchronizer. No release run leaves a recovery
  or removal row on ``u_core_reset``'s stages. The last two came from the
  working build's grade, slow reset sweep, made before the bench repair,
  and ``b_core`` keeps the first of them, which now fails. The directed
  synchronizer runs judge ``u_core_reset`` with their own check and are
  not affected.
* Rule d for the feedback domain. Every SRAM of every level is clocked by
  ``clk``, so the rule now takes ``rst_n``'s windows alone and a memory
  mapped to another domain is never excused (``d_feedback``). The judge of
  Release 1.7 passes both former inside rows (``b=1`` and ``d=1``), and
  the changed judge fails them.

With the changed judge, every one of the 84 run folders in the release's
timed folder (the 80 bench runs, D1's three sweep runs and D's resets run
of ``make timed-shell-bad``) and D's two sweep runs give the same first
line and the same windows file as before. Of the 71 runs in the working
build's timed folder, one line moves: the grade's slow reset sweep made
before the bench repair, from ``b=2`` to ``unexcused=2`` on the two core
synchronizer rows. ``make timed-judge-bad`` on the release's runs passes
with the changed judge.

``scripts/judge_survey.py`` judges every run folder under the folders it
is given again and sums the excused rows by rule and domain, and
``scripts/cut_judge_cases.py`` cuts the cases from the runs named above
and judges each cut again on its full source. The cases are committed
because their source runs live in build folders. Run again on the same
folders (Release 1.7's timed folder, the working build's timed folder and
the one that holds D's sweep), the two scripts write the committed files
byte for byte.

Timed scan shift
----------------

``make timed-scan`` shifts every chain of each level at 25 MHz with the
delays of each corner and every timing check on. The scan testbench used
to change its inputs on the falling edge, about 18 ns after the clock
arrival and beyond the 12 ns that the shift constraints allow, so the
timed runs change them at each clock's mean arrival in shift mode and read
the outputs 0.7 periods later. All fourteen runs passed with no violation,
in 11 to 20 s each. ``make timed-scan-bad`` drives D's ``clk`` chain inputs
0.45 ns early at the fast corner and fails on 205 setup violations at the
head of chain 7, as it must.

Directed synchronizer runs
--------------------------

``make timed-directed`` runs a testbench of its own around each level's
netlist at both corners and places the event of each of the eight
synchronizers (the two reset synchronizers, the FIFO's read and write
pointer synchronizers, ``u_arm_sync``, ``u_overflow_sync``,
``u_fb_reset_seen`` and ``u_core_reset_seen``) within 0.3 ns of its first
stage's clock at the pin. Each run first measures the launch-to-pin delay
and the capture clock's insertion, then places three events a direction.
The pointer, arm and overflow events come from real ARM_CAPTURE commands
and feedback samples.

All 112 runs passed. Of the 588 events placed, the farthest was 0.299 ns
from its clock. Every synchronizer output reached its new value within its
stages plus one edge, nothing downstream went unknown, and every check that
fired was an exempt one of the list. ``make timed-directed-bad`` fails a
run whose events are moved 0.4 ns later, and a run with the notifiers
putting unknowns into the registers, in which the first stage and then
``cfg_ready`` go unknown, as they must.

Two limits of these runs are worth knowing. On several first stages at the
slow corner the setup window ends more than 0.3 ns before the clock (A0's
``u_arm_sync``: -0.412 to -0.304 ns), so an event within 0.3 ns fires no
check there and the stage was seen to keep its old value only; it took the
new value at the fast corner. And on A0, B and C the second stage of
``u_core_reset`` sees the release 0.62 ns after the first (1.673 against
1.055 ns after the port), so each stage gets events of its own.

Glitch power
------------

``make glitch-check`` first prices sign-off's own workload activity of
each level with the typical parasitics. Every level ties within 0.001% of
sign-off's ``power_mw`` less its macro power, with every one of the
122,000 to 130,000 pins annotated. The place-and-route tool's own power
analysis priced D 14.1% low (its clock-pin internal power is about half),
so OpenROAD, sign-off's own power engine, prices every activity (the
tools' notes name the target that repeats the place-and-route tool's
tie). The workload then runs twice on the routed
netlist, with the typical delays inside the timed runs' shell and at zero
delay, from registers and SRAM arrays at 0, over the whole run of
101,022,858 ps. A probe module shows every SRAM array with no unknown bit
at the start of both runs and the same digest at the end. The simulator's
SAIF lists nets, which the power session does not annotate, so a script
rewrites it pin by pin.

.. list-table:: Workload power with glitches (mW, ``make glitch-check``)
   :header-rows: 1

   * - level
     - sign-off ``power_mw``
     - zero-delay price
     - timed price
     - glitch excess
     - power with glitches
   * - ``dpd``
     - 78.60
     - 78.60
     - 92.79
     - 14.19
     - 92.79
   * - ``dpd_b``
     - 78.64
     - 78.64
     - 92.84
     - 14.21
     - 92.84
   * - ``dpd_c``
     - 78.62
     - 78.62
     - 92.82
     - 14.19
     - 92.82
   * - ``dpd_135``
     - 91.40
     - 91.40
     - 107.28
     - 15.88
     - 107.28
   * - ``dpd5``
     - 92.86
     - 92.86
     - 112.79
     - 19.93
     - 112.79
   * - ``dpd_d``
     - 60.81
     - 54.33
     - 69.29
     - 14.96
     - 75.77
   * - ``dpd_e``
     - 62.11
     - 54.94
     - 71.56
     - 16.62
     - 78.73

D's and ``dpd_e``'s prices leave out the SRAM state-count additions that
their sign-off figure holds (6.48 and 7.17 mW), so their zero-delay price is
below ``power_mw``. The excess is added to sign-off's figure.

.. list-table:: Glitch excess by unit group (mW)
   :header-rows: 1

   * - level
     - multipliers
     - envelope
     - summer
     - delay
     - packet
     - capture
     - rest
   * - ``dpd``
     - 12.52
     - 1.14
     - 0.41
     - 0.00
     - 0.22
     - -0.12
     - 0.02
   * - ``dpd_b``
     - 12.53
     - 1.14
     - 0.41
     - 0.00
     - 0.22
     - -0.12
     - 0.03
   * - ``dpd_c``
     - 12.52
     - 1.14
     - 0.41
     - 0.00
     - 0.22
     - -0.12
     - 0.03
   * - ``dpd_135``
     - 13.87
     - 1.33
     - 0.43
     - 0.00
     - 0.21
     - 0.01
     - 0.03
   * - ``dpd5``
     - 17.43
     - 1.41
     - 0.80
     - 0.00
     - 0.26
     - 0.01
     - 0.02
   * - ``dpd_d``
     - 12.52
     - 1.27
     - 0.55
     - 0.45
     - 0.09
     - 0.05
     - 0.02
   * - ``dpd_e``
     - 14.02
     - 1.26
     - 0.56
     - 0.53
     - 0.18
     - 0.05
     - 0.02

The rest is the FIFO's 0.02 mW; the tables, the clock trees and the reset
synchronizers show no excess.
Most of it sits in the logic into the 736 stage 10 registers: on D that
logic draws 9.66 mW at zero delay and 8.05 mW more with delays, and its
nets toggle 157.3 million times against 76.9 million. The nets of most
glitches are the ``a21oi``, ``o21ai`` and ``xnor2`` links of the ripple
carry that ends each half product, at about 3.2 toggles a cycle against
0.45. A0 shows 7.94 mW of excess there, so D's late gated gain clock adds
only about 0.1 mW; the glitches belong to the product logic on every level.
The multipliers' excess of 12.5 mW is larger than their whole logic
between registers at zero delay (about 11 mW), where the plan had reckoned
that 19% would put D over its goal.

The simulator's delays are inertial: on a cell of 0.2 ns it drops pulses
of 0.1, 0.15 and 0.19 ns and passes 0.2 ns and wider (``make
glitch-pulse``). Zero ``PATHPULSE`` and ``PATHPULSEPERCENT`` limits, on
each path or global, and pulse plusargs are not honoured, so the upper
bound with zero pulse limits is not measured, and every excess here is a
figure under the inertial rule.

Goal of D and dpd_e
-------------------

With its glitches D draws 75.77 mW and ``dpd_e`` 78.73 mW, 12.87 and
15.83 mW over the goal of 62.9 mW. ``make glitch-check`` fails on both,
and ``make glitch-check-low`` shows it failing a level below a goal of
60 mW. Three routed trials of D, sized to the excess by unit group, are in
the record *Glitch trials of revision D*:

.. list-table:: D's trials (mW, estimated level power: sign-off's figure, the change of the zero-delay price and the trial's own excess)
   :header-rows: 1

   * - attempt
     - lever
     - glitch excess
     - level power
   * - baseline
     - released D, by the trial method
     - 15.09
     - 75.90
   * - A1
     - gain register on the ungated clock, launching with the sample registers
     - 12.34
     - 71.50
   * - A2
     - stage 10 to 12 logic bound tighter in synthesis, for wider trees
     - 18.61
     - 80.77
   * - A3
     - A1 and A2 together, and the envelope bound tighter
     - 15.54
     - 76.11

None reaches the goal. Most of A1's saving came from synthesis drawing the
products in a smaller radix-4 form, not from the aligned launch, and
wider, faster forms glitched more. The 12.9 mW that D lacks is 86% of its
whole excess, which comes from the depth of the product logic itself. The
misses stand in ``tb/pending`` (``d-glitch-power``, ``e-glitch-power``)
with their best figures, D and ``dpd_e`` are unchanged, and sign-off's
``power_mw`` of every level remains the figure without glitches.

SRAM pin hold and mutant 104
----------------------------

A bound assertion on the lockstep runs of D and ``dpd_e`` holds each SRAM
port's address, data and mask pins still at every clock edge at which the
port is not enabled. It passes D's 21 runs and ``dpd_e``'s 24 (``make
sram-hold-dpd_d``, ``sram-hold-dpd_e``), and it fires in 18 of 24 runs on
mutant 104 of ``dpd_e``'s control draw, which no port shows (``make
sram-hold-mutant104``): first in the capture run of seed 1 at
18,768.157 ns, on ``A_ADDR`` of the feedback buffer's memory with
``A_MEN`` low. The sign-off draw is unchanged. The tables' read address
follows the sample index in every cycle, bypass included, so that pin is
left out (``sram-hold-table-address`` in ``tb/pending``), and the write
port's pins return to zero in the edge after each write, which is exempt.

Time and memory
---------------

In Release 1.6 the timed step of ``make signoff`` (``make signoff-timed``)
took 63 minutes 5 seconds on the whole machine, from 04:00:58 to 05:04:03
UTC, after the last whole sign-off run: the bench runs on eleven cores,
the glitch runs on three and the scan shift, directed and SRAM pin-hold
runs on one. The machine's memory in use peaked at 6.8 GB in that step,
against 32.4 GB during the five whole sign-off runs side by side, so the
timed step needs no room of its own. The glitch runs were the last lane to
end: seven timed workloads with their activity, three levels at a time on
three cores, each level's two runs and three pricings side by side. A trial
of the same step on the Release 1.5 databases, with the glitch runs already
made, took 41 minutes 27 seconds with nine cores for the bench runs. A
bench run took 151 to 1,046 s in the release, sharing its cores. Every
figure of this record came out the same in the release: all 70 runs passed
with the same counts under each rule, and every glitch price, excess and
sum is equal to the fourth decimal.

Not checked
-----------

* The upper bound of the glitch excess with zero pulse limits.
* Metastability is not modelled: with the checks only reporting, a
  violated register takes the old or the new value. The directed runs
  show each exempt stage settling both ways in that sense only.
* The simulator reports 76 interconnect delays of each level's typical
  delay file as not applied and six to eight instances, the SRAMs, as
  partly annotated; these were not traced.
* The directed testbench stops both clocks for two periods while it
  asserts a reset, which keeps the registers' checks quiet during the
  assertion.
* The glitch trials ran on the layouts' own extraction, without a tie of
  their own, and only the workload.
* ``f_feedback`` and the feedback part of rule f rest on D's two sweep
  runs of the working build, which no release has made again.
* ``d_feedback`` is not a real row: no level has a feedback-domain
  memory, so its memory is mapped to ``fb_clk`` by hand.
* The outside rows of rules a and b try another instance only, not a check
  outside the list's checks on a listed stage.
