Run replaywords-1: release 1.2 sources checked, databases rebuilt from empty, ECO chain started
===============================================================================================

Release 1.2 takes ``REPLAY_WORDS`` in a replay's start clear (*Release 1.2*). This run checked
its sources and tests, rebuilt the released databases on this machine from an empty folder, and
started the chain of ECOs that leads to release 1.2's databases. It did not reach release 1.2's
sign-off.

Sources and tests
-----------------

The patches of ``eco/replaywords/`` were checked in a checkout whose ``build/`` began empty
(commit 879c0c0 and its working copies):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - Formatter unit test ``replay_rewrite`` (``REPLAY_WORDS`` written with 7, 5, 2,000, 0 and
       1 during a replay of 300 words, in the cycle after the arm and in the last fold's cycle)
     - FAIL, 1,417 of 1,449 cycles differ, the first in cycle 37
     - PASS, 0 mismatches
   * - Register unit test ``ID``
     - FAIL (0xACD1_0208 against 0xACD1_0308)
     - PASS
   * - Control unit tests, all
     - 14 of 17
     - 17 of 17 (``make replaywords-units``, 152 s)
   * - Bench test ``replay_words`` (``make replaywords-check-1.1``)
     - FAIL, still busy 4,432 cycles after START with 1,060 words out, bound 4,409
     - PASS, ``REPLAY_DONE`` 4,207 cycles after START, 1,000 words, MISR their fold
   * - Bench, 12 runs (``make replaywords-function``)
     - -
     - 16 of 16 items, 90 s
   * - Coverage (``make replaywords-coverage``)
     - -
     - 99.135% of lines, 98.769% of branches
   * - Mutants (``make replaywords-mutants``)
     - -
     - 30 of 30, 20 of 20 in control logic

.. code-block:: text

   FAIL 172633 ns: replay_words: lowered to 5: replay still busy 4432 clk cycles after START, bound 4409, with 1060 words on dec_data
   170713 ns: replay_words: lowered to 5, REPLAY_DONE within 4207 clk cycles of START, bound 4409
   replay_words: lowered to 5: 1000 words on dec_data, 1000 expected, 0 differ, MISR 0x48faa0ca, fold of the words 0x48faa0ca

The patched copy synthesizes to 6,390 flip-flops and 78 clock gates, as release 1.1 does.
Synthesized alone, the output formatter of release 1.2 takes 52,790 um2 against 52,905 um2 for
release 1.1's (Yosys and ABC with the slow Liberty, outside the flow). CI (``.ci/run``, empty
HOME) passed 22 of 22 steps on a clean clone of e6d63b6 in 3,081 s, beside this run's detailed
routing.

Databases
---------

A clean clone of 5b35bb5 beside the locked limits, ``build/`` a link to an empty folder,
OpenROAD at 8 threads. ``make -j4 signoff`` began at 22:49 and was stopped in placement at 22:58,
and ``make -j4 wordflags`` took over to build the databases without the sign-off runs. At 23:30,
in global routing, the clone was moved to commit 879c0c0, which changes no input of the flow's
stages, and ``make -j4 signoff REPLAYWORDS_SIGNOFF_ARGS=--record`` went on from the stages
already saved. Since the stages took about twice as long as in run signoff-11, that run was
stopped at 02:29, right after the final stage and before any sign-off run had got far, and
``make -j2 replaywords`` went on with the ECOs alone: revision B's and release 1.1's, then
release 1.2's.

