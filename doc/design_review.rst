Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it. Each
finding below was shown with a failing case, and each is fixed in the design. No requirement was
eased. Bench runs are those of *Test plan*.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - The canceller took its neighbor bits from the joint detector, behind the delay line, so
       a bit reached the subtractor long after the samples it had to cancel, whatever the delay.
     - A slicer on the neighbor tracker, which sees raw samples, decides the canceller's bits.
       The delay D matches the regeneration latency, and a FIFO delays the neighbor's values
       for the detector by D.
     - bench run ``canceller_alignment``
   * - DR-02
     - high
     - A neighbor faster than the desired signal puts two epochs in one step. One hypothesized
       bit and one output field lost a bit, and the canceller's phase then erred by pi/2.
     - Steps hold zero, one or more neighbor epochs. All but the newest bit are taken from the
       slicer and sent in extra words, and the supported rate ratio is stated.
     - bench runs ``neighbor_fast`` and ``neighbor_slow``
   * - DR-03
     - high
     - With the AHB inputs registered before decoding, the first data-phase cycle still showed
       ready, so a register read completed with stale data and an ERROR could not start in time.
     - The address phase is decoded live into ``ahb_readyout`` and ``ahb_resp``, within
       20 - 9.0 - 0.26 = 10.74 ns.
     - bench run ``ahb``
   * - DR-04
     - high
     - The power-on signature read memory never written since power-up, kept tracker state from
       live traffic and folded live words after the record, so two power-ups gave different
       signatures.
     - Replay start and end clear the datapath and shut out live samples, fill counters make
       unwritten words read as zero, the MISR stops after a set word count, and the traceback
       is flushed.
     - bench run ``replay_signature``
   * - DR-05
     - high
     - With ``dec_ready`` low for 100 cycles at the top rate, a two-word skid buffer lost words,
       the MISR folded only accepted words, and a registered ``dec_ready`` dropped or repeated
       words.
     - ``dec_ready`` is used live. The MISR folds words as produced, ahead of a 33-word FIFO.
       A live overflow drops the newest word and counts it, and a replay waits for room.
     - bench run ``backpressure``
   * - DR-06
     - medium
     - At 29.375 Mbit/s the timing loop advances exactly a quarter bit a sample, so a small rate
       offset or jitter gave a step 3 cycles after the last, overlapping the add-compare-select.
     - The timing increment is clamped at a quarter bit, and the supported rate is up to
       29.3 Mbit/s.
     - bench run ``top_rate_offset``
   * - DR-07
     - high
     - The band held both trackers, the detector, the canceller and the registers at about 87%
       density, while the channels and a corner stayed below 30%.
     - The detector, registers and formatter moved to the band's east end and the south-east
       corner, the phase table over the canceller, and no region may exceed 70% at the first
       placement.
     - floorplan check (``scripts/check_floorplan.py``), density by region, placed picture
   * - DR-08
     - high
     - The phase table abutted a bank row, and the supply stripes of both macros run to their
       edges, which shorts ``VDD`` to ``VSS``.
     - No two macros abut, and the table keeps at least 5 um from the stack.
     - floorplan check, placed picture
   * - DR-09
     - medium
     - Metal5 is horizontal in this kit, so the planned exits from the channels over the inner
       macro rows do not exist.
     - Each channel connects only through its west corridor and east mouth, and Metal5 over
       the macros carries east-west traffic only.
     - floorplan check, placed picture
   * - DR-10
     - medium
     - The add-compare-select budget of 7.2 ns left out clock to output, setup, derate and local
       skew.
     - The budget is 6.9 ns, derived in *Etching-ACD specification*, section *Timing budgets*.
     - worst add-compare-select path at placement
   * - DR-11
     - medium
     - SRAM input hold is 1.0 ns at slow and 0.38 ns at fast, so a 0.5 ns clock lead left about
       180 address and data nets short of hold at both corners.
     - The SRAM clock pins lead the registers by about 0.9 ns at slow, with a delay cell on any
       input that still needs one.
     - clock tree run, due at the next stage

