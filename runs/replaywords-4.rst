Run replaywords-4: release 1.2's sign-off, its clock gate miss and the clock gate step
======================================================================================

The build of run replaywords-3 came back with its stamps and every ECO step's key. The run went
on from there in clean clones beside the locked limits, ``build/`` a link to that folder.

Sign-off of commit d93fe54
--------------------------

``make -j6 signoff REPLAYWORDS_SIGNOFF_ARGS=--record`` started at 18:53 in a clean clone of
d93fe54. Every ECO step of release 1.2 was kept by its key, and the six sign-off runs went two at
a time. Releases 1.0 and 1.1 of both revisions passed, with the ``record`` check holding every
figure to ``runs/signoff.csv``, and every own check passed:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff-revb: 6 passed, 0 failed
   signoff: 10 passed, 0 failed
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb_wordflags: 31 passed; not applicable: rebuilt, levels, faults
   signoff-wordflags-base: 6 passed, 0 failed
   signoff-wordflags-revb: 8 passed, 0 failed

Release 1.2 failed on both revisions, with the same three checks:

.. code-block:: text

   FAIL  gatesim      19 of 24 items passed, 672 s
   FAIL  equiv        5 of 6 items passed, 937 s
           registers: 25 of 6390 registers' next states differ from the synthesised netlist:
           u_sample_buffer.u_replay.read_addr[0], ... and 20 more
   FAIL  rtl          5 of 6 items passed, 1125 s
   SIGNOFF FAIL etching_acd_replaywords (not signed off): 27 passed; failed: gatesim, equiv, rtl
   SIGNOFF FAIL etching_acd_revb_replaywords (not signed off): 27 passed; failed: gatesim, equiv, rtl

The 25 registers were the replay's ``read_addr`` (12) and ``remaining`` (13). Gate simulation
failed ``replay_signature``, ``ahb``, ``backpressure``, ``neighbor_fast`` and ``record_replay``
on the final netlist (the synthesized netlist passed all 12): the first signature read
0x6f22e6f0 for 0xa6bf856a, and replayed words differed (word 43 0x2800 for 0x2880). The other
27 checks passed, ``frozen``, DRC and LVS among them; every own check but the sign-off step
passed too (5 of 6 and 7 of 8). ``make ports`` and ``make views`` ran on these databases beside
the sign-off and passed; the databases were then replaced, and both were run again (below).

Cause
-----

In the layout the 25 registers are clocked by ``_219676_`` (18), ``clock_gate_copy_22`` (6) and
``clock_gate_copy_23`` (1), whose enable is the ``nand2_2`` ``_217728_``; in the patched copy's
synthesis they are clocked by ``_218752_``. The names of these gates are not in the new netlist,
and the edit's patch finder accepted each of them because a gate of the new netlist had an
enable of the same random-simulation signature. The enable of release 1.1 depends on the old
last-fold comparison (``fold_count + 1 == REPLAY_WORDS``, through ``u_formatter.fold_count``),
and release 1.2's on the new one, so the two differ only where the count meets the register,
which none of the patterns made. The registers' data inputs were unchanged, so the miss was
wholly in the gate enables. By the finder's code, the three were among the 132 gates that its
log reports as keeping "an enable of the new netlist"; the log does not name them.

Clock gate step (commit e0003d5)
--------------------------------

