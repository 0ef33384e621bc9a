Event waits of the bench in Verilator
=====================================

The bench counts clock edges through the named event ``monitor_done``, which
the core monitor triggers at the end of every rising edge of ``clk``
(``cycles(n)`` is ``repeat (n) @(monitor_done)``). The reset sweep also waits
on ``fb_edge_done``, triggered at every rising edge of ``fb_clk``. Both events
are members of the class ``dpd_bench``, and the waits are written inside its
tasks. This record checks whether Verilator 5.046 lets such a wait return on a
trigger from before the wait started, and where the locked bench meets this.

Verilator's behaviour
---------------------

A minimal module (``tb/event_wait/event_wait_min.sv``) triggers one event per
case at every rising edge and counts the edges. Each wait records the count
at its start and at its return, so a wait that sees fewer triggers than it
waits for has returned on an old one. IEEE 1800 requires exactly one trigger
per ``@(event)``. Each case ran three times in both simulators.

.. list-table::
   :header-rows: 1

   * - case
     - wait starts
     - Verilator 5.046
     - four-state simulator
   * - ``module_zero``, ``_fraction``, ``_period``, ``_posedge``, ``_late``,
       ``_repeat3``, ``_other_event``
     - module event, after ``#0``, 1.3, 1 or 3.4 periods, after
       ``@(posedge clk)`` or another event
     - correct
     - correct
   * - ``handle_fraction``
     - class event waited on through the handle in a module, 2.3 periods
       after the last wait
     - correct
     - correct
   * - ``class_zero``, ``class_period``, ``class_posedge``
     - class event inside a class task, with the same task waiting at the
       previous trigger
     - correct
     - correct
   * - ``class_fraction``, ``class_late``
     - class event inside a class task, 1.3 or 3.4 periods after the last wait
     - returns at once, 3 of 3
     - correct
   * - ``class_repeat3``
     - as above, ``repeat (3)``
     - sees 2 edges, 3 of 3
     - correct
   * - ``class_after_other_event``
     - class event inside a class task, right after another event woke the
       process, with no delay
     - returns at once, 3 of 3
     - correct

The cause is in the C++ that Verilator writes. A wait inside a class method
on a class member event is a dynamic trigger: it tests the event's fired flag
and clears it after it resumes. Nothing else clears that flag. A trigger that
no process is waiting for therefore stays pending, in the same slot or any
later one, until the next such wait, which then returns at once. The delay
before the wait does not matter, only whether a trigger went by with no
waiter. Module events, and class events waited on from module scope (as the
reset driver waits on ``bench.reset_event``), are cleared in every scheduling
pass and behave correctly. Note that a second process waiting on the same
event consumes the pending trigger, so the observer bound into the bench
never waits on the bench's events.

The bench in both simulators
----------------------------

The locked bench ran unchanged with an observer bound into ``dpd_tb``, and as
a copy generated under ``build/event_wait/copy`` by ``sed``. The copy sends
every ``cycles()`` call and the sweep's three waits through tasks that count
the ``cycle`` and ``fb_edge`` steps each wait sees. Its lines keep the bench's
numbers. For every run and both simulators the copy gives the same cycle
count, verdict and reset times as the unchanged bench, so the counting does
not change the runs. The copy ran A0's nine runs, C's eighteen (on C's tree with
``DPD_REVISION_C``) and dpd5's eighteen (``DPD5``). Every run passes in both
simulators. No run ends early, because each reaches the final
``cycles(LATENCY_CYCLES + 4)`` and ``BENCH PASS`` without the watchdog.

The four-state simulator has no short wait in any run. In Verilator the
following waits return early, with the same counts on A0, C and dpd5.