A second review found six more cases, which are fixed in the design as follows.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 28 8 40 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - During a replay, a full output FIFO stopped only the record reads while the rest of the
       datapath ran on, so a frame synchronizer that held ``dec_ready`` low changed the
       signature.
     - high
     - One datapath enable freezes every datapath register and memory access, and a signature
       replay ignores ``dec_ready``.
     - bench runs ``backpressure`` and ``replay_signature``
   * - With one neighbor field per step, older neighbor bits were only counted and never left
       the block, and a soft value of 0 could not be told from a weak decision.
     - high
     - Each older neighbor bit leaves in an extra word ahead of the step's main word, and a
       soft value of 0 means that the field carries no bit.
     - bench run ``neighbor_fast``
   * - An ``hresetn`` during a write cleared the bridge's held address and data while the CLK
       side was still taking them, so a wrong register could be written.
     - high
     - The held flops have no reset, and the acknowledge synchronizer resets to busy, so the
       bridge loads them again only after the CLK side is idle.
     - bench run ``resets``, HCLK resets during writes
   * - After a CLK reset the phase table's contents are not dependable, but the canceller
       could be enabled again without a reload and subtract a wrong waveform.
     - medium
     - Table contents are undefined after a CLK reset, which clears ``CTRL.TABLE_VALID``, and
       the canceller works only with ``CANCEL_EN`` and ``TABLE_VALID`` both set.
     - bench run ``resets``, CLK resets in traffic
   * - Three or more neighbor epochs in one step left values in the epoch FIFO, so the
       neighbor values of later steps were misaligned.
     - high
     - All neighbor epochs of a step leave the FIFO, so later values stay with their own step.
       The two bits before the newest are taken from the slicer and sent in extra words. A step
       holds at most three epochs within the supported rate ratio of 2. Beyond that, every
       further bit is dropped and counted in ``NEIGHBOR_DROP``, because a step of a slow
       desired signal can hold too many epochs to keep.
     - bench runs ``neighbor_fast`` and ``neighbor_absent``
   * - With ``hresetn`` released through a synchronizer, the slave stayed in reset for two more
       cycles and missed an address phase in the first cycle after the reset.
     - high
     - The slave is reset directly by ``hresetn``, which the top releases synchronously to
       ``hclk``.
     - bench runs ``ahb`` and ``resets``, first access after ``hresetn``

Review of the first full pass
-----------------------------

The routed block of run route-5 was reviewed against the sign-off of run signoff-3. Each finding
below has its run or test. Figures name their runs, which are recorded in ``runs/``.

