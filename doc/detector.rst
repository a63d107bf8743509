Joint detector
==============

The joint detector (``joint_detector``) decides the desired and the neighbor bit streams
together in a reduced-state trellis over both signals. It takes one trellis step for every bit
epoch of the desired tracker, computes branch metrics from the two matched-filter values and
programmable channel taps, and closes each step in one add-compare-select cycle. It returns a
tentative desired decision to the desired tracker 6 datapath cycles after each epoch, writes one
survivor word a step into two two-port SRAM macros, and traces back in blocks to send final
decisions with soft values to the output formatter.

Every register of the unit is clocked by ``clk`` through its own clock gate, enabled by
``dp_en``, so the unit advances only in datapath cycles. All counts of cycles below are
datapath cycles.

Trellis
-------

The trellis state holds the newest desired bits and the newest neighbor bits. The parameter
``NUM_STATES`` sets how many of each are kept.

.. list-table:: Trellis sizes
   :header-rows: 1

   * - ``NUM_STATES``
     - Desired bits
     - Neighbor bits
     - State index bits, high to low
     - Path metric width
     - Distance units
   * - 4
     - 1
     - 1
     - d0, n0
     - 12
     - 8
   * - 8
     - 2
     - 1
     - d1, d0, n0
     - 12
     - 16
   * - 16
     - 2
     - 2
     - d1, d0, n1, n0
     - 13
     - 16

Here d0 is the desired bit of the step that wrote the state and d1 the one before it. The
neighbor field n0 is the newest hypothesized neighbor bit and n1 the one hypothesized before it.
A bit of 1 stands for a positive matched-filter value.

A step is counted from a desired epoch strobe. The neighbor strobes of the step are those that
arrive after the previous desired epoch, up to and including the cycle of this epoch, so a
neighbor strobe in the same cycle as a desired epoch belongs to that epoch's step. The number of
neighbor strobes k sets the step type:

* k = 0: the neighbor field of every state is kept. Each state has two predecessors, which
  differ in the desired bit that leaves the state.
* k = 1: the neighbor field shifts by one bit, the newest bit being hypothesized. Each state
  has four predecessors.
* k of 2 or more: the neighbor field shifts by one bit as for k = 1, with the newest neighbor
  bit of the step hypothesized. The one or two bits before it are taken from the neighbor
  slicer, are used in the branch metric and leave as extra words, but never enter the state.
  Only the matched-filter value of the newest strobe is used, the others are discarded.

The predecessor of state s under candidate c is formed by shifting s back. The candidate index
c has two bits, the desired bit that leaves (c0) and the neighbor bit that leaves (c1). With
16 states and k of 1 or more, the predecessor's n0 equals the new state's n1. With k = 0 only
two candidates of each state take part, the pair with one fixed c1 whose predecessors keep the
neighbor field. That c1 is the state's n0 with 4 and 8 states. With 16 states it is n0 when n0
equals n1, and 0 otherwise. The traceback ignores c1 in such steps.

The unit keeps only the newest three strobes of a step, so a step has at most two extra words.
Every strobe of the step still leaves the delay FIFO, so no later value is paired with the
wrong step. A strobe that arrives when three are already held pushes the oldest out. That bit
is dropped: it leaves no word and enters no metric, and ``nbr_dropped`` is 1 in the next
datapath cycle to count it. A step with k strobes, k above 3, drops k - 3 bits. Within the
supported neighbor-to-desired rate ratio of 0.25 to 2 a step holds at most three strobes and
nothing is dropped. Above it, for example with the desired signal at 5 Mbit/s and the neighbor
tracker set for 29.2 Mbit/s, a step holds 5 or 6 strobes, and you see the loss in the
``NEIGHBOR_DROP`` register.

Neighbor lock
-------------

The detector trusts the neighbor only while the neighbor tracker is locked. It registers the
tracker's lock flag (``nbr_lock``) in every datapath cycle, and a step samples that register in
its epoch cycle, so the step uses the flag of the datapath cycle before its desired epoch strobe.
The register is 0 after a reset or ``dp_clear``. One sample serves the whole step, so a change of
the flag takes effect at a step boundary and never in the middle of a step. The desired
tracker's flag (``desired_lock``) is registered and sampled the same way. Both samples join the
step record, are stored in the survivor word and leave with every word of the step as
``word_dlock`` and ``word_nlock`` (bits 15 and 14 of the decision word).

