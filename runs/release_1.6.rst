Release 1.6
===========

Release 1.6 is commit 33a06e7. It hands over A0, B, C, the 135 MHz grade,
``dpd5``, D and ``dpd_e`` as in Release 1.5, unchanged, and adds the timed
gate-level runs of every level, the glitch power of every level with the
goal check of D and ``dpd_e``, and the SRAM pin-hold assertions (record
*Timed gate-level simulation and glitch power*).

Runs
----

A clean checkout of 33a06e7 beside the locks, with an empty build folder
and an empty home folder, ran ``make signoff SIGNOFF_ARGS=--release`` and
then ``make views`` on 15 cores and 47 GiB. The run did not go through as
one command:

* ``make signoff`` stopped after 35 minutes 42 seconds (02:28:13 to
  03:03:55 UTC on 2026-12-25), in its second step. A0, B, ``dpd5`` and D
  had passed their whole runs and their project checks, and C's lane
  stopped before its sign-off on a false ``A0 CHECK FAIL``. B's and C's
  lanes both reach ``a0-check-b`` through B's layout, and one compared a
  digest file that the other was writing; every other A0 check of the run
  passed, 20 in all. The make file then stopped every later step. Commit
  82870cc makes each check write its own files and rename them, and commit
  0482c8d lets every step of ``make signoff`` run after a failure in an
  earlier one; neither changes a design file or a figure.
* The release script went on to ``make views``, which took 54 minutes 41
  seconds (to 03:58:37 UTC) beside the steps below. It brought the layouts
  up to date first and so built the grade's and ``dpd_e``'s layouts, from
  03:04 to 03:07 UTC, before their sign-off runs.
* In the same folder, with the same empty home folder, the steps that had
  not run were started by hand from 03:19:08 UTC: ``make -j3 -k signoff-c
  signoff-135 signoff-e SIGNOFF_ARGS=--release`` (41 minutes 50 seconds, to
  04:00:58 UTC), then ``make signoff-timed`` (63 minutes 5 seconds, to 05:04:03 UTC).

No figure was taken from a run outside this folder.

Sign-off
--------

The sign-off command passed all seven levels at the release bars, each
compared with its record in ``runs/signoff.csv`` (112 figures, each equal),
and each passed the lock check against the locked limits:

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults

Every project check of Release 1.5 passed with the same counts, but the
grade's clock check, the listed miss of every release since 1.1
(``g135-clocks`` in ``tb/pending``):

.. code-block:: text

   make[2]: *** [flow/dpd_135.mk:96: g135-clocks] Error 2
   make: *** [Makefile:231: signoff-135] Error 2

Timed runs
----------

The timed step passed every run and check but the glitch goal, the new
listed misses of D and ``dpd_e``:

* delays, clock arrivals and reset-to-output times of all seven levels,
  within 8.5 ns, and the bound's check failing on 7.0 ns, as it must;
* the 70 timed runs of the bench (10 of 10 on every level) with the same
  counts under each rule as the record, and the shell's reset-to-output
  assertion failing D's run on 1.0 ns, as it must;
* timed scan shift (14 runs) and the directed synchronizer runs (112), and
  their bad-input runs failing, as they must;
* the SRAM pin-hold runs, D 21 of 21 and ``dpd_e`` 24 of 24, and mutant
  104 caught in 18 of 24 runs;
* glitch prices of every level equal to the record's, each tied to
  sign-off within 0.001%, and the goal check failing on D (75.7728 mW) and
  ``dpd_e`` (78.7329 mW):

.. code-block:: text

   GLITCH EXCESS FAILED: dpd_d: 75.7728 mW is over 62.9 mW; dpd_e: 78.7329 mW is over 62.9 mW
   timed runs end 2026-12-25T05:04:03Z

The step took 63 minutes 5 seconds, and the machine's memory in use peaked
at 6.8 GB in it, against 32.4 GB in the sign-off runs (record *Timed
gate-level simulation and glitch power*, section Time and memory).

Views
-----

``make views`` wrote the 18 views of each of the seven levels and passed
their checks. All 126 digests equal those of Release 1.5, which the README
lists.

Open items
----------

The README's open items stand, with these from this release: D's and
``dpd_e``'s power with glitches over the goal (``d-glitch-power``,
``e-glitch-power``), the feedback capture's last word at a feedback reset
(``fb-reset-last-word``), the tables' read address left out of the SRAM
pin-hold assertion (``sram-hold-table-address``), the upper bound of the
glitch excess not measured, and a ``make signoff`` that did not run as one
command in this release.
