Run replaywords-2: release 1.2's ECO to its end, its equivalence miss and its area
====================================================================================

The build of run replaywords-1 (releases 1.0 and 1.1 of both revisions rebuilt from an empty
folder, byte-identical to run signoff-11) came back with its stamps, so this run went on from
there in clean clones beside the locked limits, ``build/`` a link to that folder, OpenROAD at
8 threads.

First chain of ECOs (commit 4b485a6)
------------------------------------

``make -j4 signoff REPLAYWORDS_SIGNOFF_ARGS=--record`` started at 05:22. Four sign-off recipes
took make's four job slots, two of them waiting on the ``flock`` slots, so the ECOs waited
behind them: the run was stopped after 8 minutes and started again with ``-j6``. Release 1.0's
two sign-off runs passed with the ``record`` check holding every figure to ``runs/signoff.csv``,
and every own check passed:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff: 10 passed, 0 failed
   signoff-revb: 6 passed, 0 failed

Release 1.2's ECO ran on both revisions beside them, in 6,626 s (base) and 6,879 s
(revision B). Its edit rewired 46 inputs and copied 160 logic cells on each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Cells added, removed, moved, resized
     - 232, 152, 4, 9
     - 231, 152, 3, 9
   * - Disturbance (``disturbed_pct``)
     - 0.341%
     - 0.338%
   * - Setup at slow after round 1
     - +0.188 ns
     - -0.098 ns
   * - Setup at slow, final
     - +0.188 ns
     - +0.110 ns
   * - Hold at fast, final
     - +0.050 ns
     - +0.050 ns
   * - Utilization (floorplan check)
     - 57.01%, 1,035,503 um2: FAIL
     - 57.04%, 1,035,953 um2: FAIL

Revision B's miss after round 1 was the enable of record bank 0 (``A_MEN``): a chain of eight
new cells from ``word_valid``, whose ``nand4_1`` and ``a21oi_2`` drove 73 and 288 fF with 1.3
and 1.9 ns of slew. Round 2 repaired it.

The floorplan check holds the routed utilization to 55 to 57%. Against release 1.1's databases
the edit removed 152 cells of 1,651 um2 and added 160 logic cells of 1,526 um2, 25 split
buffers of 227 um2, 11 to 13 antenna diodes and about 400 um2 of repair buffers, in all 680 um2
on the base and 706 um2 on revision B. Release 1.1 had left 4 um2 on revision B.

The stopped 1.1 sign-off runs were left, and one run of the sign-off command on the base
revision's release 1.2 database, without ``--record`` and in a folder of its own, showed what
else was wrong:

.. code-block:: text

   FAIL  gatesim      19 of 24 items passed, 571 s
           fail final/test=replay_signature: ... first signature 0x25b477f4, expected 0xa6bf856a
           fail final/test=ahb, backpressure, neighbor_fast, record_replay: ...
   FAIL  equiv        5 of 6 items passed, 902 s
           fail registers: 212 of 6390 registers' next states differ from the synthesised netlist:
           u_sample_buffer.captured[0], ...
   FAIL  rtl          5 of 6 items passed, 1069 s

Every other check of the configuration passed, ``frozen`` (clock tree, outline, pins), DRC,
LVS and the goals among them, with setup +0.365 ns, hold +0.066 ns, power 49.93 mW and
``replaywords_disturbed_pct`` 0.319%; ``record`` had no line to compare with, since the run
did not record. The 212 registers were 187 of ``captured``, 12 of ``read_addr`` and 13 of ``remaining``
in the sample buffer. They are clocked through ``clock_gate_copy_87`` to ``90``, copies that the
clock stage split from the capture and step gates (``flow/etching_acd/clock.tcl``) with the
same enable nets. The edit rewired the enables of the two named gates and left the copies on
the old enables. Commit 12dede6 matches each gate of the layout without a namesake to the one
named gate whose enable it has and rewires it with that gate (*Release 1.2*, section *ECO*).
Run alone on the same netlists, the finder then reported:

.. code-block:: text

   cone_patch: clock gates of the layout without a namesake: 46 copies matched to their gates, 4 of them take a new enable; 132 keep an enable of the new netlist
   cone_patch: changed register, clock gate and macro inputs: 50
   cone_patch: 0 new registers, 50 inputs rewired, 160 logic cells, 0 tie cells

Area recovery
-------------

The same commit adds ``eco/replaywords/area.tcl`` between the repair rounds and the final step,
to bring each database back to 56.9%. Trials on a copy of revision B's repaired database
(``eco.odb`` of the first chain), outside the build:

* The first trial downsized cells that drive SRAM inputs, whose slew limit is 0.6 ns: nine of
  them broke it (up to 0.96 ns at ``A_DIN[15]`` of a delay-line macro) and were given back,
  which left 2,464 of the 2,518 um2. SRAM drivers are no longer candidates.
* The second downsized 394 cells for 2,520 um2, but the session then read a worst setup slack
  of -7.9 ns. A fresh session with the same 394 changes read +0.110 ns, as before them. The
  step had freed the test enables for its hold check and set them again, which was taken for
  the cause, and commit 4f1ce37 times setup first and frees the test enables once, at the end,
  for a hold check after the change.
* A third trial with commit 4f1ce37's step downsized 455 cells for 2,738 um2 (6 given back for
  hold) and again printed -7.9 ns. A session that made the same 455 changes in the same order,
  reading each output's slack after each, read -7.1 ns from OpenSTA's worst slack and +0.110 ns
  from ``report_checks`` (worst path in ``clk`` ``u_cdc_bridge.reg_addr[4]`` to
  ``reply_rdata[1]``, as before the changes); a session that made the second trial's 394
  changes without reading slack between them read +0.110 ns from both. The figure therefore came from the worst-slack reading
  after many changes, not from the test enables, and commit 59787d6 drops it and corrects the
  step's comment. The step's result is judged by its own extraction.

Second chain of ECOs (commit 4f1ce37)
-------------------------------------

``make -j6 signoff REPLAYWORDS_SIGNOFF_ARGS=--record`` started again at 08:44 in a clean clone of
4f1ce37, in the same build. Both ECOs ran beside release 1.0's and 1.1's sign-off runs and the
third trial above, with a load of 20 to 40 on the 15 cores. The edit rewired 50 inputs on each
revision (159 cells removed on revision B, 185 placed) and saved its database at 10:06 on revision B and at
10:12 on the base; the repair rounds were still running when the runs were stopped at about
11:10.

Commit 59787d6 lets the ECO go on from its saved steps (``eco/replaywords/eco_steps.sh``). The
run of commit 4f1ce37 wrote no step keys, so the keys of the steps that had ended with exit 0
in this chain were written into ``build/replaywords/REVISION/stamps/`` by hand, from
``eco_steps.sh --keys`` on the same inputs and scripts; the edit and the two repair rounds read
none of the files that changed after 4f1ce37. A step that had not ended has no key and runs
again.

Release 1.0's two sign-off runs passed again in this chain, with the ``record`` check holding
every figure (25 of 25, 26 of 26) and every own check (10 and 6).

Not run
-------

The mended ECO's repair rounds, area step and final step on either revision, release 1.2's
sign-off, release bars and views, and release 1.1's sign-off runs in this build (stopped twice
with the runs above). CI was not run on the commits of this run; only its Makefile was read, by
``make -n test`` on a clean clone of 59787d6, without an error.
