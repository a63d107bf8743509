Etching-ACD specification
=========================

Etching-ACD detects two overlapping SOQPSK-TG signals in one receiver channel, the desired
signal and its neighbor in the adjacent channel. It takes complex samples from the
down-converter on the west edge, tracks both signals, decides both bit streams jointly in a
reduced-state trellis, and sends the decisions to the frame synchronizer on the east edge (on
the south edge in revision B). You configure it over an AHB-Lite slave on the north edge. The
block is flat, with one top module (``etching_acd``), about 56,000 logic cells and 13 SRAM
macros, and runs at 117.5 MHz. The plan estimated 32,000 cells before trial synthesis; the
count of 56,062 logic cells is that of the final RTL's synthesis (run route-7), with about
69,000 standard cells in the routed block once scan, clock trees and repair buffers are in.

Function
--------

Each tracker follows one signal with its own carrier, timing and bit rate. It derotates,
interpolates and filters the samples with the principal pulse of the SOQPSK-TG
pulse-amplitude decomposition, and its phase, frequency, timing and amplitude loops are driven
by decisions. The neighbor tracker works on raw samples and decides its bits with its own
slicer. The canceller regenerates the neighbor's waveform from those decisions and subtracts it
from delay-aligned samples, and the desired tracker works on the result. The joint detector
computes branch metrics and runs an add-compare-select array over the product trellis of both
signals, one step for each bit epoch of the desired signal. Its tentative desired decisions
drive the desired tracker's loops, and its final decisions leave as 16-bit words.

The block keeps the last 4,096 samples in a record. You can load a record of your own through
the memory window and replay it through the datapath. At power-on, software replays a known
record and compares a 32-bit signature of the decision stream with the one that the model
gives (aliasing probability about 2^-32). The procedure is given in *Ports and registers*,
section *Power-on self-test*.

Trellis steps are at least 4 cycles apart because the timing loop never advances more than a
quarter of a bit per sample. With one sample a cycle the limit is 117.5 / 4 = 29.375 Mbit/s, and
the supported desired bit rate is up to 29.3 Mbit/s, just under it, so that the timing loop
keeps room to track a rate offset. The sustained workload runs at about 29.2 Mbit/s with a
timing offset and must measure at least 29.0 Mbit/s.

The number of retained trellis states (``NUM_STATES``) can be 4, 8 or 16 and is 4 in this
block. It was set after trial synthesis to the value that brings the cell count nearest 32,000:
the first synthesis counted 56,809 logic cells at 8 states and 51,015 at 4 (run ``synth-1``).
Throughput does not depend on it.

Data flow
---------

Every unit output is a register, and the units are connected as follows:

#. The sample buffer registers ``sample_data`` at the pin and presents one sample per datapath
   cycle to the neighbor tracker and the canceller. It also writes the record and reads it
   back during a replay.
#. The neighbor tracker's slicer decides the neighbor bits. They drive its own loops and the
   canceller's regeneration.
#. The canceller delays the raw samples by D, the latency from a raw sample to the regenerated
   waveform that its bits produce, and subtracts the waveform. It also delays the neighbor
   tracker's epoch values by D, so that they reach the detector in the timeline of the desired
   tracker.
#. The desired tracker works on the cleaned samples and presents one matched-filter value per
   desired bit epoch.
#. The joint detector takes each desired epoch and the neighbor epochs since the previous one,
   updates the path metrics, writes the survivors and traces back. It returns a tentative
   decision to the desired tracker and sends decision words to the output formatter.
#. The output formatter folds each word into the MISR as it is produced and queues it in the
   output FIFO for ``dec_data``.

.. list-table:: Units (cell counts at 8 states are estimates)
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Cells
     - Function
   * - Sample buffer
     - ``sample_buffer``
     - clk
     - 2,000
     - input registers, record of 4,096 samples, replay
   * - Desired tracker
     - ``tracker`` (``u_trk_desired``)
     - clk
     - 8,500
     - derotation, interpolation, matched filter, loops
   * - Neighbor tracker
     - ``tracker`` (``u_trk_neighbor``)
     - clk
     - 8,500
     - the same on raw samples, with the neighbor slicer
   * - Joint detector
     - ``joint_detector``
     - clk
     - 7,000
     - branch metrics, add-compare-select, survivor store, traceback
   * - Neighbor canceller
     - ``neighbor_canceller``
     - clk
     - 2,500
     - delay line, epoch FIFO, regeneration, subtraction
   * - Register block
     - ``ahb_slave``, ``cdc_bridge``, ``reg_block``
     - hclk, clk
     - 2,000
     - AHB-Lite slave and bridge, registers, memory window
   * - Output formatter
     - ``output_formatter``, ``misr32``
     - clk
     - 1,500
     - decision words, MISR, output FIFO