A step whose sample is 0 is handled exactly as a step with k = 0, whatever number of neighbor
strobes it holds:

* The crosstalk term g a(n0) is left out and the neighbor distance B is 0, so the branch metrics
  take no neighbor term.
* The neighbor field of every state is kept, and each state has two predecessors.
* The step's strobes are taken out of the window as usual, but none of their bits enters the
  metric or leaves as a word. ``nbr_dropped`` still counts the strobes beyond the newest three.
* The step is stored as type 0, so its main word carries ``word_nbit`` = 0 and ``word_nsoft`` = 0
  and no extra words are sent for it.

While the sample stays 0 the detector's words and tentative decisions are therefore exactly
those of the same desired epochs with no neighbor strobe at all. The gate acts on the step record
and on the choice of the crosstalk tap in the epoch cycle, four cycles ahead of the
add-compare-select cycle, so the one-cycle recursion and its budget (DR-10) stay as they were.

Bit 14 of the output word is therefore the sample that gated the step. A word with bit 14 at 0
carries no neighbor bit. A main word with bit 14 at 1 and a neighbor soft value of 0 comes from a
step without a neighbor epoch. The flags are what the trackers show from the first datapath
cycle after a clear, so with ``LOCK_ON`` at 0 the neighbor flag can be 1 from the second
datapath cycle after ``dp_clear`` and the first block's words carry bit 14 at 1.

In release 1.0 bit 14 was the neighbor lock flag of the cycle in which the formatter produced
the word, 24 to 31 steps after the step, and near a change of lock the two could differ.

Branch metric
-------------

The expected matched-filter values come from eight signed 12-bit taps in the units of
``mf_value``. With a(b) = +1 for a bit of 1 and -1 for a bit of 0:

* desired: E_d = h0 a(d0) + h1 a(d1) + h2 a(d2) + g a(n0)
* neighbor: E_n = q0 a(n0) + q1 a(n1) + q2 a(n2) + r a(d0)

In the desired expectation, d0 is the hypothesized bit, d1 the previous desired bit and d2 the
bit before it, which leaves the state. The h2 term exists only when the state holds two desired
bits. The crosstalk term g a(n0) is left out in steps with k = 0, so that the states that differ
only in their neighbor bits see the same branch metrics in such steps. This keeps the metric
spread bounded however long the neighbor stays silent (see *Path metrics*).

In the neighbor expectation, n0 is the hypothesized newest neighbor bit. The older bits come
from the trellis or from the slicer, as follows. The q2 term exists only with 16 states.

.. list-table:: Neighbor bits in the neighbor expectation
   :header-rows: 1

   * - k
     - n1
     - n2 (16 states)
   * - 1
     - predecessor's n0
     - predecessor's n1, or the slicer bit of the second newest strobe of the last step with a
       neighbor epoch when that step had two or more
   * - 2
     - slicer bit of the second newest strobe
     - predecessor's n0
   * - 3 or more
     - slicer bit of the second newest strobe
     - slicer bit of the third newest strobe

The branch metric is an L1 distance with each part scaled and clamped:

* A = min(abs(y_d - E_d) >> ``METRIC_SHIFT``, 255)
* B = min(abs(y_n - E_n) >> ``METRIC_SHIFT``, 255), or 0 when k = 0
* branch metric = A + B, from 0 to 510

Here y_d is the desired ``mf_value`` of the epoch and y_n the ``nbr_value`` of the newest
neighbor strobe of the step. The distances are computed by a bank of distance units over three
cycles. In the first cycle each unit forms y_d - E_d for one combination of the expectation's
bits, in the second the same unit forms y_n - E_n while its magnitude stage scales the desired
distance, and in the third the magnitudes of the neighbor distances are added to the desired
ones for every transition. The observation and the tap sums (h0 + h1, h0 - h1 and so on) that a
cycle needs are registered in the cycle before, so the taps are read from the configuration one
cycle ahead of their use.

Path metrics
------------

Each state has an add-compare-select unit that adds the branch metrics to its candidates' path
metrics, compares every pair of candidates, and keeps the smallest in one cycle. Path metrics
are kept modulo 2^W and compared by the sign of their W-bit difference, so no normalization is
needed. Candidate j beats a lower candidate i only if M_j - M_i is negative, so ties go to the
lower candidate index. All path metrics are 0 after a reset or ``dp_clear``.

