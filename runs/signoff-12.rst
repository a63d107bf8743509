Run signoff-12: release 1.2 closing run, all six configurations in one make signoff
===================================================================================

A clean clone of commit 4cb8022 beside the locked limits, ``build/`` a link to the build folder
of run replaywords-4, OpenROAD at 8 threads. The inputs of every configuration at 4cb8022 are
those of commit 7a2a4b5, at which the README declares release 1.2; the commits between them
change only the README and run records. The script of the run:

.. code-block:: text

   make -j6 signoff
   make -j6 release

Both were started at 00:47 and 00:48 UTC; the ``flock`` slots of the Makefile let two sign-off
runs go at a time, so the release bars waited for the sign-off runs of their slot.
``make signoff`` ran without ``--record``, so each configuration's ``record`` check compared its
figures with ``runs/signoff.csv`` as committed.

What was built
--------------

Nothing. Every flow stage and ECO step kept its database, since its key (the content of its
inputs and scripts) was unchanged: the flow of release 1.0, revision B's ECO, release 1.1's ECO
on both revisions, the patched copy's synthesis, and the six steps of release 1.2's ECO (edit,
two repair rounds, area, clock gates, final) on both revisions. The final databases are those
that runs signoff-11 (releases 1.0 and 1.1) and replaywords-4 (release 1.2) signed off. Their
GDS files read these sha256 prefixes: ``3aaa7c7d`` and ``3b40c43b`` (release 1.0, base and
revision B), ``43fa38a2`` and ``d17db24e`` (release 1.1), ``edc86c47`` and ``fbc1f74e`` (release
1.2). The first four equal those of run signoff-11, which built them from an empty folder.

Sign-off
--------

``make -j6 signoff`` ran from 00:47 to 03:16 (2 h 29 min), exit 0, three runs in each slot:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_replaywords: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_replaywords: 31 passed; not applicable: rebuilt, levels, faults
   signoff: 10 passed, 0 failed
   signoff-revb: 6 passed, 0 failed
   signoff-wordflags-base: 6 passed, 0 failed
   signoff-wordflags-revb: 8 passed, 0 failed
   signoff-replaywords-base: 6 passed, 0 failed
   signoff-replaywords-revb: 8 passed, 0 failed
   signoff: base passed
   signoff: revb passed
   signoff: wordflags_base passed
   signoff: wordflags_revb passed
   signoff: replaywords_base passed
   signoff: replaywords_revb passed

Every figure that ``runs/signoff.csv`` holds equals this run's, to the six digits that the file
keeps. Release 1.2's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at slow, typical, fast (``func``)
     - +0.251, +2.287, +3.246 ns
     - +0.325, +1.787, +2.564 ns
   * - Hold at fast (worst of both modes)
     - +0.066 ns
     - +0.066 ns
   * - Disturbance against release 1.1 (sign-off goal, at most 2%)
     - 0.324%
     - 0.327%
   * - Cells (buffers and ties aside)
     - 55,742
     - 55,742
   * - Utilization (own floorplan check)
     - 56.84%, 1,032,334 um2
     - 56.84%, 1,032,310 um2
   * - CLK insertion, skew at slow (own clock report)
     - 2.671, 0.518 ns
     - 2.674, 0.519 ns

The own checks of releases 1.0 and 1.1 read the figures of run signoff-11: utilization 56.82%,
56.85%, 56.98% and 57.00%, and CLK insertion and skew at slow 2.655 and 0.506 ns (release 1.0)
and 2.660 and 0.511 ns (release 1.1) on the base revision.

Release bars
------------

``make -j6 release`` ended at 04:10, exit 0. Its six runs went two at a time in the slots, the
first pair at 03:07, as the last sign-off runs left the slots, each in about 20 minutes, and all
six passed on the recorded file:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_replaywords: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_replaywords: 31 passed; not applicable: rebuilt, levels, faults
   release: base passed
   release: revb passed
   release: wordflags_base passed
   release: wordflags_revb passed
   release: replaywords_base passed
   release: replaywords_revb passed

Not run
-------

* A build from an empty folder. The flow, revision B's ECO and release 1.1's ECO last ran from
  empty in run signoff-11. Release 1.2's ECO steps ran in this build folder over runs
  replaywords-2 to replaywords-4, each under the scripts whose content its key holds; run
  replaywords-5 then ran them from the edit to the final step in one invocation, in a copy of
  this build folder, and got the same bytes.
* ``make views`` and ``make ports``: release 1.2's ran in run replaywords-4 on these databases,
  releases 1.0 and 1.1's in run signoff-11.
* CI: it ran on a clean clone of e0003d5 in run replaywords-4 (22 of 22), whose tested inputs
  are those of 4cb8022.