.. list-table:: Findings of the review of the first full pass
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FP-1
     - high
     - Long nets were left unbuffered: setup -1.286 ns at slow on 58 endpoints, 69 slew and
       33, 21 and 5 capacitance misses. Placement, clock-tree and ECO repairs ran on wire
       estimates that read these nets at 0.12 to 0.5 of their extracted capacitance.
     - The flow's layer and via RC are fitted to the extraction, setup is repaired on the
       global routes, which take the detours round the macro rows, and the ECO repairs on the
       extracted parasitics. The ECO buffers SRAM outputs within 10% of their load limit
       (one was 64.77 fF against 64 fF in run signoff-5), and splits the loads that the
       extraction reads over their slew limit (one SRAM input was 0.6029 ns against 0.5952 ns
       in run signoff-6). The ECO round's own slew report missed that input because a repair
       stopped on RSZ-0074 leaves each violating load's slew reading exactly its limit (run
       eco-1).
     - runs rc-1 (estimated against extracted delay of the 20 longest nets), route-6, route-7,
       route-9, signoff-6 and eco-1; sign-off ``electrical`` in runs signoff-7 and signoff-8
   * - FP-2
     - high
     - CLK skew 0.735 ns at slow against 0.6 ns, with the capture-gate branch of
       ``u_sample_buffer.captured`` last and one clock pin at 211.84 ps of slew at typical.
     - The clock stage balances every gated subtree as a branch with its built delay and
       shortens the late branches (run cts-4), builds a tree for each channel from its west
       corridor, and splits gate copies by region so that no leaf net crosses a macro row. The
       north channel's trunks then gained 40 to 70% of capacitance in detailed routing (skew
       0.577 ns, run route-8); the global-route stage routes the trunks at double spacing
       (0.515 ns, run route-9). Final: insertion 2.655 ns and skew 0.506 ns at slow, 0.311 ns
       at typical, 0.204 ns at fast, clock pin slew 79.1 ps (runs route-10 and signoff-7, the same in route-11 and signoff-8).
     - ``scripts/clock_report.py`` in ``make signoff``, sign-off check ``clocks`` (runs
       signoff-7, signoff-8)
   * - FP-3
     - high
     - With the neighbor tracker enabled and no neighbor in the samples (case ``limits``),
       363 of 767 desired decisions were wrong. The cause was not the neighbor: a delay of 401
       gave the desired tracker 405 zero samples after a clear, and its gain loop wound up on
       them.
     - While the neighbor tracker is unlocked the detector takes no neighbor term and the
       canceller subtracts nothing, and the desired tracker holds its loops on delay-line words
       not written since the clear. ``limits`` gives 24 of 851 both ways.
     - unit tests ``unlocked``, ``lock_change``, ``delay_fill``, ``cancel_fill``; cases
       ``limits``, ``neighbor_leaves``, ``neighbor_arrives``
   * - FP-4
     - medium
     - A mutant that adds writes to delay-line macro 1 survived.
     - Not closed. The mutant writes the same sample to the same address that the next
       datapath cycle writes, so no port shows it, and the sign-off command refuses a bench
       that looks inside the design (``bench/inside``). It stays a listed miss.
     - mutants (listed miss)
   * - FP-5
     - medium
     - The four-state check ran with the block idle.
     - It also asserts ``rst_n`` alone and ``hresetn`` alone with samples recorded and a
       replay busy, and checks every control output through the reset and after it.
     - ``scripts/four_state.py`` (26 of 26), ``tests/four_state/four_state_test.py``
   * - FP-6
     - medium
     - The bridge needs ``clk`` faster than ``hclk`` by an unstated ratio.
     - The ``clk`` period must be at most 5/7 of the ``hclk`` period, derived in
       *Etching-ACD specification*, section *Clocks and modes*.
     - bench run ``slow_clk`` at exactly 5/7, which fails 10 ps beyond it
   * - FP-7
     - low
     - One M2.b marker at (2075.52, 805.81) um. The kit's Via2 has a Metal2 pad 0.21 um wide on
       a 0.20 um wire, and the deck reports the 5 nm step 45 nm from a jog's corner.
     - The router uses a Via2 whose Metal2 pad is as wide as the wire.
     - sign-off ``drc`` on run route-6: no M2.b marker
   * - FP-8
     - low
     - ``make signoff`` ran in three invocations.
     - ``make -j2 signoff`` builds everything from an empty build folder and judges both
       revisions; each half writes its status, so a miss in one does not stop the other.
       ``make release`` runs the release bars apart, since the command refuses ``--record``
       and ``--release`` in one run (run signoff-7 met that refusal). Closed: one ``make -j2
       signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 0285795 built every stage
       and revision B and gave SIGNOFF PASS on both revisions and every own check in 134
       minutes; ``make release`` then passed on both.
     - run signoff-8 on a clean clone of commit 0285795

Review of the neighbor-lock change
----------------------------------

The change of FP-3 was reviewed before the closure runs by a reviewer who had no part in it.