The width W follows from a bound on the spread of the path metrics. With a largest branch
metric of 510, states that differ only in their newest desired bit have the same predecessors
and differ by at most 510, and each further bit of the state adds at most 510 more. In a step
with k = 0 the branch metrics do not depend on the neighbor field, so differences between
neighbor fields cannot grow. The spread is therefore at most log2(``NUM_STATES``) x 510, and two
candidates of one state differ by at most one branch metric more.

.. list-table:: Path metric width
   :header-rows: 1

   * - ``NUM_STATES``
     - Largest candidate difference
     - W
   * - 4
     - 1,530
     - 12
   * - 8
     - 2,040
     - 12
   * - 16
     - 2,550
     - 13

Best state and soft values
--------------------------

One cycle after the add-compare-select cycle the unit finds the best state. The states are put
into four groups by (d0, n0). Each group's smallest metric is found by comparing every pair of
its members (ties to the lower d1, then the lower n1), and the four group minima are compared by
every pair (ties to the lower group index 2 d0 + n0). The winner's d0 is the tentative decision.

In the next cycle the unit forms two gaps from the group minima: the desired gap, from the best
state to the best state with the other d0, and the neighbor gap, from the best state to the
best state with the other n0. Each gap becomes a soft value:

   soft = min(max(gap >> ``SOFT_SHIFT``, 1), 63)

The gap is in branch metric units, which are ``mf_value`` units scaled down by
``METRIC_SHIFT``.

The soft values, the best state's d0 and n0 and the step's slicer bits are stored with the
survivors. When the traceback later decides a bit other than the one the best state held at
the step, the bit leaves with a soft value of 1.

Survivor store
--------------

The survivor store is the two ``sram_tp_256x32`` macros used side by side as 256 steps of 64
bits rather than 512 steps of 32 bits, because one step needs 40 bits at 4 states, 48 at 8
and 64 at 16, and the traceback needs only 32 steps. The macro
``u_survivor_low`` holds the survivor choices and ``u_survivor_high`` the step record. Both run
on the free ``clk``, with their write and read enables gated by ``dp_en``.

.. list-table:: Survivor word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - step type, k clamped at 3
   * - 61:56
     - desired soft value
   * - 55
     - best state's d0
   * - 54:49
     - neighbor soft value
   * - 48
     - best state's n0
   * - 47
     - slicer bit of the second newest neighbor strobe
   * - 46:41
     - slicer soft value of the second newest neighbor strobe
   * - 40
     - slicer bit of the third newest neighbor strobe
   * - 39:34
     - slicer soft value of the third newest neighbor strobe
   * - 33
     - desired lock flag that the step sampled (0 in release 1.0)
   * - 32
     - neighbor lock flag that the step sampled (0 in release 1.0)
   * - 2s+1:2s
     - choice of state s (c1, c0)

Bits of the choice field above 2 x ``NUM_STATES`` are 0. The step of epoch n (counted from 0
after ``dp_clear``) is written at address n mod 256.

Traceback
---------

The traceback works in blocks of K = 8 steps with a depth of L = 24 steps. When step t with
t mod 8 = 7 has been written, it reads the 32 words of steps t down to t - 31, one a cycle, and
follows the choices from the best state of step t. The first 24 words only move the state, and
the last 8 decide steps t - 31 to t - 24. Because epochs are at least 4 cycles apart, 32 reads
fit in the 32 cycles that 8 steps take at least. The read data are captured in a register with
no logic before it.

The decisions come out newest first, so they are held in an 8-entry buffer and sent oldest
first, each step with its extra words before its main word. An entry holds the step's two lock
flags beside its decisions, and every word of the step carries them. One block sends at most 24 words,
which ends before the next block's first decision is written.

A fill counter counts the steps written since ``dp_clear`` up to 31. The first traceback runs at
step 31 and decides steps 0 to 7, and every later block decides the 8 steps that follow. Before
step 31 no traceback runs, because fewer than L + K steps are written, so no step that was not
written since ``dp_clear`` is ever read, and the store's contents from before never reach a word.
At the end of a replay the datapath runs on zero samples until enough words are out, which
pushes the last record steps through the traceback.

Decision words
--------------

The word stream carries, for each step in step order:

