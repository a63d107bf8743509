Run signoff-10: the closing run of release 1.1 (runs route-13, revb-6, wordflags-6, wordflags-7)
================================================================================================

A clean clone beside the locked limits, ``build/`` a link to an empty folder, OpenROAD at 8
threads, work runs of run wordflags-5 beside it. The script of the run:

.. code-block:: text

   make -j4 signoff WORDFLAGS_SIGNOFF_ARGS=--record
   make -j4 release
   make views
   make ports

How it ran
----------

#. The first start, at commit 01620cf, was stopped after 70 minutes in the flow's ECO stage:
   run wordflags-5 had shown that its Makefile wrote the round copy through the ``build/`` link,
   which patch refuses, so its release 1.1 steps would have failed. Make had read that Makefile
   already, so the run was started again, at 01:43 UTC, from an empty folder at commit 0fd6e7e.
#. At 02:55, during the flow's ECO stage and before any step of release 1.1 had started, the
   clone was moved to commit 92aa68d, which changes ``eco/wordflags/cone_patch.py``,
   ``eco/wordflags/round.patch`` and a document (findings 2 to 4 of run wordflags-5). No stage
   of release 1.0 reads those files, the Makefile did not change, and the release 1.1 ECO
   hashed its scripts when it started (03:20 for the base, 03:52 for revision B). Both release
   1.1 ECOs therefore ran the scripts of 92aa68d, and ``make`` ran as one invocation to the
   end.
#. The clone's ``signoff/pending`` still held the two rows of run signoff-9, both the project's
   own items, named for no check of the sign-off command; the commit that records this run
   empties it, since both items are closed.
#. The views of the four databases were built while the sign-off runs went on (``make views
   REVISIONS=...`` at low priority, once each database was written); ``make views`` after the
   release bars found them up to date. ``make ports`` was also run once early, at 05:30, and
   again by the script, with the same figures.

Release 1.0, rebuilt from empty (runs route-13 and revb-6)
----------------------------------------------------------

The flow: synthesis 48 s, placement 229 s, scan 63 s, clock trees 356 s, global route 512 s,
detailed route 2,550 s, ECO 1,971 s, final 113 s; revision B's ECO 1,514 s. The final DEFs of
both revisions equal those of the work build of run wordflags-5, which was built from empty on
the same machine, and the GDS files have the bytes that run handoff-1 recorded (sha256
``3aaa7c7d...1128`` for the base, ``3b40c43b...9ca5`` for revision B), on a machine other than
that run's.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 10 passed, 0 failed
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff-revb: 6 passed, 0 failed

Every figure of release 1.0 equals the record (setup +0.422 and +0.286 ns at slow, hold +0.065
ns at fast, power 49.83 mW, IR drop 0.159%); the own clock report read CLK insertion 2.655 /
1.702 / 1.163 ns and skew 0.506 / 0.311 / 0.204 ns, as in route-11.

Release 1.1 ECOs (runs wordflags-6 and wordflags-7)
---------------------------------------------------

Both ran the edit of commit 92aa68d: 72 changed inputs, 151 logic cells copied, 63 layout nets
reused as proved equal and 9 as complements, 1,552 proofs refuted, 25 new registers of drive 2,
9 split buffers.

.. list-table:: The flow's own extraction
   :header-rows: 1

   * - Figure
     - Base (wordflags-6)
     - Revision B (wordflags-7)
   * - Setup at slow after the edit, after round 1, final (ns)
     - -1.052, +0.149, +0.149
     - -0.884, +0.128, +0.128
   * - Hold at fast, final (ns)
     - +0.051
     - +0.051
   * - Slew, capacitance, fanout misses after the edit; final
     - 0, 0, 0; 0, 0, 0
     - 0, 0, 0; 0, 0, 0
   * - Nets rerouted by the edit, round 1, round 2
     - 382, 29, 0
     - 384, 25, 0
   * - Antenna diodes (edit; rounds)
     - 6; none needed
     - 6; none needed
   * - Cells added, removed, moved, resized (ECO's count)
     - 222, 65, 3, 5 (0.326%)
     - 222, 65, 2, 4 (0.324%)
   * - Time
     - 2,608 s
     - 2,208 s

Both rounds' repairs stopped once on RSZ-0074, as in earlier rounds; the repair of timing then
ran, and the extraction judged the result. No clock cell was added, moved or resized.

Release 1.1 sign-off
--------------------

.. code-block:: text

   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etching_acd_wordflags: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS utilization: 56.98% (1034823 um2 of cells over 2997313 - 1181081 um2, routed range 55.0 to 57.0)
   signoff-wordflags-base: 6 passed, 0 failed
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etching_acd_revb_wordflags: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS utilization: 57.00% (1035248 um2 of cells over 2997313 - 1181081 um2, routed range 55.0 to 57.0)
   PASS sample inputs: 33 of 33 ports at 4.70 ns
   PASS decision outputs: 17 of 17 ports at 4.25 ns
   signoff-wordflags-revb: 8 passed, 0 failed
   signoff: base passed
   signoff: revb passed
   signoff: wordflags_base passed
   signoff: wordflags_revb passed

``make signoff`` ended with exit 0 at 05:50 UTC, 4 hours 7 minutes after its start.

The base revision: setup +0.309 / +2.289 / +3.247 ns and hold +0.162 / +0.138 / +0.065 ns at
slow / typical / fast; equivalence of all 6,390 registers' next states, 51 outputs and 2,642
macro inputs with the patched copy's synthesis; ``[frozen]`` clock tree, outline and pins with 0
changes (25 excepted); gate simulation 24 of 24; disturbance 0.317% by the goal; power 49.92
mW; IR drop 0.159%; clock pin slew 79.6 ps. The own clock report read CLK insertion 2.660 /
1.702 / 1.163 ns and skew 0.511 / 0.312 / 0.204 ns. The scan shift passed through all 8 chains
with the ECO's chain list (6,390 flops) and failed, as it must, with the released one (6,365 of
6,390 flops on its chains).