The units are described in *Signal trackers*, *Neighbor canceller and sample buffer*, *Joint
detector* and *Control and registers*.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - CLK
     - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - datapath, registers, SRAMs, formatter
   * - HCLK
     - ``hclk``
     - 20 ns (50 MHz)
     - 40 ns
     - AHB slave, HCLK side of the bridge

The two clocks are asynchronous. The only crossings are the bridge, which carries each access
as a request and acknowledge handshake through two-flop synchronizers with the address, data
and direction held stable, and a synchronized copy of the CLK reset state in HCLK.

The ``clk`` period must be at most 5/7 of the ``hclk`` period, so with ``hclk`` at 50 MHz you
must run ``clk`` at 70 MHz or more (14.29 ns). Every bridge signal is a level that stays until
the other side has answered it, so ordinary accesses complete at any ratio. The limit comes from
an ``hresetn`` that drops a request which the CLK side has already taken. The CLK side serves
that access to its end and then acknowledges it only if it still sees a request. If it already
sees the request of the next access, it acknowledges that one with the old reply, and the next
access is lost. Counted from the ``hclk`` edge R at which the first request rises, with clock
periods T_clk and T_hclk:

#. The CLK side takes the request at its first ``clk`` edge c after R, at most T_clk later, and
   starts the access two ``clk`` edges after c.
#. A ``MEM_DATA`` access decides its acknowledge 6 ``clk`` cycles after it starts (one for the
   register access, one for the window request and 4 for the unit's answer), at c + 8 T_clk.
#. ``hresetn`` falls after c and lasts at least one ``hclk`` cycle, so it is released at
   R + 2 T_hclk at the earliest. The slave takes the next address phase at the following edge
   and, once its acknowledge synchronizer has left its reset value, raises the next request two
   edges later, at R + 5 T_hclk.
#. The CLK side sees that request at its second ``clk`` edge after it. The old acknowledge is
   safe if it is decided no later than that edge. The ``clk`` edges fall at c + k T_clk, so this
   holds for every phase of the clocks when c + 6 T_clk is no later than R + 5 T_hclk. With c up
   to R + T_clk, this gives 7 T_clk <= 5 T_hclk.

``MEM_DATA`` sets the limit, because a register access ends 5 ``clk`` cycles earlier. At 8.51 ns
and 20 ns the margin is 100 - 7 x 8.51 = 40.4 ns.