#. For k = 3, an extra word for the third newest strobe. For k = 2 or 3, an extra word for the
   second newest strobe. An extra word has ``word_dbit`` = 0 and ``word_dsoft`` = 0, and carries
   the slicer bit and soft value in ``word_nbit`` and ``word_nsoft``.
#. The main word. ``word_dbit`` is the decided desired bit with ``word_dsoft`` from 1 to 63.
   With k of 1 or more, ``word_nbit`` is the decided newest neighbor bit with ``word_nsoft`` from
   1 to 63. With k = 0, and in a step decided while the neighbor tracker was unlocked,
   ``word_nbit`` and ``word_nsoft`` are 0.

Here k is the step type as stored, which is 0 for an unlocked step (see *Neighbor lock*). Every
word of the step, extra words included, carries the step's stored lock flags in ``word_dlock``
and ``word_nlock``, which are 0 after a reset or ``dp_clear`` like the other word outputs.

The words of one block leave in consecutive cycles.

Latencies
---------

.. list-table:: Latencies (datapath cycles)
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``epoch`` at 1
     - ``tentative_valid`` at 1 with ``tentative_bit`` (DECISION_LATENCY)
     - 6
   * - ``epoch`` of step n
     - survivor word of step n written (write enable)
     - 7
   * - ``epoch`` of step t = 8m + 31
     - first word of steps 8m to 8m + 7 on ``word_valid``
     - 43
   * - ``nbr_epoch`` with three strobes already held in the step
     - ``nbr_dropped`` at 1, for one datapath cycle
     - 1
   * - ``nbr_lock`` in datapath cycle x
     - used by a step whose ``epoch`` is in datapath cycle x + 1
     - 1

``tentative_bit`` holds its value between valid cycles.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronized reset (asynchronous assert)
   * - ``dp_en``, ``dp_clear``, ``scan_en``
     - in
     - 1
     - datapath enable, datapath clear, scan enable
   * - ``epoch``, ``mf_value``
     - in
     - 1, 12
     - desired epoch strobe and signed matched-filter value
   * - ``nbr_epoch``, ``nbr_value``, ``nbr_bit``, ``nbr_soft``
     - in
     - 1, 12, 1, 6
     - neighbor strobe from the delay FIFO with its value and slicer decision
   * - ``nbr_lock``
     - in
     - 1
     - neighbor tracker's lock flag
   * - ``cfg_*``
     - in
     -
     - configuration, see *Registers*
   * - ``tentative_valid``, ``tentative_bit``
     - out
     - 1
     - tentative desired decision
   * - ``word_valid``, ``word_dbit``, ``word_dsoft``, ``word_nbit``, ``word_nsoft``
     - out
     - 1, 1, 6, 1, 6
     - decision word
   * - ``nbr_dropped``
     - out
     - 1
     - a neighbor bit was dropped from its step, counted by the formatter

Registers
---------

The detector's fields lie in the register block at 0x080 to 0x090. Taps are signed two's
complement in ``mf_value`` units. The reset value of the main taps matches the nominal
matched-filter amplitude.

.. list-table:: Detector registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Field and port
     - Reset
   * - 0x080
     - DET_DESIRED0
     - 11:0, 27:16
     - h0 (``cfg_desired_tap0``), h1 (``cfg_desired_tap1``)
     - 0x200, 0
   * - 0x084
     - DET_DESIRED1
     - 11:0, 27:16
     - h2 (``cfg_desired_tap2``), g (``cfg_desired_cross``)
     - 0, 0
   * - 0x088
     - DET_NEIGHBOR0
     - 11:0, 27:16
     - q0 (``cfg_neighbor_tap0``), q1 (``cfg_neighbor_tap1``)
     - 0x200, 0
   * - 0x08C
     - DET_NEIGHBOR1
     - 11:0, 27:16
     - q2 (``cfg_neighbor_tap2``), r (``cfg_neighbor_cross``)
     - 0, 0
   * - 0x090
     - DET_SCALE
     - 2:0, 6:4
     - ``METRIC_SHIFT`` (``cfg_metric_shift``), ``SOFT_SHIFT`` (``cfg_soft_shift``)
     - 2, 3

The desired tracker's ``epoch_parity`` is not an input. The tracker's projection already removes
the alternation between the I and Q axes, so the expected values do not depend on it.

Clear and reset
---------------

``dp_clear`` comes with ``dp_en`` = 1 and returns every control register, path metric, counter
and output to its reset value. The inputs of that cycle are dropped, and the survivor store is
not accessed in it. Desired epochs closer than 4 cycles are outside the tracker's range and
corrupt the steps involved.

