Release 1.7
===========

Release 1.7 is commit 118edf2. It hands over A0, B, C, the 135 MHz grade,
``dpd5``, D and ``dpd_e`` as in Release 1.6, and adds revision D1, the
metal-only stepping of D that fixes the feedback FIFO's last word (record
*Revision D1*). The testbench is the repaired one (record *Event waits of
the bench in Verilator*), so every level's sign-off ran it.

Runs
----

A clean checkout of 118edf2 beside the locks, with an empty build folder
and an empty home folder, ran ``make signoff SIGNOFF_ARGS=--release`` and
then ``make views`` on 15 cores and 47 GiB, as one script, with nothing run
by hand in its folder.

* ``make signoff`` ran every step as one command, from 08:48:17 to
  10:53:40 UTC on 2026-12-25 (2 hours 5 minutes 23 seconds). The timed step
  began at 10:06:20. The machine's memory in use peaked at 37.2 GB, in the
  second step.
* It ended with an error, on the three listed misses and on one check that
  is not listed: the judge's bad cases (``make timed-judge-bad``). Its case
  of rule f on the grade takes a feedback-domain clock gate's row from the
  grade's fast reset sweep, and with the repaired bench no run leaves such a
  row, so the case found none and failed, as a check that can't run must.
  Commit 1de2e0b takes that case from ``dpd_e``'s reset sweep instead. Run
  from the checkout at 1de2e0b on this release's own timed runs
  (``make timed-judge-bad TIMED_DIR=`` the release's folder), every case
  passed. The release was not run again as a whole.
* ``make views`` followed in the same script, from 10:53:40 to 11:29:05 UTC
  (35 minutes 25 seconds), and ended without error.

Sign-off
--------

The sign-off command passed all eight levels at the release bars, each
compared with its record in ``runs/signoff.csv`` (18 record items each) and
each passing the lock check:

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_d1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults

Every project check of Release 1.6 passed, but the grade's clock check, the
listed miss ``g135-clocks``. D1's checks all passed: identity of D, XOR
below Metal1, equivalence, floorplan, spares and their bad case, clocks,
feed points, the reset race and its bad case, scan shift, the simulator
suite (99 of 99), the run ``fb_reset_edge`` (passing on D1's RTL and
netlist, failing on every earlier level, as each must) and the lockstep
against C (48 of 48, both planted differences caught).

Timed runs
----------

* Delays, clock arrivals and reset-to-output times of all eight levels,
  within 8.5 ns (D1 at most 6.825 ns at the slow corner), and the bound's
  check failing on 7.0 ns.
* 80 of 80 timed runs of the bench, 10 on each level. The counts under the
  rules differ from Release 1.6's where the repaired bench moved the resets
  (the reset sweep's falls now land 10 to 250 ps before a ``clk`` edge).
  D1's runs, judged without rule e:

  .. code-block:: text

     PASS fast_1p32V_m40C reset_sweep a=763 b=0 c=20+0 d=0 e=0 f=0 wall=158s
     PASS slow_1p08V_125C reset_sweep a=1562 b=0 c=14+0 d=0 e=0 f=0 wall=162s

* D1's feedback reset sweep at both corners, 160 falls each, every DONE
  buffer's last 256 samples read back, and its bad case failing:

  .. code-block:: text

     PASS slow_1p08V_125C sweep a=6 b=0 c=53+2 d=0 e=0 f=0 ABORTED_2046:20 ABORTED_2047:32 ABORTED_2048:32 DONE_2048:76 wall=379s
     PASS fast_1p32V_m40C sweep a=0 b=0 c=0+2 d=0 e=0 f=0 ABORTED_2046:20 ABORTED_2047:32 ABORTED_2048:32 DONE_2048:76 wall=375s

* Timed scan shift and the directed synchronizer runs, and their bad
  cases, as in Release 1.6.
* SRAM pin hold: D 21 of 21, D1 24 of 24, ``dpd_e`` 24 of 24, and mutant
  104 caught in 18 of 24 runs.
* Glitch power, each level tied to sign-off's price as before. D, D1 and
  ``dpd_e`` miss the 62.9 mW goal, the listed misses ``d-glitch-power``,
  ``d1-glitch-power`` and ``e-glitch-power``:

  .. code-block:: text

     dpd_d    power_mw  60.8108 excess  14.9620 sum  75.7728 over
     dpd_e    power_mw  62.1095 excess  16.6234 sum  78.7329 over
     dpd_d1   power_mw  60.8135 excess  14.9572 sum  75.7707 over

  The other levels' figures equal Release 1.6's (A0 92.79, B 92.84, C
  92.82, the grade 107.28, ``dpd5`` 112.79 mW).

Views
-----

``make views`` built and checked the views of all eight levels. Each
``SHA256SUMS`` of A0, B, C, the grade, ``dpd5``, D and ``dpd_e`` equals
Release 1.6's file byte for byte (126 digests). D1's 18 digests equal those
in the README's views table, which came from ``make views-dpd_d1`` on the
stepping of commit fe486ae in the working folder. None of the 464 view
checks failed.