.. list-table:: Findings of the review of the neighbor-lock change
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - NL-1
     - high
     - The first acceptance figure could not fail: in ``limits`` the lock never rises, so the
       runs with the tracker enabled and disabled were equal by construction, and the errors
       had another cause.
     - The cause was found and fixed (FP-3), and the figure is taken on a neighbor leaving and
       a neighbor arriving at supported rates as well.
     - cases ``neighbor_leaves``, ``neighbor_arrives``, ``limits``
   * - NL-2
     - high
     - The change edits the RTL after its freeze.
     - The freeze moves to the commit of the change, and the flow and revision B run again on
       it.
     - runs route-7 and later
   * - NL-3
     - medium
     - *Ports and registers* and the decision word's table did not say what a word carries
       while the neighbor tracker is unlocked.
     - Both documents state it. No counter counts the withheld neighbor bits, because the lock
       flag in the word already says that the field carries none.
     - documents
   * - NL-4
     - medium
     - A raised lock flag does not mean that a neighbor is present: set near the desired
       carrier, the neighbor tracker locks onto the desired signal, and the canceller then
       removes it.
     - The neighbor tracker must be set at least 4 MHz from the desired carrier, stated with
       its figures in *Neighbor tracker*. No logic checks it.
     - model figures in the document
   * - NL-5
     - medium
     - A neighbor arriving mid-run locks with its amplitude estimate short of the true value.
     - Stated with its figures (64 to 90% of the true amplitude in the model) as a known
       behavior. No change.
     - case ``neighbor_arrives``
   * - NL-6
     - low
     - The lock flag in a word is the flag when the word is produced, not when its step was
       decided, so about 40 words around each lock change disagree with their neighbor field.
     - Stated in *Ports and registers* for release 1.0. Fixed in release 1.1: the step's
       sampled flags travel with its record through the survivor store into every word of the
       step (*Joint detector*, section *Neighbor lock*; review below).
     - release 1.1 case ``lock_changes`` and the bench's check that bit 14 at 0 leaves the
       neighbor field empty
   * - NL-7
     - low
     - With no neighbor the lock level came near ``LOCK_ON`` in a long noise run.
     - The measured peak and false-lock rate are stated, with the advice to raise ``LOCK_ON``
       if the flag rises with no neighbor.
     - model runs in the document

Review of the revision B plan
-----------------------------

The ECO plan of *Revision B* was reviewed before its script was written, by a reviewer who had
no part in it, with the routed base database of run route-5 at hand.

.. list-table:: Findings of the review of the revision B plan
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RB-1
     - medium
     - The plan's port figures were timed with both corners in one session, which picks another
       reference register for the mean clock arrival than sign-off does. ``dec_ready`` at
       4.25 ns missed by 0.103 ns on the base, not 0.301 ns, and by about 0.68 ns with the pins
       moved.
     - Port timing is taken one corner a session (``eco/revb/port_timing.tcl``), and the ECO
       sizes the ``dec_ready`` fan-out one drive step.
     - run revb-1: ``dec_ready`` +0.380 ns at slow, +0.281 ns hold at fast
   * - RB-2
     - medium
     - The specification said that the base already met the revision B budgets and gave
       ``dec_ready`` 4.00 ns to the FIFO. Its path ends at 48 clock-gate enables clocked
       0.80 ns early, which leaves 2.90 ns.
     - The derivation is in *Etching-ACD specification*, section *Timing budgets*, and the false
       claim is gone.
     - run revb-1
   * - RB-3
     - low
     - ``dec_data[5]`` lay under the ``VDD`` TopMetal1 strap, whose via stack blocks its
       Metal4 track.
     - The group ends 70 tracks inside the core's east edge, between the straps, and
       ``eco/revb/pin_order.tcl`` stops on a pin under a strap.
     - ``pin_order.tcl`` seen to stop at 42 tracks
   * - RB-4
     - low
     - The plan's hold reasoning was wrong: 12 of the 16 data registers come closer to their
       port buffer.
     - Reasoning and figures corrected.
     - run revb-1: outputs +0.154 ns hold at fast
   * - RB-5
     - low
     - Three antenna diodes on ``dec_data`` nets beside the old port buffers were left out of
       the plan.
     - They are removed with the old routes, and antenna repair places what the new routes
       need. The ECO's report counts them.
     - run revb-1
   * - RB-6
     - low
     - The plan did not say how room is made for moved and grown cells, and a refill of the
       whole block would touch about half of its instances.
     - Only the fill under moved, added and grown cells is removed and refilled, and the ECO's
       report counts it apart.
     - run revb-1