``eco/replaywords/gates.tcl`` runs on the area step's database and, from ``gate_patch.py``
(``cone_patch.py`` with ``eco/replaywords/gates.patch``), matches every clock gate of the layout to
the gate of the new netlist that clocks the same registers and proves the two enables equal
with Z3, or rewires it. The edit, the repair rounds and the area step kept their keys and
databases. ``make -j2 replaywords`` started at 21:43 and ended at 22:01, exit 0 on both revisions
(1,025 s and 991 s with the final step):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Clock gate enables proved equal, refuted
     - 183, 3
     - 183, 3
   * - Inputs rewired, new cells
     - 3 (the three gates' ``GATE``), 1 ``nand2_1``
     - 3, 1 ``nand2_1``
   * - Cells removed, left without loads
     - 89
     - 88
   * - Nets routed again, router markers, antenna violations
     - 3, 0, 0
     - 3, 0, 0
   * - Setup at slow, hold at fast (step's extraction)
     - +0.096 ns, +0.051 ns
     - +0.177 ns, +0.050 ns
   * - Standard cells, cell area (final)
     - 69,173, 1,032,334 um2
     - 69,173, 1,032,310 um2
   * - Against release 1.1: added, removed, moved, resized; disturbed
     - 242, 247, 3, 359; 0.354%
     - 241, 247, 4, 485; 0.354%

The removed cells are the old comparison, whose only load had been the old enable. The scan chain
list is unchanged. The same finder run on the area step's netlists outside the build, before the
step was written, gave the same three gates and the same edit on both revisions. The pictures of
the final databases are ``runs/pictures/replaywords-4-base.png`` and ``replaywords-4-revb.png``.

A first ``make -j6`` of the six sign-off runs on a clean clone of e0003d5 started at 22:03 and
was stopped within two minutes, since the two release 1.0 runs had taken both sign-off slots;
the two release 1.2 runs were started alone at 22:05 in the same clone.

Sign-off of commit e0003d5
--------------------------

``make -j4 signoff-replaywords-base signoff-replaywords-revb REPLAYWORDS_SIGNOFF_ARGS=--record``
in a clean clone of e0003d5, started at 22:05 and ended at 22:58. Every ECO step was kept by its
key. Both runs passed and recorded their figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 1099 s
   PASS  lvs          13 of 13 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 2877 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etching_acd_revb_replaywords: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2895 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etching_acd_replaywords: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-replaywords-revb: 8 passed, 0 failed
   signoff-replaywords-base: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at slow, typical, fast (``func``)
     - +0.251, +2.287, +3.246 ns
     - +0.325, +1.787, +2.564 ns
   * - Hold at fast, typical, slow (worst of both modes)
     - +0.066, +0.136, +0.161 ns
     - +0.066, +0.133, +0.190 ns
   * - Disturbance (sign-off goal, at most 2%)
     - 0.324%
     - 0.327%
   * - Cells (buffers and ties aside), placed cells
     - 55,742, 69,173
     - 55,742, 69,173
   * - Power at typical, of it clock; worst IR drop
     - 49.89 mW, 18.16 mW; 0.161%
     - 49.89 mW, 18.16 mW; 0.161%
   * - Coverage, mutants (all, control)
     - 99.135%, 98.769%; 30 of 30, 20 of 20
     - 99.135%, 98.769%; 30 of 30, 20 of 20
   * - Utilization (own floorplan check)
     - 56.84%, 1,032,334 um2
     - 56.84%, 1,032,310 um2
   * - CLK insertion, skew at slow (own clock report)
     - 2.671, 0.518 ns
     - 2.674, 0.519 ns

The own checks passed: floorplan, clock report, scan shift with the ECO's chain list (and failing
with release 1.0's), four-state reset check on the patched sources, and on revision B its
budgets (and failing on the base SDC). ``[frozen]`` read 0 changes to release 1.1's clock tree,
outline and pins, and on revision B to the decision pins' order.

Beside the sign-off, in the same clone, ``make ports RELEASES="replaywords_base
replaywords_revb"`` passed every port group at every corner (worst setup and hold in ``func``
equal to sign-off's at each corner), and ``make views REVISIONS="replaywords_base
replaywords_revb"`` built both revisions' views and passed their read-back (pins and timing),
each comparison also failing on its bad input.

The release bars then ran in the same clone on the recorded file, two at a time (``make -j2
release-replaywords_base release-replaywords_revb``, 23:06 to 23:29), and passed on both:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_replaywords: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS etching_acd_revb_replaywords: 31 passed; not applicable: rebuilt, levels, faults
   release-replaywords_base: 1 passed, 0 failed
   release-replaywords_revb: 1 passed, 0 failed

The command notes that the kit's extra rules were not run, since the release has over 10,000
cells.

CI (``.ci/run`` with an empty HOME) ran on a clean clone of e0003d5 from 23:04 to 23:51 at nice
10, beside the release bars, and passed 22 of 22 steps, ``replay_words`` failing on release
1.1's RTL and passing on the patched copy among them.

Not run
-------

* ``make signoff`` over all six configurations in one invocation on a clean checkout since the
  clock gate step was added: releases 1.0 and 1.1 passed at d93fe54 and release 1.2 at e0003d5,
  in the same build, and no input of releases 1.0 and 1.1 changed between them.
* ``make release`` for releases 1.0 and 1.1 in this build.
