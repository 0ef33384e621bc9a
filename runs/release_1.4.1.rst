Release 1.4.1
=============

Release 1.4.1 is commit 57cdf57. It hands over A0, B, C, the 135 MHz grade,
``dpd5`` and D exactly as Release 1.4, and changes only how ``make signoff``
builds them.

The fault
---------

Release 1.4's ``make signoff`` could stop before B's and the grade's runs.
Its first step ran the levels' makes side by side, and each of them built
whatever it read and found missing: A0's synthesis and every stage of A0's
layout started twice, from the top make and from D's, into the same files.
``a0-check`` wrote ``build/eco_b/a0_expected.sha256`` and
``a0_found.sha256``, and B's, C's, ``dpd5``'s and D's makes ran it at the
same time, so one could truncate the files while another compared them:

.. code-block:: text

   A0 CHECK FAIL: build/pnr differs from the released A0 in runs/a0_identity.sha256
   Binary files build/eco_b/a0_expected.sha256 and build/eco_b/a0_found.sha256 differ

The run recorded in *Release 1.4* passed by the order in which its jobs
happened to run. Its released files are sound, since a later clean run of
every level reproduced every figure and view digest.

The fix
-------

Commit 57cdf57 (after the lock's new limits file in d8ac45c):

* ``make signoff`` first builds, in one make without parallel jobs, what
  more than one level reads: A0's synthesis, layout and GDS, B's patched
  tree, design and layout, and C's patched tree and design, then checks A0
  against its release digests. The Makefile gives the reason.
* Each level that reads A0 checks it in a folder of its own
  (``a0-check-b``, ``-c``, ``-d``, ``-135``), so no two checks share a file.
* The syntheses of B, ``dpd5``, D and the grade run before their layout
  stages, so that sign-off's own call of synthesis does not build the
  netlist at the same time as the layout's.

Runs
----

A clean checkout of 57cdf57 beside the locks (so that the lock check
applies), with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` twice.

The first run stopped after 65 minutes on ``dpd5``'s mutant check, which
could not start one of its bench runs:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1358 s
           error run: the bench did not start: prlimit: failed to execute
           .../dpd5/signoff/mutants/bench0/test=workload,seed=1.sh: Text file busy

The sign-off command had just written the script it was executing. This is
a fault of the command's run under load, not of the design, and the same
check passed in every other run of ``dpd5``. Make stopped before the grade,
so the run does not count as the release.

The second run, from a new clean checkout, is Release 1.4.1. ``make
signoff`` took 100 minutes 36 seconds on 15 cores, which were shared for
most of it with the layout and sign-off runs of ``dpd_e`` and a CI run.
Each of A0's stages ran once in its log: synthesis, floorplan, grid,
placement, tree, global route, route, hold, final and GDS, one line each.
A0's release check passed fourteen times, each in its caller's folder, and
B's twice.

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_135: 31 passed; not applicable: rebuilt, levels, faults

Every project check passed: the layout checks, scan shift, equivalence and
benches of every level, the known mutants (8 of 9 runs fail on the FIFO
mutant in both simulators), C's bench failing on B's RTL (15 of 18),
D's bench (94 of 94), D's lockstep (42 of 42) with both planted differences
caught. Make ended on the grade's listed insertion miss alone (the row
``g135-clocks`` of the pending list):

.. code-block:: text

   FAIL  clk_insertion: latest 1.529 ns at spare_124_sdfrbpq_1_0/CLK, limit 1.480 ns
   make: *** [Makefile:169: signoff] Error 2

Against Release 1.4
-------------------

* Every figure of every level's ``report.json`` equals Release 1.4's, but
  the wall time of the RTL simulation.
* The routed DEF, netlist and GDS of C, the grade, ``dpd5`` and D equal
  Release 1.4's byte for byte, and A0's and B's equal their release digests.
* ``make views`` then passed for all six levels in 60 minutes 32 seconds,
  and the ``SHA256SUMS`` of A0, B, C, the grade, ``dpd5`` and D equal
  Release 1.4's file for file, all 108 digests of the README.