Review of the release 1.1 change
--------------------------------

The change that carries each step's lock flags into its words (NL-6) was reviewed before its
patch was written, by a reviewer who had no part in it and had the sections of this
specification that it touches and the change plan. The reviewer worked the first traceback
after ``dp_clear``, a lock change in the datapath cycle before an epoch strobe and in the epoch
cycle, one and two extra words, normal and signature replays with the traceback flush, stalls
at every stage of the step record and during emission, each reset alone in mid-traffic with the
first cycle after it, and ``dp_clear`` during emission through the plan, and found them sound.
The findings concern what the plan left out.

.. list-table:: Findings of the review of the release 1.1 change
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - WF-1
     - high
     - The plan changed only the RTL. The bench compares every word with cases written by the
       1.0 model: ``neighbor_leaves`` holds 38 words with bit 14 at 0 and a neighbor soft value
       above 0, which 1.1 cannot give, and the signature of ``replay_signature`` changes.
     - The model, the cases (``tests/cases/wordflags/``) and this specification change with
       the RTL, in the same patches, and the patched bench reads the 1.1 cases.
     - release 1.1 bench, all runs, and gate simulation (runs signoff-10 and signoff-11); the
       bench's check that bit 14 at 0 leaves the neighbor field empty
   * - WF-2
     - medium
     - The plan named no sign-off configuration, ``[frozen]`` table or disturbance goal for
       either revision, and placed nothing on the capture registers of survivor bits 33:32,
       which must sit at the macro's output pins with no logic in front.
     - Each revision's 1.1 database is an ECO on its own released database with its own
       configuration, ``[frozen]`` table and goal (*Release 1.1*). The
       ECO places each new register at the pins and cells it connects to.
     - sign-off of both revisions' 1.1 configurations (runs signoff-10 and signoff-11)
   * - WF-3
     - low
     - Bit 14 is the neighbor flag of the cycle before the desired epoch, while the step's
       neighbor strobes left the tracker D + 4 cycles before, so a few bits decided before a
       lock change leave with the new flag.
     - Stated in *Ports and registers* and *Joint detector*. Aligning the flag with the
       neighbor FIFO would change the 1.0 gate and its acceptance figures.
     - documents
   * - WF-4
     - low
     - The plan said the first words after a clear carry flags of 0. With ``LOCK_ON`` at 0 the
       neighbor flag is 1 again from the second datapath cycle, and the first block's words
       carry bit 14 at 1.
     - The claim is gone, and *Joint detector* states what happens.
     - 1.1 cases ``neighbor_absent`` and ``limits_forced_lock``, compared word by word
   * - WF-5
     - low
     - The power-on signature differs between the releases, but ``ID`` read the same, so
       software serving both could not choose the expected signature.
     - The ``ID`` revision field reads 0x02 in release 1.1 (0x01 in 1.0).
     - 1.1 bench ``ahb`` run and register unit test

Review of the release 1.2 change
--------------------------------