In ``func`` the clocks run at their own periods with ``scan_en`` and ``test_mode`` at 0. In
``shift`` both clocks run at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` are 1, and every clock
gate passes the clock. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both
modes, with 5% OCV at every corner. Setup is met at the slow corner (1.08 V, 125 C) and hold at
the slow and fast corners.

Each datapath unit gates its own clock with a ``clock_gate`` wrapper around
``sg13g2_slgcp_1``, enabled by the datapath enable, with the test enable on ``scan_en``.
Synthesis gates register banks that share an enable in the same way. The SRAMs stay on the
free-running ``clk``, and their enables are gated instead.

The CLK tree is a trunk along the band from the ``clk`` pin in the middle of the band's west
edge, with balanced branches into the channels and corners. In the first outline the farthest
sink was about 1,880 + 640 = 2,520 um of tree away, which estimated at 2.6 to 2.9 ns of insertion
against the limit of 3.0 ns. In the outline at RTL freeze it is about 2,120 + 700 = 2,820 um,
which scales to 2.9 to 3.2 ns, so the insertion limit is at risk and the trunk must be built with
strong buffers on the upper layers, and with clock gates only where the clock enters. Skew over the CLK flip-flops is at most 0.6 ns, and no buffer drives more than
8 sinks, the kit's fanout limit. The SRAM clock pins are taken from the tree about 0.9 ns ahead
of the registers at the slow corner, to meet the SRAM input hold (DR-11), and are left out of the
skew figure, which the clock report states. The insertion estimate is checked at the first
clock tree run. The HCLK tree stays in the north-east corner. In revision B the clock tree is
frozen.

Resets
------

.. list-table:: Resets (both active low, asserted asynchronously)
   :header-rows: 1

   * - Reset
     - Port
     - Reaches
     - Release
   * - CLK
     - ``rst_n``
     - every CLK flop, through ``reset_sync``
     - two ``clk`` edges after ``rst_n`` rises. In ``test_mode`` the synchronizer is bypassed.
   * - HCLK
     - ``hresetn``
     - every HCLK flop, directly
     - at once. The top must release ``hresetn`` synchronously to ``hclk``, and its recovery and
       removal are timed from the port.

The AHB slave is reset directly by ``hresetn`` so that it can take an address phase in the
first ``hclk`` cycle after the reset ends. Data pipeline registers that need no reset are mapped
to reset flops with the reset input tied inactive. What a reset of each domain alone does at
the ports is given in *Ports and registers*, section *Resets*.

Datapath enable
---------------

The whole datapath (trackers, canceller and delay line, joint detector, and the producing side
of the formatter and the MISR) advances only in cycles where the datapath enable ``dp_en`` is 1.
When it is 0, every datapath register holds and every datapath SRAM access is suppressed (the
macro enable is ANDed with ``dp_en``). The datapath is therefore a machine stepped once per
datapath cycle, and the model steps it the same way. All loop latencies below are in datapath
cycles.

``dp_en`` and the datapath clear ``dp_clear`` are registers. The replay control decides each
datapath cycle one cycle ahead, so neither depends on logic of the cycle in which it acts, and
each unit has its own copy of both.

.. list-table:: Datapath enable, as decided for the next cycle
   :header-rows: 1

   * - Operation
     - ``dp_en`` in the next cycle
   * - Live
     - ``CTRL.RUN`` and no replay busy and a valid sample at the pin register
   * - Replay, starting and priming
     - 0
   * - Replay, streaming
     - MISR not stopping (``misr_stop``: done, or its last fold in this cycle) and (signature
       replay or output FIFO not almost full: ``fifo_almost_full`` is the store full, or one
       place short with a push in this cycle)

The almost-full rule lets a stalled normal replay fill all 33 places of the FIFO and never
overflow it. *Neighbor canceller and sample buffer* and *Control and registers* give the cycle
by cycle sequence.

In live operation every datapath cycle carries exactly one input sample. In a replay the sample
buffer primes its SRAM read pipeline itself, so the datapath sees exactly the record samples in
order, followed by zero samples until the MISR has folded ``REPLAY_WORDS`` words.

The datapath clear ``dp_clear`` lasts one cycle, always with ``dp_en`` at 1, and returns every
datapath register to its reset value: tracker state, path metrics, canceller state, delay
pointers and fill counters, formatter and MISR. It is issued at replay start, at replay end and
when ``CTRL.RUN`` rises outside a replay. Fill counters make delay-line words and survivor
steps not written since the clear read as zero, and keep the traceback within written steps.

Backpressure cannot change the signature. A full output FIFO stops a replay by holding
``dp_en`` at 0, which freezes every datapath register and memory access, so the sequence of
datapath cycles is the same whatever ``dec_ready`` does. The MISR folds each word as it is
produced, ahead of the FIFO. A signature replay pushes nothing into the FIFO and ignores
``dec_ready`` altogether. The result never depends on memory contents from before the replay.

Loops and latencies
-------------------

Two loops cannot be pipelined further because both pass through the trackers' phase feedback.

The add-compare-select recursion closes one trellis step in one cycle. The units run in
parallel with modulo (two's complement) path metrics, so no normalization sits in the loop. The
branch metric unit is shared over the other three cycles of the step, which the 4-cycle minimum
step spacing allows.

The canceller loop runs from the neighbor slicer's decision to the subtracted sample at the
desired tracker's input. A neighbor decision must reach the subtracted sample within 8 cycles,
and the loop takes exactly 8: the decision register, the phase accumulator, the table address
register, two cycles of table read, amplitude scaling, subtraction and the output register. It
has no spare cycle.

The desired tracker's decision-directed loops close through the detector, which returns the
tentative decision for each desired epoch 6 cycles after the epoch. The traceback runs in blocks
of 8 steps with a depth of 24 steps, so a step's decision leaves 24 to 31 steps after the step,
and the first word of steps 8m to 8m + 7 appears 43 cycles after the epoch of step 8m + 31.
These figures are described in *Joint detector*, section *Latencies*.

A tracker presents an epoch 1.5 N + 13 cycles after the sample that holds the epoch instant,
for N samples per bit, and its loops update one or two cycles after the decision. In the
desired tracker at 4 samples per bit the carrier phase is corrected about 34 cycles after the
epoch instant, and in the neighbor tracker 6 cycles earlier. These figures are described in
*Signal trackers*, section *Latency*.

The delay line must hold D = 3 N + 17 samples for a neighbor at N samples per bit, and the
canceller's output in cycle m is the raw sample of cycle m - D - 4. The neighbor's epoch
records reach the detector D + 4 cycles after the neighbor tracker presents them, which puts
them in the timeline of the desired tracker. The derivation is given in *Neighbor canceller and
sample buffer*, section *Setting D*.

Both trackers work from 4 to 128 samples per bit. The delay line's 1,023 samples would allow a
neighbor down to 335 samples per bit, so the trackers set the lowest rate, 0.92 Mbit/s at one
sample a cycle. The neighbor's bit rate may be at most twice the desired's, so that a step holds
at most three neighbor epochs.

Neighbor lock
-------------

The neighbor may come and go, and the neighbor tracker then follows noise. The block therefore
uses the neighbor only while the neighbor tracker's lock flag is 1. While it is 0, the joint
detector handles every step as one without a neighbor epoch, so its branch metrics take no
neighbor term and its words carry no neighbor bit, and the canceller subtracts nothing. The
detector samples the flag once per step, from a register of its own, in the cycle of the desired
epoch. The canceller samples it in every datapath cycle at its amplitude register, outside the
8-cycle loop. Neither gate adds a cycle to a loop or changes the add-compare-select recursion.
The details are in *Joint detector*, section *Neighbor lock*, and in *Neighbor canceller and
sample buffer*, section *Neighbor lock*.

With the flag at 0 the block gives exactly the outputs that it gives with the neighbor tracker
disabled, which here means its ``LOCK_ON`` and ``LOCK_OFF`` at 0x7FF, out of reach of its lock
metric. The acceptance figures compare the desired bit errors of the model as designed with
those of the same samples with the neighbor tracker disabled. ``limits`` has no neighbor at
all. ``neighbor_leaves`` and ``neighbor_arrives`` have a desired signal and a neighbor at the
same amplitude, both at 29.2 Mbit/s with carriers at +7 MHz and -7 MHz and an Eb/N0 of 12 dB.
The neighbor leaves, or arrives, at sample 3,000, and only the main words whose desired bit
peaks at or after that sample are counted.

.. list-table:: Acceptance figures (desired bit errors)
   :header-rows: 1

   * - Case
     - As designed
     - Tracker disabled
     - Must hold
   * - ``limits`` (29.2 Mbit/s, neighbor tracker set for 0.92 Mbit/s, Eb/N0 8 dB)
     - 24 of 851
     - 24 of 851
     - as designed <= disabled
   * - ``neighbor_leaves``
     - 0 of 1,189
     - 0 of 1,189
     - as designed <= disabled + 8
   * - ``neighbor_arrives``
     - 2 of 1,189
     - 12 of 1,189
     - as designed <= disabled + 8

The allowance of 8 comes from the model with seeds 19 to 30. After a departure it gives 0 to 6
errors as designed against 0 disabled, because the canceller subtracts the departed neighbor
until the lock flag falls. After an arrival it gives 1 to 11 against 4 to 17, never more than
disabled. In ``limits`` the flag never rises, so both counts are equal. The case generator fails
if the flag rises in a disabled run.

The 24 errors of ``limits`` fall in the desired tracker's acquisition. The 0.92 Mbit/s setting
needs a D of 401, so after the clear the desired tracker sees 405 zero samples from unwritten
delay-line words. It holds its loops on them (*Signal trackers*, section *Decisions*). Without
that hold its gain wound up from 67,840 to 846,080 and the run gave 363 errors in 767 with any D
of 94 or more, that is with any neighbor setting below about 4.6 Mbit/s. With the hold the
acquisition depends only on where it starts. Changing D alone on these samples gives 0 to 28
errors, all within the first 150 words after the zeros (1 in 944 at the reset D of 27).

Setting up the neighbor tracker
-------------------------------

A raised neighbor lock flag means that the neighbor tracker has locked onto a signal, not that
this signal is the neighbor. You must therefore set the neighbor tracker's ``CARRIER_FREQ`` to
the neighbor's carrier, at least 4 MHz from the desired carrier. Set closer, the tracker locks
onto the desired signal, and the canceller then subtracts it. The model gives these figures
with a 29.2 Mbit/s desired signal at +7 MHz, no neighbor, and the neighbor tracker set for
29.2 Mbit/s at the stated separation (6,000 samples, Eb/N0 12 dB, 0 errors with the tracker
disabled):

.. list-table:: Neighbor tracker set near the desired carrier
   :header-rows: 1

   * - Separation
     - Locked datapath cycles
     - Desired bit errors
   * - 0
     - 5,729
     - 661 of 1,418
   * - 0.5 MHz
     - 4,067
     - 67 of 1,439
   * - 1 to 3 MHz
     - 881 to 3,339
     - 22 to 38 of 1,439
   * - 4 to 14 MHz
     - 0
     - 0 of 1,439

The separation was measured at 29.2 Mbit/s only. At its reset values the neighbor tracker has a
``CARRIER_FREQ`` of 0, so a desired signal near the band center attracts it. On the
``top_rate_offset`` samples (29.3 Mbit/s desired at 40 kHz, no neighbor) it is locked in 4,821
of 5,001 datapath cycles, and the model gives 20 desired bit errors in 1,195 with the canceller
off and 231 with it on. Leave ``CTRL.CANCEL_EN`` at 0 until the neighbor tracker is set up.

A neighbor that arrives after the clear is acquired with a low amplitude estimate, because the
amplitude loop averages evenly only over its first epochs, and these were spent on noise. In
the model runs of ``neighbor_arrives`` (seeds 19 to 30) the neighbor tracker's ``amplitude`` at
the end of the run, 5,000 samples after the arrival, is 64 to 90% of the true value, against 96
to 103% when the neighbor is present from the clear. The canceller then leaves part of the
neighbor, and the desired bit errors after the arrival are 1 to 11 against 0 to 5.

With no neighbor the neighbor tracker follows noise and the desired signal's spill, and its
lock metric can come near ``LOCK_ON``. In four model runs of 800,000 samples each (3.2 million
in all, the ``neighbor_leaves`` settings without the neighbor, seeds 100 to 103) the lock level
peaked at 163 to 195 against a ``LOCK_ON`` of 256 and the flag never rose, and the desired bit
errors were 0 in 795,068 words both as designed and with the tracker disabled. A false lock
would cost desired bits only while it lasts, as in the separation table above. Other settings
can come closer to ``LOCK_ON``, so raise it if the flag rises without a neighbor.

Memories
--------

Every macro sits behind a wrapper that ties the BIST inputs inactive, the bit masks to all ones
and the delay selects to 1, and holds the macro enables off while ``scan_en`` is 1. Read data
appear after the clock edge that performs the read and hold until the next read. Two-port
macros write on port A and read on port B.

.. list-table:: Memories
   :header-rows: 1

   * - Wrapper instances
     - Kit macro
     - Size (um)
     - Function
     - Access
   * - ``u_sample_buffer.g_bank[0:7].u_sram``, record banks 0 to 7
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - sample record, bank selected by address bits [11:9]
     - one write a cycle while recording, one read a cycle in a replay, software access when
       both are stopped
   * - ``u_detector.u_survivor_low``, ``u_detector.u_survivor_high``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - survivor choices and step records, 256 steps of 64 bits with both macros side by side
     - one write a step, traceback reads of 32 steps in blocks, one a cycle
   * - ``u_canceller.u_table.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - phase to I/Q, 16-bit cosine and sine
     - one read a cycle while the canceller is on, written by software while it is off
   * - ``u_canceller.u_delay.g_macro[0:1].u_sram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - delay-aligned samples, 1,024 deep, address bit 9 selects the macro
     - one write and one read a cycle

The macros cover 8 x 416.64 x 191.34 + 2 x 702.83 x 136.97 + 416.64 x 118.78 + 2 x 685.49 x
219.77 = 1,181,081 um2. Their pins lie on the bottom edge on Metal2, and they block Metal1 to
Metal4. The survivor store is used as 256 steps of 64 bits because one step needs up to 62 bits
at 16 states and the traceback needs only 32 steps. Its word layout is described in *Joint
detector*, section *Survivor store*. What happens when software and the datapath meet on one
memory is given in *Ports and registers*, section *Concurrent requests*.

Timing budgets
--------------

All setup figures are at the slow corner with 5% OCV and 0.26 ns setup uncertainty. A kit flop
takes 0.46 ns from clock to output (with the 5% derate) and 0.37 ns of setup.

.. list-table:: Budgets
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - Add-compare-select
     - 8.51 - 0.26 - 0.46 - 0.37 = 7.42 ns, less 0.1 ns of local skew, times 0.95 for the derate
     - 6.9 ns of logic and wire (DR-10)
   * - SRAM read, worst macro (2P 512x32)
     - 8.51 + 0.9 (clock lead) - 6.62 x 1.05 - 0.37 - 0.26
     - 1.8 ns of slack, about 0.9 ns without the lead
   * - SRAM input hold
     - hold 1.0 ns at slow and 0.38 ns at fast, less the lead of 0.9 ns (about 0.43 ns at fast)
     - 0.15 ns at slow and 0.14 ns at fast on the shortest register-to-SRAM path
   * - Sample input
     - 8.51 - 3.40 - 0.26 (revision B: 8.51 - 4.70 - 0.26)
     - 4.85 ns (3.55 ns) for wire, buffers and setup of the first register
   * - Decision output
     - 8.51 - 3.40 - 0.26 (revision B: 8.51 - 4.25 - 0.26)
     - 4.85 ns (4.00 ns) for clock to output and wire
   * - ``dec_ready``, used live
     - 8.51 - 3.40 - 0.26 - 0.80 - 0.30 (revision B: 8.51 - 4.25 - 0.26 - 0.80 - 0.30)
     - 3.75 ns (2.90 ns) for wire and logic to the output FIFO's clock-gate enables
   * - AHB inputs and outputs
     - 20 - 9.0 - 0.26, both revisions
     - 10.74 ns, including the live address-phase decode

SRAM read data are captured in a register within about 50 um of the macro's output pins, with
no logic in between. The kit's slow Liberty gives a clock-to-output time of 6.38 ns (1P
512x32), 6.56 ns (2P 512x32), 5.13 ns (1P 256x32) and 5.25 ns (2P 256x32) at the smallest clock
slew, and 6.62 ns for the 2P 512x32 at the tree's slew, which is the worst case. The hold
margin assumes the shortest register-to-SRAM path of about 0.30 ns at slow and
0.14 ns at fast, and a delay cell is added on any SRAM input that still lacks margin. Port
budgets count from the mean clock arrival at the registers.

Samples are registered at the pin before any logic and every output comes straight from a
register, so those ports meet the revision B budgets in the base revision too. ``dec_ready`` is
different, because the block uses it live. Its binding endpoints are the enables of the 48
clock gates of the output FIFO, and a clock gate takes the clock before the tree that it gates,
about 0.80 ns ahead of the mean arrival at slow, with a setup time of 0.30 ns. The gates and
logic from the pin to these enables therefore have 2.90 ns in revision B, against the 3.75 ns
of the base revision, and the revision B ECO sizes that fan-out to fit (*Revision B*, section
*ECO plan*).

At the first placed trial, with scan flops, clock gates, OCV and uncertainty in, the worst setup
slack must be within 5% of the period (-0.43 ns). Long paths are then fixed in the RTL until it
is.

Floorplan
---------

Utilization is the standard-cell area of the routed database (every cell but fill) over the
core area less the macro area. At 56% the core area is therefore the macro area plus
1 / 0.56 = 1.79 times the standard-cell area. The outline must keep its ratio between 1.45 and
1.55, and it is fixed at RTL freeze from the first routed pass, never to grow afterwards. The
die extends about 10 um beyond the core on every side, rounded up to the site (0.48 um) and row
(3.78 um) grid, which gives 10.08 um at the sides and 11.34 um at top and bottom.

The first estimate of 660,000 um2 of cells gave a core of 1,880 x 1,255 um. The placed RTL
measured 887,000 um2 (run place-1), 1.34 times that, and four regions then exceeded 70%. A
trial outline was therefore derived by the same rule from the placed area:
1,181,081 + 1.79 x 887,000 = 2,765,000 um2 at a ratio of 1.5, a core of 2,037.60 x 1,357.02 um.
It gave 56.1% at placement (run place-2), and the clock trees, scan and repairs then added 15%
to the cell area.

The outline of the frozen RTL comes from the first routed pass (run route-3), whose
standard-cell area is 1,017,229 um2:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Step
     - Figure
   * - Core area at 56%: 1,181,081 + 1,017,229 / 0.56
     - 2,997,561 um2
   * - Width and height at 1.5:1: sqrt(2,997,561 x 1.5) and sqrt(2,997,561 / 1.5)
     - 2,120.5 x 1,413.6 um
   * - Core on the site (0.48 um) and row (3.78 um) grid
     - 2,120.16 x 1,413.72 um = 2,997,313 um2, ratio 1.500
   * - Die, with 10.08 um at the sides and 11.34 um at top and bottom
     - 2,140.32 x 1,436.40 um = 3,074,356 um2
   * - Utilization of run route-3's cells in this core
     - 1,017,229 / (2,997,313 - 1,181,081) = 56.0%

The die area of 3,074,356 um2 is the goal for ``die_area_um2`` from RTL freeze on; the outline
does not grow afterwards. The synthesized cells take 46.8% of this core at the floorplan
(``flow/etching_acd/floorplan.tcl`` report), and the placed range of 45 to 56% applies at
placement.

The height is the sum of the north stack (2 x 191.34 + 70 = 452.68 um), the band (534.30 um)
and the south stack (219.77 + 70 + 136.97 = 426.74 um). The width is the 40 um corridor, the
north stack's four banks with 5 um between them (4 x 416.64 + 3 x 5 = 1,681.56 um, 1,682.52 um
on the site grid), and the 397.64 um north-east corner. The phase table and the split between
the band's middle and its east end scale with the core width, while the channels, corridors and
stacks keep their sizes.

.. code-block:: text

   1414  +--+-----------------------------------------------------+--------+
         |  | N1: banks 0-3 (R0, pins down)                       |        |
         |  | north channel, 70 um                                | north- |
         |  | N2: banks 4-7 (MX, pins up)                         | east   |
    961  +--+----------------------------------------------+------+--------+
         |                | phase table |                  |               |
         |                +-------------+                  |               |
         | band: input registers,                          | band,         |
         | neighbor tracker, canceller,                    | east end      |
         | desired tracker                                 |               |
    427  +--+---------------------------------------------+-+              |
         |  | S2: survivors 0-1 (R0, pins down)           |                |
         |  | south channel, 70 um                        | south-east     |
         |  | S1: delay 0-1 (MX, pins up)                 | corner         |
      0  +--+---------------------------------------------+----------------+
         0  40            621          1037         1451 1489  1723    2120

The picture is not to scale, and the coordinates are core um of the outline at RTL freeze.

.. list-table:: Regions of the outline at RTL freeze (core um, rounded)
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - North stack
     - x 40 to 1,722.5, y 961.0 to 1,413.7
     - banks 0-3 (R0) on the north edge, the north channel (y 1,152.4 to 1,222.4), banks 4-7
       (MX)
   * - South stack
     - x 40 to 1,450.8, y 0 to 426.7
     - delay 0-1 (MX) on the south edge, the south channel (y 219.8 to 289.8), survivors 0-1
       (R0)
   * - West corridors
     - x 0 to 40, below y 426.7 and above y 961.0
     - no cells (a soft placement blockage), only the wires between each channel and the band
   * - Phase table
     - x 620.6 to 1,037.3, y 837.3 to 956.0
     - the table (R0, pins down), 5 um below the north stack, over the canceller
   * - Band, west and middle
     - x 0 to 1,488.6, y 426.7 to 961.0
     - input registers, neighbor tracker and slicer, canceller, desired tracker
   * - Band, east end
     - x 1,488.6 to 2,120.2, y 426.7 to 961.0
     - joint detector, CLK-domain registers
   * - South-east corner
     - x 1,450.8 to 2,120.2, y 0 to 426.7
     - joint detector, formatter, MISR, output registers, decision pins
   * - North-east corner
     - x 1,722.5 to 2,120.2, y 961.0 to 1,413.7
     - AHB slave and bridge, the AHB pins, the memory window's entry into the north channel

The north channel holds the record's logic and the south channel the delay line and the
traceback. Their cells are held to half the channel area during global placement, so that band
logic does not fill them, and the cap is lifted before legalization. The order in the band
follows the loops, so the neighbor tracker, canceller and desired tracker are neighbors, and the
detector sits beside the traceback's end of the south channel and the formatter. The phase table
is 416.64 um wide and stands 5 um clear of the stack above it.

No region may exceed 70% standard-cell density at the first placement (DR-07). If one does, the
floorplan is redesigned (channel widths, the split between band and corners) and the outline
stays. Placement reports the density of every region.

Two macros never abut, because their Metal4 supply stripes run to their edges and touching
edges short ``VDD`` to ``VSS`` (DR-08). Macros in a row stand 5 um apart, the phase table
stands 5 um below the north stack, and rows are removed within 5 um of every macro. Macros are
placed in orientations R0 and MX only, so that every pin row faces a channel or the band.

Metal5 is horizontal in this kit, so no signal crosses a macro row from north to south (DR-09).
Each channel holds only the logic of its own memories and connects through its west corridor
and its east mouth:

* north channel, west corridor: the record's write data and the replay data
* north channel, east mouth: the memory window from the registers
* south channel, west corridor: the delay line's write and read data
* south channel, east mouth: the survivor writes and the traceback output

Metal5 over the macros carries east-west traffic only, between the straps of the power grid.
Signals are routed on Metal2 to Metal5. TopMetal1 carries only the power grid, and TopMetal2
belongs to the top.

The ``clk`` pin lies on Metal3 in the middle of the band's west edge, and the other sample,
reset and test pins on the west edge within the band. The decision pins lie on the east edge
beside the south-east corner (the south edge of that corner in revision B), and the AHB pins,
``hclk`` and ``hresetn`` on the north edge of the north-east corner. Pins on the east and west
edges use Metal3 and pins on the north and south edges Metal4.

Power grid
----------

The grid has Metal1 rails along the cell rows, Metal5 straps over the macros, and vertical
TopMetal1 straps (2.2 um) across the whole core, ``VDD`` and ``VSS`` alternating with 98.4 um
between two straps of one net. The TopMetal1 straps are the block's ``VDD`` and ``VSS`` pins,
which the top joins from TopMetal2. The rails connect to TopMetal1 at every crossing. Every
macro gets two pairs of 1.0 um Metal5 straps across its Metal4 supply pins, one over the
periphery supply and one over the array supply, with ``VDDARRAY!`` joined to ``VDD``. The rest of
Metal5 over the macros stays free for signals.

The static drop must stay within 3% of the supply on each rail (36 mV at 1.2 V), the sign-off
limit. The receiver's limit is also 3%, from its supply pads to any cell, and the drops of its
levels add, with two instances of the block on the die. The block's share of the receiver's
limit is therefore set at 1% (12 mV) on each rail, from its TopMetal1 pins to any cell, and the
top keeps 2% (24 mV) for its TopMetal2 grid and the package, which carry the current of both
instances. The sign-off command judges the 3% limit; the block's share is met with margin when
its measured drop is below 1%. The estimate is as follows, and every figure in it is an
estimate:

* Power is taken as 100 mW (83 mA at 1.2 V) with margin: six macro accesses a cycle at
  48 uW/MHz (34 mW) and about 60 mW for the cells and the clock tree.
* A Metal1 rail (0.44 um, 0.31 ohm/um) at 70% local density carries 0.2 uA/um. Midway
  between two straps 98.4 um apart its drop is I r P^2 / 8 = 0.08 mV.
* The largest macro (two-port 512x32, written and read every cycle) draws 9.3 mA, half on its
  periphery and half on its array supply. Each half comes through one Metal5 strap
  (0.10 ohm/um) across 685 um, fed by TopMetal1 every 98.4 um, which gives
  6.8 uA/um x 0.10 ohm/um x 98.4^2 / 8 = 0.8 mV, with at most 0.34 mA in the strap.

The estimate is about 1 mV against 36 mV, before the via stacks, which the IR check includes.
The static drop of the routed database at the workload's activity decides.

Test
----

Every flop in both domains is a scan flop. There are 8 scan chains, stitched by placement, each
within one clock domain, so no lockup latches are needed. Chains 0 to 6 hold the CLK flops and
chain 7 (``scan_in[7]`` to ``scan_out[7]``) the HCLK flops. No chain ends on a synchronizer's
first stage. Unit clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1`` with the test
enable on ``scan_en``, and the gates that synthesis adds use the same cell and test enable. In
``test_mode`` the CLK reset synchronizer is bypassed, so the reset ports control the flops
directly. The scan ports stand in the RTL with their outputs tied low and are stitched by the
flow. A shift simulation runs through every chain.