.. list-table::
   :header-rows: 1

   * - line
     - wait
     - runs
     - Verilator
   * - 1420
     - ``cycles(1)`` in ``wait_core_ready``, first call after a reset
     - every run, once
     - returns at once, and the loop goes on until ``cfg_ready``
   * - 1069
     - ``cycles(1)`` in ``wait_done``
     - resets (3 times)
     - returns at once, and the loop goes on until the response
   * - 1923
     - ``cycles(4)`` after ``pulse_reset`` and ``wait_core_ready``
     - datapath
     - 3 edges
   * - 1979, 1997
     - ``cycles(4)``, as above
     - fb_loss (1 and 2 times)
     - 3 edges
   * - 2217, 2227
     - ``cycles(4)``, as above
     - resets
     - 3 edges
   * - 2235
     - ``cycles(40)`` after ``pulse_reset(0, 1, ...)``
     - resets
     - 39 edges
   * - 2263
     - ``@(fb_edge_done)``, first sweep
     - reset_sweep (10 of 10 steps)
     - returns at once on the ``clk`` edge where ``cycles()`` ended
   * - 2267
     - ``@(monitor_done)`` after ``#(offset)``
     - reset_sweep (7 of 10 steps)
     - returns at once at the end of the offset (steps 3 to 9)
   * - 2277
     - ``cycles(30)`` after the ``fb_rst_n`` pulse
     - reset_sweep (10 of 10)
     - 29 edges
   * - 2294
     - ``@(fb_edge_done)``, second sweep
     - reset_sweep (5 of 5)
     - returns at once, as at line 2263
   * - 2298
     - ``cycles(4)`` after ``pulse_reset`` and ``wait_core_ready``
     - reset_sweep (5 of 5)
     - 3 edges
   * - 2717
     - ``cycles(4)`` after ``pulse_reset`` and ``wait_core_ready``
     - reset_held (8 of 8 rounds, C and dpd5 lists)
     - 3 edges

The ``cycles(4)`` waits come out short because ``wait_core_ready`` does not
wait after ``pulse_reset`` in either simulator. ``set_resets`` only triggers
``reset_event``, so the main process checks ``ready_seen_edge`` before
``rst_n`` has risen, finds the edge from before the pulse and goes on at once.
The first ``@(monitor_done)`` after the pulse then meets the trigger that went
by during it.

The workload, handshake, feedback, errors, reset_start, mode_leave,
mode_enter, mode_burst, mode_keep, bypass_end and mode_clamp runs meet only
line 1420 and lose no edge. Where edges are lost, the cycle totals of the two
simulators differ by exactly the number of edges lost:

.. list-table::
   :header-rows: 1

   * - run
     - edges lost in Verilator
     - cycles, Verilator
     - cycles, four-state
   * - datapath, seed 4 (A0 and C / dpd5)
     - 1
     - 10952 / 11986
     - 10953 / 11987
   * - fb_loss, seed 5
     - 3
     - 24956
     - 24959
   * - resets, seed 7 (A0 and C / dpd5)
     - 3
     - 16663 / 16967
     - 16666 / 16970
   * - reset_held, seed 18 (C / dpd5)
     - 8
     - 8875 / 9378
     - 8883 / 9386
   * - reset_sweep, seed 8
     - 15, and the sweep's offsets
     - 38220
     - 38252

The reset sweep
---------------

The first loop of ``test_reset_sweep`` should take ``fb_rst_n`` low 10 to
250 ps before a ``clk`` edge, at offsets stepped over four periods from an
``fb_clk`` edge. In Verilator the ``@(fb_edge_done)`` always returns at the
``clk`` edge where ``cycles()`` ended, so the offsets start from a ``clk``
edge. From step 3 on, the offset spans a ``clk`` edge that nobody waits for,
and the following ``@(monitor_done)`` returns at the end of the offset. The
fall then lands wherever the offset puts it. Step 5 still falls 10 ps before
an edge, only because its offset is exactly two periods. The second loop (``rst_n``)
likewise starts its offsets from a ``clk`` edge instead of an ``fb_clk`` edge.

A0's copy also ran with every counted wait following ``cycle`` and
``fb_edge`` (``wait (cycle >= start + n)``) instead of the events
(``make event-wait-counted``). Then no wait is short, all nine runs pass,
and the sweep lands as intended. Time from each sweep fall of ``fb_rst_n``
to the next ``clk`` edge, in ns, seed 8:

.. list-table::
   :header-rows: 1

   * - step
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Verilator, bench as is
     - 0.010
     - 0.070
     - 0.130
     - 7.146
     - 3.728
     - 0.010
     - 5.287
     - 1.869
     - 7.146
     - 3.728
   * - Verilator, counted waits
     - within 0.3 in all ten steps
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - four-state simulator
     - 8.390
     - 8.390
     - 8.390
     - 8.390
     - 0.695
     - 8.390
     - 8.390
     - 8.390
     - 8.390
     - 0.695