The change that takes ``REPLAY_WORDS`` in a replay's start clear was reviewed after its RTL and
model patches were written, with those patches and the documents of both releases, by a reviewer
who had no part in it. The reviewer simulated release 1.1 and 1.2 side by side at the ports and
worked writes of ``REPLAY_WORDS`` at every point of a replay (from before ``START`` to after the
end clear, in the last fold's cycle and the cycles around it), counts of 0, 1, 2 and 65,535,
normal and signature replays, ``dec_ready`` held at 0, a CLK reset at and after the start and at
the last fold, and a ``RUN`` rise after a replay, and found the logic sound in each. Without a
write during the replay, both releases behave the same at the ports but for ``ID``. The search
for other running counts compared with a register that software may write found only the delay
line's fill against ``CANCEL_DELAY``, which saturates and cannot run away.

.. list-table:: Findings of the review of the release 1.2 change
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RW-1
     - medium
     - A write of ``REPLAY_WORDS`` during a replay met no row of *Concurrent requests*, and the
       *Signature register* stopped the MISR after ``REPLAY_WORDS`` words, which reads as the
       live register.
     - A row of *Control and registers*, section *Concurrent requests*, and the *Signature
       register* says that the start clear takes the count.
     - documents
   * - RW-2
     - medium
     - *Integration notes* had no row for release 1.2, so software that picks the expected
       signature by the ``ID`` revision had none for 0x03.
     - A row for release 1.2, whose signatures are release 1.1's.
     - 1.2 bench ``replay_signature`` against the 1.1 cases
   * - RW-3
     - medium
     - No top-level test wrote ``REPLAY_WORDS`` during a replay, and release 1.1's bench fails
       on release 1.2's ``ID``.
     - The 1.2 bench adds ``replay_words`` and reads revision 0x03.
     - ``make replaywords-check-1.1`` in CI, and the 1.2 bench in sign-off
   * - RW-4
     - low
     - The register map gave ``ID`` a reset of 0xACD1_01nn, stale since release 1.1.
     - 0xACD1_03nn.
     - 1.2 bench ``ahb`` run
   * - RW-5
     - low
     - A write equal to the words already folded also ran on to the wrap in release 1.1, not
       only a write below them.
     - *Release 1.2* says "at or below".
     - formatter unit test ``replay_rewrite``
   * - RW-6
     - low
     - A ``CANCEL_DELAY`` write reaches the delay line one cycle later than *Control and
       registers* says for configuration writes (strobe in cycle t, the delay line's value in
       t + 2). This is not caused by the change.
     - None in release 1.2, whose change is limited to the replay count. *Unit configuration*
       and *Concurrent requests* now give ``CANCEL_DELAY`` its edge.
     - none

Review of release 1.0
---------------------

Release 1.0 was reviewed after its hand-off. Each finding below was shown on its runs.

.. list-table:: Findings of the review of release 1.0
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - HR-1
     - medium
     - No top had read the hand-off views. Read back by a small top, the Liberty models
       declared ``VDD`` and ``VSS`` as signal inputs where the LEF has supply pins, and their
       setup and hold constraints carry no OCV derate, so a top reads the inputs better than the
       block's flat timing does.
     - The models write the supplies as ``pg_pin``. ``make views`` reads every revision's LEF
       and Liberty into a top, times its ports at every corner against the flat timing of the
       routed database, checks the LEF pins against the GDS and revision B's pin order, and
       fails on each of its bad inputs. *Integration notes* gives the differences and the
       tolerance.
     - run readback-1
   * - HR-2
     - medium
     - The port timing script read the inputs up to 0.126 ns lower than sign-off (sample hold
       at fast +0.033 against +0.065 ns). It read the standard cells from the kit's Liberty,
       release 0.1.4, where sign-off reads the flow platform's, release 0.1.3. The later
       release gives input pins a capacitance range, which makes early paths faster and late
       paths slower, so a check of an early path against a late one loses on both sides; on the
       outputs it cancels.
     - The script reads the platform's Liberty with ``CELLS=signoff`` (``make ports``) and then
       equals sign-off at every port and corner; revision B's released ECO still sizes on the
       kit's copy, since on the platform's copy it would size 95 cells instead of 96 and grow 8
       instead of 14 in its second pass. The Liberty models read the platform's copy too.
     - run ports-2
   * - HR-3
     - low
     - The GDS of two runs that were otherwise identical differed in 498 records: KLayout
       writes the time of writing into the library header and into each structure header.
     - The stream step writes the dates as zero. Two streams of one database, from two
       checkouts at other paths, gave the same bytes. The SPEF files still carry OpenROAD's
       ``*DATE`` line. Release 1.1 of both revisions, built from empty twice, gave the same
       GDS bytes.
     - runs gds-1 and signoff-11
