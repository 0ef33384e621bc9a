Release 1.7.1
=============

Release 1.7.1 is commit 1c1ac70. It hands over the eight levels of Release
1.7 unchanged (no RTL, layout, limit or view changed) and adds to their
checks:

* the timed judge's committed cases, which read rows in
  ``tests/cases/timed_judge`` for rules a to f in both domains, and the
  judge without the two rule parts that no run used (record *Timed
  gate-level simulation and glitch power*, section Judge cases and the
  rules in use);
* D1's reset race with sign-off's derates set by the check itself, beside
  the nominal lead (record *Revision D1*, section Reset race);
* D1's timed scan shift and directed synchronizer runs in the timed step
  (record *Revision D1*, section Timed scan shift and synchronizer runs).

Runs
----

A clean checkout of 1c1ac70 beside the locks, with an empty build folder
and an empty home folder, ran ``make signoff SIGNOFF_ARGS=--release`` and
then ``make views`` on 15 cores, as one script, with nothing run by hand in
its folder. Memory in use was sampled every 5 s with ``free -m``.

* ``make signoff`` ran every step as one command, from 12:02:45 to 14:17:20
  UTC on 2026-12-25 (2 hours 14 minutes 35 seconds). The timed step ran
  from 13:25:46 to 14:17:20.
* Memory in use peaked at 37,162 MiB (36.3 GiB) at 12:23:52, in the first
  step, where A0, B, C, ``dpd5`` and D run side by side. That is 76.9% of
  the machine's 48,327 MiB, inside the 80% bound, so the lanes were kept as
  they are. Release 1.7's peak, given there as 37.2 GB, was 37,154 MiB in
  the same step.
* It ended with an error on the listed misses only: the grade's clock
  check (``g135-clocks``) and the glitch checks of D, ``dpd_e`` and D1
  (``d-glitch-power``, ``e-glitch-power``, ``d1-glitch-power``), with the
  glitch table that sums them. No other target failed.
* ``make views`` followed in the same script, from 14:17:20 to 14:57:50
  UTC (40 minutes 30 seconds), and ended without error.

.. code-block:: text

   make[3]: *** [flow/dpd_135.mk:96: g135-clocks] Error 2
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_d] Error 1
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_e] Error 1
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_d1] Error 1
   make[4]: *** [tools/glitch.mk:164: glitch-table] Error 1
   timed runs end 2026-12-25T14:17:20Z

Sign-off
--------

The sign-off command passed all eight levels at the release bars, each
compared with its record in ``runs/signoff.csv`` and each passing the lock
check:

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults

Every project check of Release 1.7 passed again, but ``g135-clocks``. D1's
reset race printed its derated and nominal leads, and both of its bad cases
failed:

.. code-block:: text

   race: slow derated, enable latest 0.787 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 1.362 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.575 ns
   race: fast derated, enable latest 0.270 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 0.526 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.256 ns
   race: slow nominal, enable latest 0.749 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 1.434 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.684 ns
   race: fast nominal, enable latest 0.258 ns at u_fb_fifo.g_entry[6].u_gate.u_cell/GATE, reset earliest 0.554 ns at u_fb_fifo.sample_i[12]$_DFF_PP0_/RESET_B, lead 0.296 ns
   RACE PASS: with sign-off's derates the feedback reset forces every entry enable low before the write side's registers clear, at both corners

D1's simulator suite passed 99 of 99 runs, its lockstep against C 48 of 48
with both planted differences caught, and the run ``fb_reset_edge`` failed
on every earlier level and passed on D1, as each must.

Timed runs
----------

.. list-table:: Timed step of Release 1.7.1
   :header-rows: 1

   * - check
     - result
   * - timed bench runs, slow and fast
     - 80 of 80, 10 on each level
   * - D1's feedback reset sweep, 160 falls a corner
     - pass at both corners, bad case fails
   * - timed scan shift
     - 16 of 16, 2 on each level, D1's included, bad case fails
   * - directed synchronizer runs
     - 128 of 128, 16 on each level, D1's included, both bad cases fail
   * - judge's live bad cases, committed cases, and their bad case
     - pass, 27 of 27 verdicts, bad case fails
   * - reset to output and its bad case
     - every level within 8.5 ns, 7.0 ns fails
   * - SRAM pin hold
     - D 21 of 21, D1 24 of 24, ``dpd_e`` 24 of 24, mutant 104 caught in 18 of 24
   * - glitch power
     - equal to Release 1.7 on every level, D, ``dpd_e`` and D1 over 62.9 mW

.. code-block:: text

   TIMED PASS dpd_d1 scan slow_1p08V_125C
   TIMED PASS dpd_d1 scan fast_1p32V_m40C
   CASES PASS 27 of 27 verdicts as expected
   timed-judge-cases-bad: f_feedback's inside row, moved 200 ns past its window, failed the cases, as it must
   dpd_d    power_mw  60.8108 excess  14.9620 sum  75.7728 over
   dpd_e    power_mw  62.1095 excess  16.6234 sum  78.7329 over
   dpd_d1   power_mw  60.8135 excess  14.9572 sum  75.7707 over

Views
-----

``make views`` built and checked the views of all eight levels, and none
of the 464 view checks failed. Each level's ``SHA256SUMS`` equals Release
1.7's file byte for byte, so all 144 digests (18 files on each of A0, B, C,
the grade, ``dpd5``, D, ``dpd_e`` and D1) were reproduced, and every file
matches its digest.

Not run or not checked
----------------------

* The feedback part of the judge's rule f rests on D's feedback reset
  sweep, which no release runs. The committed case ``f_feedback`` holds one
  of its rows.
* The open items of *Open items and known weaknesses* stand.