Verification
------------

The unit test drives the RTL and the model (``model/joint_detector.py``) with the same stimulus
and compares every output in every clock cycle, datapath or not. You run it with
``python3 tests/unit/joint_detector/run.py``, which builds one Verilator bench for each of 4, 8
and 16 states under ``build/detector/unit`` and ends with a line of passed and failed cases.
The option ``--icarus`` runs the same vectors in four-state simulation, where an unknown output
counts as a mismatch. The unit test of release 1.1 (``make wordflags-units``) also drives
``desired_lock`` in every case, changes both flags in the cycle before an epoch and in the epoch
cycle in ``lock_change``, and compares ``word_dlock`` and ``word_nlock`` in every cycle.

.. list-table:: Unit test cases
   :header-rows: 1

   * - Case
     - Stimulus
   * - clean, crowded
     - bits through the detector's own channel model with little noise, neighbor rate 0.3 to 0.9
       and 1.5 to 1.95 times the desired rate. The words must repeat the sent bits.
   * - typical, fast, config
     - channel model with noise, epochs every 4 cycles, taps changed during the run
   * - random, dense, extremes
     - random values and taps, up to one neighbor strobe a cycle (k of 4 and more), values and
       taps at their limits
   * - stalls, clears
     - ``dp_en`` low in 40% of the cycles, ``dp_clear`` and ``rst_n`` during traceback and output
   * - silent
     - no neighbor strobe for 3,000 cycles with the largest taps and metrics
   * - absent
     - a desired epoch every 23.5 cycles and a neighbor strobe every 4.6, so that steps hold 5
       or 6 strobes, with ``dp_en`` low in 15% of the cycles and a few clears
   * - unlocked
     - channel model with neighbor strobes at 0.5 to 1.9 times the desired rate, ``nbr_lock`` at 0
       throughout, stalls in 10% of the cycles and two clears. The outputs must equal those of
       the same stimulus without any neighbor strobe, ``nbr_dropped`` aside.
   * - lock_change
     - channel model with neighbor strobes at 1.2 to 1.9 times the desired rate and ``nbr_lock``
       changing every 20 to 400 cycles, some changes in the cycle before an epoch or in the
       epoch cycle itself, with stalls in 20% of the cycles and three clears

All other cases hold ``nbr_lock`` at 1. The stalls of the two new cases carry random strobes and
a random ``nbr_lock``, which the unit must ignore. In every case the test also checks the words
against the step rule of *Neighbor lock* from the stimulus alone: a step sampled unlocked leaves
one main word with a neighbor soft value of 0 and no extra word, and any other step with k
strobes leaves min(k, 3) - 1 extra words and a main word whose neighbor soft value is 0 only for
k = 0. Stretches in which two epochs come closer than 4 datapath cycles are left out of that
check, because their steps are undefined, so it checks nothing in stalls and clears.

Every case also checks that ``tentative_valid`` follows each epoch by exactly 6 datapath cycles,
that the path metric spread in the model stays within the bound of *Path metrics*, and that the
model's ``nbr_dropped`` pulses equal the strobes beyond the newest three of their step, counted
from the stimulus.

Size and timing
---------------

The figures below come from the unit alone: Yosys ``synth -flatten``, ``dfflibmap`` and
``abc -D 8510`` with the slow library, then OpenSTA at 8.51 ns with 0.26 ns uncertainty and
5% derate, the SRAM macros as black boxes. They are estimates before placement and without scan.

.. list-table:: Unit synthesis
   :header-rows: 1

   * - ``NUM_STATES``
     - Cells
     - Flip-flops
     - Worst register path as synthesized
     - Add-compare-select path
   * - 4
     - 6,702
     - 919
     - 5.87 ns, soft value
     - 5.21 ns
   * - 8
     - 10,935
     - 1,314
     - 6.44 ns, branch sum
     - 5.45 ns
   * - 16
     - 17,754
     - 1,758
     - 10.39 ns, add-compare-select
     - 10.39 ns

The 16-state path starts at the step-type register, which selects the predecessor of 208 metric
bits and the candidate set of all 16 units. With the fanout buffered (OpenROAD
``repair_design`` and ``repair_timing`` on the unplaced netlist) it arrives at 7.14 ns.
