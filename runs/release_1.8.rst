Release 1.8
===========

Release 1.8 is commit 537130f. It hands over the eight levels of Release
1.7.1 and the three FIFO steppings ``dpd5_1``, ``dpd_e1`` and
``dpd_135_1``, which make D1's change on ``dpd5``, ``dpd_e`` and the grade
and replace them (record *FIFO steppings of dpd5, dpd_e and the grade*).
The testbench's run ``fb_reset_edge`` holds 42 buffers, six of them
re-armed just before the fall, and the timed shell gives the entry gates
whose enable ``fb_rst_n`` forces the feedback domain.

Runs
----

A clean checkout of 537130f beside the locks, with an empty build folder
and an empty home folder, ran ``make signoff SIGNOFF_ARGS=--release`` and
then ``make views`` on 15 cores, as one script, with nothing run by hand in
its folder. Memory in use was sampled every 5 s with ``free -m``.

* ``make signoff`` ran every step as one command, from 00:47:12 to 02:47:52
  UTC on 2026-12-26 (2 hours 0 minutes 40 seconds). The steppings' step ran
  between D1's and the timed step, which ran from 01:57:51 to 02:47:52.
* Memory in use peaked at 37,261 MiB at 00:59:41, in the first step, 77.1%
  of the machine's 48,327 MiB, inside the 80% bound.
* It ended with an error on the listed misses only: ``g135-clocks``,
  ``dpd_135_1-clocks``, ``four-state-netlists`` (the zero-delay netlist run
  of ``fb_reset_edge`` on ``dpd_e1`` and ``dpd_135_1``) and the glitch
  checks of D, ``dpd_e``, D1 and ``dpd_e1`` with the glitch table that sums
  them.
* D1's checks ran the netlist run on every level of its list, which at this
  commit held the steppings, so D1's step also ended on
  ``four-state-netlists``, for the steppings' netlists. Commit 990d9b3
  limits D1's checks to D's and D1's netlists, which both gave their
  expected verdict in this run.
* ``make views`` followed in the same script, from 02:47:52 to 03:22:56
  UTC (35 minutes 4 seconds), and ended without error.

.. code-block:: text

   make[3]: *** [flow/dpd_135.mk:96: g135-clocks] Error 2
   make[3]: *** [flow/fifo_stepping.mk:268: dpd_135_1-clocks] Error 1
   make[4]: *** [flow/fb_reset_errata.mk:86: fb-reset-netlist-dpd_e1] Error 1
   make[4]: *** [flow/fb_reset_errata.mk:86: fb-reset-netlist-dpd_135_1] Error 1
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_d] Error 1
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_e] Error 1
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_d1] Error 1
   make[4]: *** [tools/glitch.mk:135: glitch-dpd_e1] Error 1
   make[4]: *** [tools/glitch.mk:164: glitch-table] Error 1

Sign-off
--------

The sign-off command passed all eleven levels at the release bars, each
compared with its record in ``runs/signoff.csv`` and each passing the lock
check:

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_d1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_135_1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_e1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5_1: 31 passed; not applicable: rebuilt, levels, faults

Every base matched its release digests before its stepping ran, and every
other project check passed: each stepping's XOR, equivalence, spare check
and its bad case, reset race and its two bad cases, floorplan, feed points,
scan shift and simulator suite (99, 99 and 54 runs); D1's checks, lockstep
and ``fb_reset_edge`` on every level's RTL, where it failed on A0, B, C,
the grade, ``dpd5``, D and ``dpd_e`` and passed on D1 and the steppings.

Timed runs
----------

.. list-table:: Timed step of Release 1.8
   :header-rows: 1

   * - check
     - result
   * - timed bench runs, slow and fast
     - 110 of 110, 10 on each level
   * - feedback reset sweep, 160 falls a corner
     - D1, ``dpd5_1``, ``dpd_e1`` and ``dpd_135_1`` pass at both corners,
       bad case fails
   * - timed scan shift
     - 22 of 22, 2 on each level, bad case fails
   * - directed synchronizer runs
     - 176 of 176, 16 on each level, both bad cases fail
   * - judge's committed cases and their bad case
     - 27 of 27 verdicts, bad case fails
   * - SRAM pin hold
     - D 21 of 21, D1 24 of 24, ``dpd_e`` 24 of 24, mutant 104 caught
   * - glitch power
     - D, ``dpd_e``, D1 and ``dpd_e1`` over 62.9 mW, every other level
       unjudged

.. code-block:: text

   dpd_d    power_mw  60.8108 excess  14.9620 sum  75.7728 over
   dpd_e    power_mw  62.1095 excess  16.6234 sum  78.7329 over
   dpd_d1   power_mw  60.8135 excess  14.9572 sum  75.7707 over
   dpd5_1   power_mw  92.8659 excess  19.9281 sum 112.7940 -
   dpd_e1   power_mw  62.1154 excess  16.6255 sum  78.7410 over
   dpd_135_1 power_mw  91.4092 excess  15.8793 sum 107.2885 -

Views
-----

``make views`` built the views of all eleven levels. All 144 digests of
Release 1.7.1 and the 54 digests of the steppings that *Releases* gives
were reproduced, and no view check failed. The digests stand in
*Releases*, section Hand-off views.
