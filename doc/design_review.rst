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