The four-state simulator counts every edge but does not give the intended
phase either, for another reason. It rounds the delays written in the class
to whole nanoseconds. The class is declared at compilation-unit scope, where
the bench sets no ``timeunit`` or ``timeprecision``, and the simulator takes
1 ns there while Verilator takes the file's ``timescale``. The falls above
come 9 ns or 8 ns after the edge where the wait returned, for delays of 8.685
to 8.445 ns. A
hand test of a class task with ``#(8.685)``, which was not kept, ended after
9 ns in the four-state simulator and after 8.685 ns in Verilator. Every class
delay of the bench (``min_reset_ns()``, the random offsets in ``resets``,
``reset_held`` and the sweep) is rounded in the same way.

What this means for the checks
------------------------------

* Every check still compares what it should, and every run passes. A short
  ``cycles(4)`` before ``check_idle_status`` only moves the READ_STATUS one
  edge earlier, and the command waits for ``cfg_ready`` by handshake.
* The sweep's checks (no DONE, ABORTED, count at most the samples received)
  hold at the phases where ``fb_rst_n`` actually falls, which they compute at
  that time. Its stimulus is not what the test describes. In Verilator, 6 of
  the 10 ``fb_rst_n`` steps fall 1.9 to 7.1 ns before a ``clk`` edge instead
  of within 0.25 ns, and no step is placed from an ``fb_clk`` edge. Sign-off
  runs the bench in Verilator, so its reset_sweep run misses most of the
  crossing phases it was written for.
* The status read after the ``fb_rst_n`` pulse comes 29 edges after release
  instead of 30, and the minimum ``fb_rst_n`` check of ``resets`` reads 39
  edges after release instead of 40. Neither check depends on the exact count.
* ``wait_done`` and ``wait_core_ready`` lose one edge of their limits (20,000
  and 64), which no run comes near.

The repaired bench
------------------

The line numbers above are those of the bench before the repair. We changed
the bench in two places:

* ``cycles(n)`` now waits until ``cycle`` has advanced by ``n``, and a new
  task ``fb_edges(n)`` does the same on ``fb_edge``. The sweep's three event
  waits use them, and the events ``monitor_done`` and ``fb_edge_done`` are
  gone. No wait of the bench is now written on an event of its class.
* ``timeunit 1ns`` and ``timeprecision 1ps`` stand at compilation-unit scope
  ahead of the import of the model, so the four-state simulator keeps the
  class delays to the picosecond. Verilator applies them to the whole
  compilation unit, so its TIMESCALEMOD warnings on the RTL and the kit's
  SRAM models are gone. None of these files has a delay, so nothing else
  changes in Verilator.

The study was repeated on the bench before the repair (``make
event-wait-before``, which takes it from ``git show HEAD:tb/dpd_tb.sv``) and
on the repaired bench (``make event-wait``). The counting copy of the
repaired bench sends its ``cycles()`` and ``fb_edges()`` calls through tasks
that call them and count the edges each one sees. Both studies ended with
``event-wait: 0 faults``. The minimal module gave the same verdicts in both, since it does
not use the bench. For the bench before the repair, every figure of the
tables above came out again. For the repaired bench, no wait is short in any
of the 45 runs in either simulator, and each run gives the same cycle count
in both simulators:

.. list-table::
   :header-rows: 1

   * - run
     - before, Verilator
     - before, four-state
     - repaired, both
   * - datapath, seed 4 (A0 and C / dpd5)
     - 10952 / 11986
     - 10953 / 11987
     - 10953 / 11987
   * - fb_loss, seed 5
     - 24956
     - 24959
     - 24959
   * - resets, seed 7 (A0 and C / dpd5)
     - 16663 / 16967
     - 16666 / 16970
     - 16666 / 16970
   * - reset_held, seed 18 (C / dpd5)
     - 8875 / 9378
     - 8883 / 9386
     - 8883 / 9386
   * - reset_sweep, seed 8
     - 38220
     - 38252
     - 38244