Revision B: setup +0.285 / +1.789 / +2.565 ns and hold +0.192 / +0.138 / +0.065 ns; the same
equivalence; ``[frozen]`` clock tree, outline, pins and the decision pins' order with 0 changes;
gate simulation 24 of 24; disturbance 0.316% by the goal; power 49.92 mW; IR drop 0.159%; clock
pin slew 79.6 ps; CLK insertion 2.660 / 1.702 / 1.163 ns and skew 0.510 / 0.311 / 0.204 ns;
budgets met at 4.70 and 4.25 ns and failing, as they must, on the base SDC. Its utilization,
1,035,248 um2 of cells, lies 4 um2 under the floorplan check's top of 57.0% (1,035,252 um2).

Port timing (``make ports``, one corner a session, sign-off's cell Liberty) of release 1.1, slow
/ typical / fast:

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision 1.1 (budget 3.40 ns)
     - Revision B 1.1 (4.70 and 4.25 ns)
   * - Sample inputs, setup; hold
     - +3.209 / +3.849 / +4.197; +0.284 / +0.156 / +0.065
     - +1.909 / +2.549 / +2.897; +0.284 / +0.156 / +0.065
   * - Decision outputs, setup; hold
     - +4.165 / +4.439 / +4.588; +0.340 / +0.192 / +0.112
     - +3.100 / +3.465 / +3.661; +0.477 / +0.267 / +0.156
   * - ``dec_ready``, setup; hold
     - +0.562 / +2.289 / +3.247; +1.163 / +0.681 / +0.401
     - +0.403 / +1.789 / +2.565; +0.977 / +0.565 / +0.330

A first reading of revision B's release 1.1 configuration
---------------------------------------------------------

Before the closing run reached release 1.1, sign-off ran on revision B's 1.1 database of run
wordflags-5 (the edit of commit 0fd6e7e, new registers of drive 1), without ``--record``, so
that the configuration, which had never judged a database, was read once. It failed on two
checks, each expected: ``electrical``, for the capacitance of the new register's output that
finding 4 of run wordflags-5 then mended, and ``record``, which had no line for the
configuration yet. Every other check passed (equivalence, ``[frozen]`` with the decision pins'
order, gate simulation, DRC, LVS). Of the own checks, the budgets, the clock report and the scan
shift passed, and the floorplan check failed on utilization, 57.00% (1,035,275 um2, 23 um2 over
the range); the four-state check was not run on it.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_detector.desired_locked$_DFF_PN0_/Q 327.6 fF (at most 300)
   error run: runs/signoff.csv has no row for etching_acd_revb_wordflags: run once with --record, and commit it
   SIGNOFF FAIL etching_acd_revb_wordflags (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

Release bars, views and port timing
-----------------------------------

``make -j4 release`` ran the four release runs side by side from 05:50 to 06:14. Three passed;
the fourth, release 1.1 of the base revision, was killed by the kernel for want of memory after
761 s, while its checks had passed so far:

.. code-block:: text

   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS etching_acd_revb_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   scripts/run_steps.sh: line 9: 12350 Killed                  bash -c "$command"
   release: wordflags_base failed
   Out of memory: Killed process 12350 (python3) total-vm:11006908kB, anon-rss:6472340kB

Four sign-off runs at once, each with its own DRC, LVS and simulations, took more than the
machine's 47 GB. ``make release-wordflags_base`` was then run alone in the same clone:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   release-wordflags_base: 1 passed, 0 failed

It passed in 902 s, at 06:46. So all four configurations pass their release bars, three in the
closing script's ``make -j4 release`` and the fourth in that second invocation.

``make views`` found the views of all four databases built (they had been built and read back
during the sign-off runs, each comparison also failing on its bad input) and ended with exit 0;
``make ports`` wrote the port timing of all four at every corner (table above) and ended with
exit 0.
