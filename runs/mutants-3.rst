Run mutants-3: a second draw of mutants on release 1.1, and two better tests
===========================================================================

A second draw of the sign-off command's mutants (``--seed 2``, outside sign-off) on the patched
copy of release 1.1 caught 26 of 30 on the bench of commit 9b592eb. The four survivors all sit
in logic of release 1.0. Commit 5788b22 adds two parts to the release 1.1 bench for two of them,
and the draw was made again on it:

.. code-block:: text

   signoff run signoff/etching_acd_wordflags.toml --only mutants --seed 2 -j 4 --out ...

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of 9b592eb
     - Bench of 5788b22
   * - ``--seed 2``, all
     - 26 of 30 (86.667%), 163 s
     - 28 of 30 (93.333%), 155 s
   * - ``--seed 2``, control logic
     - 20 of 20
     - 20 of 20
   * - sign-off's own draw, all / control (``make wordflags-mutants``)
     - 30 of 30 / 20 of 20 (signoff-10)
     - 30 of 30 / 20 of 20, 102 s
   * - coverage, lines / branches (``make wordflags-coverage``)
     - 99.135% / 98.769% (signoff-10)
     - 99.135% / 98.769%, 37 s
   * - sources and bench (``make wordflags-function``)
     - 12 of 12 runs (signoff-10)
     - 12 of 12 runs, 35 s

Mutant 19 holds bit 9 of distance unit 1's tap difference (h0 - h1, or q0 - q1 in the neighbor
half) at 1. Every case had h1 and q1 at 0, so both differences were 0x200, whose bit 9 is 1
already. The new case ``detector_taps``, at the end of run ``top_rate_offset``, sets h1 and q1 to
0x040 and g and r to 0x010, so both differences are 0x1C0, and the mutant's first wrong word is
word 109 (0x8700 against 0x8880).

Mutant 21 leaves the replay's ``ending`` flag without its reset. A CLK reset in the one cycle in
which it is set then makes the next clear at a rise of ``CTRL.RUN`` report a replay as done. Run
``resets`` now ends with ``rst_n`` swept over 40 ``clk`` cycles after the START of a replay of
no words, and the mutant fails it at the ninth (``STATUS 0x02 after a rise of CTRL.RUN``).

.. code-block:: text

   19,all,caught,test=top_rate_offset,"...branch_metric.sv:127: u_detector.u_branch_metric.g_unit[1].lead[9] stuck at 1 ...
   21,all,caught,test=resets,...replay_control.sv:63: u_sample_buffer.u_replay.ending is never reset
   23,all,survived,,...decision_delay.sv:53: u_trk_desired.u_decision_delay.g_detector.slot_read is never reset
   26,all,survived,,...sram_tp_256x32.sv:22: u_canceller.u_delay.g_macro[0].u_sram.clk inverted at pin A_CLK of u_detector.u_survivor_high.u_macro

Mutants 23 and 26 survive. Neither can be seen at the ports in RTL simulation, as
``doc/test_plan.rst`` (*Limits*) sets out: the first datapath cycle after any CLK reset is a
clear, which sets ``slot_read`` as the reset would, and the survivor store's write port with an
inverted clock writes the same words half a cycle early at addresses that the traceback does not
read in that cycle. Copies of the patched RTL with each fault put in by hand passed all 12 runs.

Not run: the new bench parts were not part of closing run signoff-11, which built and signed off
commit 9b592eb. The layout is not affected, since the release 1.1 ECO reads the patched copy's
synthesis, which the bench does not change.