Every other run keeps its cycle count. The sweep's total moves in the
four-state simulator too, because its offsets are no longer rounded to whole
nanoseconds. The first loop of the sweep now takes ``fb_rst_n`` low where the
test intends, on A0, C and dpd5 alike. Time from each fall to the next
``clk`` edge, in ns, seed 8:

.. list-table::
   :header-rows: 1

   * - bench
     - steps 0 to 4
     - steps 5 to 9
   * - before, Verilator
     - 0.010, 0.070, 0.130, 7.146, 3.728
     - 0.010, 5.287, 1.869, 7.146, 3.728
   * - before, four-state
     - 8.390, 8.390, 8.390, 8.390, 0.695
     - 8.390, 8.390, 8.390, 8.390, 0.695
   * - repaired, both simulators
     - 0.010, 0.070, 0.130, 0.190, 0.250
     - 0.010, 0.070, 0.130, 0.190, 0.250

The second loop now takes ``rst_n`` low 0.013, 6.969, 5.229, 3.489 and
1.750 ns after an ``fb_clk`` edge in both simulators, as its offsets of
0.013 ns plus steps of four fifths of a period give. Before the repair these
were 7.706, 4.241, 0.777, 6.007 and 2.540 ns in Verilator and 0.000, 7.000,
5.304, 3.608 and 1.913 ns in the four-state simulator.

A0's sign-off list gives the same workload figures with both benches in both
simulators (``FIGURE latency_cycles 17``, ``FIGURE msps 115.009``,
``FIGURE reload_cycles 1028``, and 11619 cycles). The bench prints no
``FIGURE cycles`` line.

``wait_core_ready`` still returns at once after ``pulse_reset``, in both
simulators, because ``ready_seen_edge`` is only cleared when the reset
driver has applied the release. The ``cycles(4)`` that follows now counts
four edges, so the first READ_STATUS after such a reset comes four edges
after the release, as in the four-state simulator before.

Not checked
-----------

* Other seeds and periods than the run lists give. The effect follows from
  the order of waits and delays, which the seed does not change, but the
  sweep's phases do depend on the seed and ``fb_ppm``.
* Verilator versions other than 5.046, and multithreaded Verilator models.
* The D and E benches, and the 135 MHz grade's runs.

Commands
--------

With ``include flow/event_wait.mk`` in the Makefile (or
``make -f Makefile -f flow/event_wait.mk`` without it), on cores 0 to 3. C's
and dpd5's trees must exist (``build/eco_c/tree``, ``build/dpd5/tree``), and
are not rebuilt.

.. code-block:: text

   make event-wait           # minimal module and 45 runs, four builds a run, then the summary
   make event-wait-before    # the same on the committed bench, under build/event_wait/before
   make event-wait-counted   # A0's runs with counted waits, in Verilator
   make event-wait-bad       # the summary must fail on a wrong expectation and a cut log

The figures of the repaired bench and of the committed one came from ``make
event-wait`` and ``make event-wait-before``, with ``EVENT_WAIT_CPUS=8-10`` and
``EVENT_WAIT_DIR`` outside the checkout. ``make event-wait-bad`` then passed
on the repaired bench's logs.

``make event-wait`` took about six minutes from clean (the Verilator builds
and runs under four, the four-state runs two) and ended with
``event-wait: 0 faults``. Its summary is in ``build/event_wait/summary.txt``,
one line per minimal case and simulator and per run and simulator, for
example:

.. code-block:: text

   min verilator class_fraction: 3 waits, 3 short, 0 long, early
   bench a0 verilator +test=reset_sweep +seed=8: PASS, 38220 cycles, 38 of 4728 waits short (line:count 1420:1 2263:10 2267:7 2277:10 2294:5 2298:5), 4 of 10 sweep fb_rst_n falls within 0.3 ns before clk; unchanged bench PASS, 38220 cycles
   bench a0 four-state +test=reset_sweep +seed=8: PASS, 38252 cycles, 0 of 4727 waits short, 0 of 10 sweep fb_rst_n falls within 0.3 ns before clk; unchanged bench PASS, 38252 cycles
   counted a0 reset_sweep: 10 of 10 sweep fb_rst_n falls within 0.3 ns before clk
