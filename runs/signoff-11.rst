Run signoff-11: release 1.1 closing run repeated, with make release in one invocation
=====================================================================================

A clean clone of commit 9b592eb beside the locked limits, ``build/`` a link to an empty folder,
OpenROAD at 8 threads, nothing else on the machine but short bench runs. Commit 9b592eb gives
whole sign-off runs two ``flock`` slots, so that at most two run at once under any ``make -j``,
since four side by side ran out of memory in run signoff-10. The script of the run:

.. code-block:: text

   make -j4 signoff
   make -j4 release
   make views
   make ports

``make signoff`` ran without ``--record``, so each configuration's ``record`` check compared its
figures with ``runs/signoff.csv`` as committed, release 1.1's lines included.

Results
-------

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   signoff: base passed
   signoff: revb passed
   signoff: wordflags_base passed
   signoff: wordflags_revb passed
   release: base passed
   release: revb passed
   release: wordflags_base passed
   release: wordflags_revb passed

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End
     - Result
   * - ``make -j4 signoff``
     - 07:25
     - 10:21 (2 h 56 min)
     - all four configurations pass, own checks 10, 6, 6 and 8 of each
   * - ``make -j4 release``
     - 10:21
     - 10:50 (29 min)
     - all four pass, two at a time
   * - ``make views``
     - 10:50
     - 11:07
     - views of all four built and read back, each comparison also failing on its bad input
   * - ``make ports``
     - 11:07
     - 11:12
     - port timing of all four at every corner

Stage times: synthesis 55 s, placement 189 s, scan 60 s, clock trees 324 s, global route 474 s,
detailed route 2,062 s, ECO 1,770 s, final 121 s; revision B's ECO 1,281 s; the release 1.1 ECO
2,483 s on the base revision and 2,324 s on revision B. The sign-off runs took 2,278, 2,192,
1,904 and 1,675 s.

Every figure of every configuration equals that of run signoff-10, and so do the files. The
final DEF and GDS of each of the four databases and the patched copy's synthesis have the same
sha256 as in run signoff-10, on a build from empty, so release 1.1 repeats byte for byte as
release 1.0 does (GDS ``3aaa7c7d...`` base 1.0, ``3b40c43b...`` revision B 1.0, ``43fa38a2...``
base 1.1, ``d17db24e...`` revision B 1.1). The own checks read the same figures: utilization
56.82%, 56.85%, 56.98% and 57.00% (1,035,248 um2, 4 um2 under the top of the range), CLK
insertion 2.655 and 2.660 ns and skew 0.506 and 0.511 ns at slow for releases 1.0 and 1.1 of
the base. ``make ports`` printed exactly what it printed in run signoff-10, and ``check_views``
read 118 clock-to-output arcs on each view, latest 3.874 / 2.452 / 1.673 ns for release 1.1.

The bench of release 1.1 at commit 5f18d10
-------------------------------------------

Commit 5788b22 added two parts to release 1.1's bench, the case ``detector_taps`` and an
``rst_n`` sweep over a replay's end (run mutants-3). They change ``eco/wordflags/bench.patch``,
``eco/wordflags/model.patch`` and a new case folder, which release 1.1's sign-off reads, and
nothing that the ECOs read: the patched copy's synthesis came out the same, so neither ECO ran
again. At 10:56, with ``make views`` at work on files that did not change, the clone was moved
to commit 5f18d10 and release 1.1's sign-off and release bars were run again in the same build:

.. code-block:: text

   make -j4 signoff-wordflags-base signoff-wordflags-revb
   make -j4 release-wordflags_base release-wordflags_revb

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
   PASS  gatesim      24 of 24 items passed, 475 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   signoff-wordflags-base: 6 passed, 0 failed
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   signoff-wordflags-revb: 8 passed, 0 failed
   release-wordflags_base: 1 passed, 0 failed
   release-wordflags_revb: 1 passed, 0 failed

Both sign-off runs passed by 11:32 and both release bars by 11:45, with every figure equal to
the record. In the bench's logs ``top_rate_offset`` ran ``detector_taps`` (704 words) and
``resets`` had its START answered OKAY before the reset at 35 of 40 offsets. Release 1.0's
configurations read none of the changed files and were not run again at 5f18d10.

Not run or not judged
---------------------

The closing run's ``make signoff`` and ``make release`` ran at 9b592eb in one invocation each.
At commit 5f18d10, release 1.1 of both revisions was signed off and passed its release bars in
the same build, but not from an empty folder and not in one ``make signoff`` with release 1.0.
What the sign-off command leaves out is as listed in run signoff-8.