The final GDS of release 1.0 has the sha256 of runs handoff-1 and signoff-11 on both revisions
(``3aaa7c7dd3e88261...`` for the base, ``3b40c43bcb279419...`` for revision B), so this machine
rebuilds release 1.0 byte for byte. Revision B's ECO took 2,133 s (1,281 s in run signoff-11).
Release 1.1's ECOs took 4,157 s on revision B, and their final GDS have the sha256 of run
signoff-11 on both revisions (``43fa38a2fbfeb638...`` for the base, ``d17db24eab595eac...`` for
revision B).

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (s)
     - Run signoff-11 (s)
   * - synthesis
     - 130
     - 55
   * - placement
     - 497
     - 189
   * - scan
     - 135
     - 60
   * - clock trees
     - 826
     - 324
   * - global route
     - 1,308
     - 474
   * - detailed route
     - 5,122
     - 2,062
   * - ECO rounds
     - 4,074
     - 1,770
   * - final
     - 223
     - 121

The processor reads as an AMD EPYC at 2.0 GHz. Short bench, model and CI runs shared it until
about 00:45, so the stages up to global routing are not a clean measure; detailed routing and
the ECO stage ran mostly alone and still took about twice as long as in run signoff-11.

At about 23:25, while the clock tree stage ran, ``/dev/null`` was for under a minute a regular
file, made by a mistyped command, and was then made again as the character device. A process
that opened it in that window could have read a line of text or written into a file that is
gone.

Release 1.2's edit
------------------

Release 1.2's edit began on the base revision's release 1.1 database at 03:33 (commit 879c0c0),
and its patch finder found only 17 changed inputs:

.. code-block:: text

   cone_patch: registers: 6390 in both, 0 new, 0 only in the layout
   cone_patch: changed register and macro inputs: 17
   cone_patch: 0 new registers, 17 inputs rewired, 103 logic cells, 0 tie cells

These were the 16 ``fold_count`` inputs and ``reply_rdata[8]`` (the ``ID`` revision). The last
fold's comparison changed from ``fold_count + 1 == REPLAY_WORDS`` to ``fold_count == 1``, and a
16-bit equality is true in none of the finder's random patterns. So ``armed``, ``misr_done``
and everything that ``misr_stop`` reaches kept release 1.1's logic, and the edit would have
failed sign-off's equivalence check. The finder's anchors also held 256 patterns, where release
1.1's documents say 1,024. The edit was stopped after 670 s.

Commit 855fa8b changes release 1.2's copy of the finder (*Release 1.2*, section *ECO*). Run
alone on the same layout netlist, outside OpenROAD, in 36 s:

.. code-block:: text

   cone_patch: FAIL clock gate u_sample_buffer.u_step_gate.u_cell has an enable that the layout lacks
   (with the word patterns alone)
   cone_patch: fan-out of the changed registers: 86 kept inputs proved, 66 equal, 20 refuted, 0 undecided
   cone_patch: changed register, clock gate and macro inputs: 46
   cone_patch: reused 61 layout nets proved equal and 8 proved complementary; 508 proofs refuted, 0 undecided
   cone_patch: 0 new registers, 46 inputs rewired, 160 logic cells, 0 tie cells

The 46 are the 17 above, ``armed``, ``misr_done``, ``dp_en[5:0]``, the enables of the step and
capture clock gates, ``A_MEN`` of the 8 record banks and 11 registers of the replay control. A
structural trace of the new netlist from the ``fold_count`` outputs reaches the same replay
control registers, gates and banks. The ECO started again on the base revision at 03:50 with
commit 855fa8b:

.. code-block:: text

   FLOW replaywords removed 152 cells without loads
   FLOW replaywords placed 185 new cells
   FLOW replaywords settled 17 repair cells, 0 from the second repair
   FLOW replaywords unrouted 341 nets
   FLOW replaywords antenna round 1: 13 diodes

It was still in the edit's routing after the first antenna round at 04:24, when the run was
stopped to land the work. Its repair rounds and final stage, revision B's release 1.2 ECO, and
the area that the edit leaves, were not reached.

Not run
-------

Release 1.2's ECO to its end on either revision, its sign-off, release bars and views, and the
sign-off runs of releases 1.0 and 1.1 on this machine. The stages that ended are saved in the
build folder, with their stamps, for the next run.
