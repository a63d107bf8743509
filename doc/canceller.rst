Neighbor canceller and sample buffer
====================================

The sample buffer is the datapath's entry. It registers the samples at the pins, keeps the last
4,096 of them in eight single-port banks, replays a stretch of that record on request, and
generates the datapath enable ``dp_en`` and clear ``dp_clear`` for the whole datapath. The
neighbor canceller sits between the raw samples and the desired tracker. It delays the raw
samples in a 1,024-word two-port delay line, regenerates the neighbor from the neighbor
tracker's slicer decisions through a phase accumulator and the phase-to-I/Q table, and subtracts
it, so that the desired tracker sees the clean samples. A small FIFO delays the neighbor
tracker's epoch records by the same amount for the joint detector.

All latencies below are in datapath cycles unless they are called clock cycles. A datapath cycle
is a ``clk`` cycle with ``dp_en`` at 1.

Sample buffer
-------------

Input registers and the datapath enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_valid`` and ``sample_data`` are registered at the pins in every clock cycle. The
datapath's first register S (``raw_i``, ``raw_q``) takes one sample in every datapath cycle, so a
live sample that arrives at the pins in cycle p is in S from cycle p + 3. In datapath cycle m the
trackers and the canceller all work on the sample held in S during that cycle.

``dp_en`` and ``dp_clear`` are registers, so that the enable tree of each unit starts at a flop.
The sample buffer holds one copy of both for each of the six units that use them, and keeps the
copies apart in synthesis. The replay control (``replay_control``) decides in every clock cycle
the step of the next one (``step`` and ``step_clear``), from its own registers, the pin register
and the formatter's ``fifo_almost_full`` and ``misr_stop``. In the same cycle the sample buffer
loads the sample of that step into a holding register, from which S takes it in the datapath
cycle. A datapath cycle therefore always runs one clock cycle after the cycle that decided it.

.. list-table:: Datapath step, decided one clock cycle ahead
   :header-rows: 1

   * - State in the deciding cycle
     - ``step`` (``dp_en`` of the next cycle)
     - S takes in that datapath cycle
   * - Clear decided
     - 1
     - zero
   * - Live, no replay busy
     - ``RUN`` (one clock cycle late) and ``sample_valid`` at the pin register
     - the pin register's sample
   * - Replay streaming, normal
     - ``fifo_almost_full`` = 0 and ``misr_stop`` = 0
     - the next record sample, or zero in the flush
   * - Replay streaming, signature
     - ``misr_stop`` = 0
     - the next record sample, or zero in the flush
   * - Replay starting or priming
     - 0
     - nothing

The formatter raises ``fifo_almost_full`` while the 32-word store of the output FIFO is full, or
holds 31 words and takes a word in this cycle. A normal replay stops on it rather than on a full
FIFO, because the step decided now pushes its word one cycle later. Every push of a replay then
finds room, no word is dropped, and with ``dec_ready`` at 0 the replay still stops only once all
33 places of the FIFO (the store and the output register) are taken. ``misr_stop`` is 1 once the
MISR has folded ``REPLAY_WORDS`` words, and already in the datapath cycle that folds the last
one, so that no step is decided after it.

``dp_clear`` lasts one clock cycle, always with ``dp_en`` at 1, and is issued in three cases.

* When ``CTRL.RUN`` rises while no replay is busy. The clear is decided in the clock cycle after
  the one in which ``RUN`` first reads 1, and runs in the cycle after that. The samples in the pin
  register in the two cycles before the clear cycle are dropped, and the one in the clear cycle
  is the first live sample taken.
* When a replay starts.
* When a replay ends.

A rise of ``RUN`` during a replay issues no clear of its own, because the replay's end clears the
datapath. Because S is a datapath register, the first datapath cycle after every clear works on a
zero sample.

Recording
~~~~~~~~~

The record holds 4,096 samples in the ``sample_data`` format. Record address a is word a[8:0] of
bank a[11:9]. While ``CTRL.RECORD`` is 1 and no replay is busy, each valid sample at the pin
register is written at ``WRITE_PTR``, which then increments modulo 4,096, so the record always
holds the latest 4,096 samples. Recording runs on the free clock and does not depend on
``CTRL.RUN``. The sample buffer sees ``RUN`` and ``RECORD`` in the same cycle, so a ``CTRL`` write
that sets both records the two samples that the clear drops, and the first sample processed is
the third one recorded. Samples that arrive during a replay are neither recorded nor processed.
``WRITE_PTR`` keeps its value when recording stops, and a CLK reset sets it to 0.

Replay
~~~~~~

A write of ``REPLAY_CMD.START`` while no replay is busy starts a replay with the current
``REPLAY_ADDR``, ``REPLAY_LEN`` and ``REPLAY_CMD.SIGNATURE``, and the start clear takes
``REPLAY_WORDS``. A write of ``REPLAY_ADDR``, ``REPLAY_LEN`` or ``REPLAY_WORDS`` during a replay
applies to the next replay. A start while a replay is busy is ignored. The replay runs whatever the value of ``CTRL.RUN``.

.. list-table:: Replay sequence, in clock cycles from the start pulse in cycle s
   :header-rows: 1

   * - Cycle
     - Action
   * - s + 1
     - ``replay_busy`` rises, start clear decided
   * - s + 2
     - start clear (``dp_en`` = 1, ``dp_clear`` = 1), first priming read
   * - s + 3
     - second priming read, ``dp_en`` = 0 in s + 3 and s + 4
   * - from s + 4
     - streaming, a step decided in every cycle that the table above allows, so the first
       streaming datapath cycle can run in s + 5
   * - e, when ``misr_stop`` is 1 while streaming
     - no step decided
   * - e + 1
     - end clear decided, ``dp_en`` = 0
   * - e + 2
     - end clear (``dp_en`` = 1, ``dp_clear`` = 1), ``replay_busy`` falls, ``replay_done``
       pulses for one cycle

The two priming reads fill the bank read pipeline, so that in the first streaming datapath cycle
S takes record sample ``REPLAY_ADDR`` and then one sample in every datapath cycle, in order, with
addresses wrapping modulo 4,096. After ``REPLAY_LEN`` samples S takes zeros (the flush) until the
formatter reports with ``misr_stop`` that the MISR has folded ``REPLAY_WORDS`` words. The record
is read in each cycle that decides a streaming step, one cycle ahead of the datapath cycle that
uses the sample, and every other datapath memory access happens only in datapath cycles. A full
output FIFO in a normal replay therefore freezes the whole datapath and cannot change the
result. A signature replay ignores ``fifo_almost_full``. A ``REPLAY_LEN`` of 0 replays only zeros,
and values above 4,096 read the record round again.

A replay has no abort. It ends when ``misr_stop`` rises, so a normal replay that still has words
to produce waits for as long as the frame synchronizer holds ``dec_ready`` at 0, and only a CLK
reset stops it earlier.

Memory window for the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block presents a record access as a one-cycle ``win_req`` with ``win_write``,
``win_addr[11:0]`` and ``win_wdata``. The access is performed in the next clock cycle, and in the
fourth clock cycle after ``win_req`` the buffer answers with a one-cycle ``win_done``.
``win_error`` and ``win_rdata`` are valid with ``win_done`` and hold until the next answer.
``win_rdata`` is 0 for a write or a refused access. A new request may follow in every clock
cycle, and the answers come back in order.

The access is refused with ``win_error`` and has no effect if ``CTRL.RECORD`` is 1 or a replay
is busy in the cycle in which it is performed. Recording, replay and the window therefore never
meet on a bank. A replay start in the same cycle as a window access is safe, because
``replay_busy`` rises in the next cycle and the first bank read of the replay comes one cycle
after that.

Reset
~~~~~

A CLK reset returns every register of the sample buffer to its reset value, aborts a replay
without ``replay_done``, and drops a window access in flight without an answer. The record's
contents are undefined after a CLK reset, as are those of the delay line and the phase table, so
software writes them again before it relies on them.

Neighbor canceller
------------------

The canceller produces, in every datapath cycle m,

``clean[m] = saturate(raw[m - D - 4] - G * A * exp(j * phi[m]))``

where raw[n] is the sample in S in datapath cycle n, D the delay setting, A the neighbor tracker's
amplitude while the tracker is locked and 0 while it is not, G the gain written into the phase
table, and phi the regenerated neighbor phase. When the canceller is off or the tracker unlocked,
the regenerated term is 0 and ``clean`` is the delayed raw sample exactly.
``clean_i`` and ``clean_q`` saturate at -32,768 and +32,767.

The canceller is on while ``CTRL.CANCEL_EN`` and ``CTRL.TABLE_VALID`` are both 1. A CLK reset
clears ``TABLE_VALID``, so the canceller never reads a table that was not written since.

Delay line
~~~~~~~~~~

Two two-port 512x32 macros form a 1,024-word ring, with address bit 9 selecting the macro. In
every datapath cycle other than a clear the line writes the sample in S at its write pointer and
reads the word written D cycles earlier. A fill counter, cleared by ``dp_clear``, counts the words
written since, and a read of a word not yet written gives zero, so the delayed samples never come
from before the clear. The read data go into capture registers with nothing in between, and the
subtraction stage takes them from there.

The valid bit of the capture registers travels on beside the subtraction and the output register
and leaves as ``clean_written``, in the cycle of the ``clean`` value that it describes. After a
clear it is 0 for the first D + 4 datapath cycles (1,027 at the largest D) and 1 from then on
until the next clear. The desired tracker holds its loops while it is 0 (*Signal trackers*,
section *Decisions*), because a zero from an unwritten word would wind its gain up. The bit runs
beside the decision loop and adds no cycle to it.

D ranges from 1 to 1,023. A setting of 0 acts as 1, because it would read the word being written.

Setting D
~~~~~~~~~

The neighbor tracker reports pseudo-symbol k, whose pulse peak lies in raw sample c_k, in datapath
cycle c_k + L with

``L = 1.5 * N + 13``

because its matched filter reaches 1.5 bits past the peak and its pipeline adds 13 cycles. A
change of that pipeline changes D by the same number of cycles.

where N is the neighbor's samples per bit (117.5 MHz divided by its bit rate when a sample
arrives every cycle). The phase ramp that decision k + 1 sets belongs to the bit interval
centred on c_k, which starts in raw sample c_k - N / 2. Decision k + 1 arrives in cycle
c = c_k + N + L, the accumulator snaps to the start of the ramp in cycle c + 2, and that value
reaches ``clean`` in cycle c + 8 together with raw sample c + 4 - D. Setting c + 4 - D equal to
c_k - N / 2 gives

``D = L + 1.5 * N + 4 = 3 * N + 17``, rounded to the nearest integer.

An error of one sample in D costs about 6 dB of cancellation at 4 samples per bit, about 3 dB at
8 and less at lower rates.

.. list-table:: Settings for some neighbor bit rates at one sample a cycle
   :header-rows: 1

   * - Bit rate (Mbit/s)
     - N
     - ``DELAY``
     - ``DEVIATION``
   * - 29.2
     - 4.024
     - 29
     - 4072
   * - 14.6
     - 8.048
     - 41
     - 2036
   * - 10.0
     - 11.75
     - 52
     - 1394
   * - 1.0
     - 117.5
     - 370
     - 139
   * - 0.351
     - 334.8
     - 1021
     - 49

The lowest neighbor bit rate follows from D of at most 1,023, so that 3 N + 17 must not exceed
1,023 and N must not exceed 335.3. At 117.5 Msamples/s that is about 351 kbit/s.
A lower sample rate lowers the limit in proportion.

Regeneration
~~~~~~~~~~~~

The neighbor is OQPSK-like. Its pseudo-symbols are alpha_k = j^k s_k with s_k = +1 for
``slice_bit`` 1, so pseudo-symbol k lies on the axis with phase quarter
q_k = (k + 2 [s_k = -1]) mod 4. The canceller counts k modulo 4 from ``epoch_parity``, with bit 1
toggling whenever the parity goes from 1 to 0, and both bits clear at ``dp_clear``. Over the bit
interval centred on pseudo-symbol k - 1 the SOQPSK phase moves from halfway between q_{k-2} and
q_{k-1} to halfway between q_{k-1} and q_k, a change of t_k quarter cycles with the ternary
symbol

``t_k = s_{k-1} (s_k + s_{k-2}) / 2``

which is 0 when s_k and s_{k-2} differ. When decision k arrives, the phase accumulator snaps to
the start of that interval and then advances in every datapath cycle by t_k times ``DEVIATION``,
a quarter cycle spread over one bit. The snap needs two earlier decisions, so the canceller
regenerates nothing until the third epoch after a clear.

The carrier is the neighbor tracker's own. Its ``carrier_phase`` in cycle m is the phase that
derotates the sample in S in cycle m, so the canceller takes it back to the delayed sample along
the frequency word:

``phi[m] = modulation + carrier_phase - (D - 4) * carrier_freq + PHASE``

The product of the 10-bit back-step and the 16-bit frequency word keeps its low 16 bits. It is
formed as two partial products in one cycle and summed with the phase in the next, outside the
decision loop, and these register stages account for the 4 in D - 4. For D of 4 or less the
back-step is 0.

The phase-to-I/Q table holds 256 words {cos[15:0], sin[15:0]} in Q2.14 (16384 is 1.0). Entry i
holds G cos(2 pi i / 256) and G sin(2 pi i / 256), and the canceller addresses it with the
rounded top 8 bits of phi. G is the regeneration gain, which software chooses when it writes the
table, and it must stay below 2. The neighbor tracker reports the pulse peak as its amplitude,
and the least-squares fit of the ramps to the principal-pulse SOQPSK-TG signal is G = 1.10 at
every bit rate from 2 to 29 Mbit/s, which is what the generator ``model/phase_table.py`` writes.

Amplitude scaling multiplies bits [15:8] of the table's cosine and sine by bits [15:4] of the
tracker's amplitude. That product error stays near -40 dB, well below what the ramp model
leaves.

The decision loop
~~~~~~~~~~~~~~~~~

From the neighbor slicer's decision to the subtracted sample at the desired tracker's input the
loop takes 8 datapath cycles and has no spare cycle. A decision in the neighbor tracker's output
register in cycle c first changes ``clean`` in cycle c + 8.

.. list-table:: Loop stages, by the cycle in which each register holds the result
   :header-rows: 1

   * - Cycle
     - Stage
     - Register contents
   * - c + 1
     - decision register
     - snap flag, start quarter, ternary symbol
   * - c + 2
     - phase accumulator
     - modulation phase, snapped to the ramp start
   * - c + 3
     - table address register
     - top 8 bits of modulation plus carrier, and the read flag
   * - c + 4
     - table read
     - macro output
   * - c + 5
     - table read
     - capture register, no logic before it
   * - c + 6
     - amplitude scaling
     - 8x12 products for I and Q
   * - c + 7
     - subtraction
     - delayed sample minus product, 19 bits
   * - c + 8
     - output register
     - ``clean_i``, ``clean_q``, saturated

The delayed sample reaches the subtraction from the delay line's capture registers in the same
cycle as the product, so the raw sample written in cycle n leaves in ``clean`` in cycle
n + D + 4.

Switching the canceller on and off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is read only in datapath cycles in which the canceller is on. If it is on from
datapath cycle x, regenerated samples reach ``clean`` from cycle x + 6, once three epochs have
passed since the last clear. If it is off from cycle y, ``clean`` is the delayed sample from
cycle y + 5, because the table words already read are still used. A window read of the table
while the datapath is stopped overwrites the macro output, so the sample whose table word was
waiting there is then regenerated as zero.

Neighbor lock
~~~~~~~~~~~~~

The canceller subtracts the neighbor only while the neighbor tracker is locked. In every
datapath cycle the amplitude register takes the tracker's ``amplitude`` if the tracker's lock
flag (``track_lock``) is 1 in that cycle, and 0 if it is 0. The flag of datapath cycle m
therefore decides the subtraction in ``clean`` of cycle m + 4, and while it stays 0 ``clean`` is
the delayed sample exactly, as with the canceller off. The flag is sampled in every cycle rather
than once per ramp, because each sample's subtraction stands alone.

The flag does not enter the decision loop. The snap, the accumulator and the table reads go on
as before, so a ramp that starts while the tracker is unlocked is regenerated from the right
phase as soon as the flag rises, and the loop keeps its 8 cycles. The table is read while the
tracker is unlocked, so a window access is still refused whenever ``CANCEL_EN`` and
``TABLE_VALID`` are both 1. The neighbor FIFO passes every epoch record whatever the flag, and
the joint detector applies its own sample of the flag (*Joint detector*, section *Neighbor
lock*).

Table window
~~~~~~~~~~~~

The table window works as the record window, with ``win_addr[7:0]`` selecting the entry and the
answer in the fourth clock cycle after ``win_req``. The canceller does not see window address
bits [11:8], so addresses 256 to 4,095 of the table space alias to the 256 entries. An access
while ``CTRL.CANCEL_EN`` and ``CTRL.TABLE_VALID`` are both 1 in the cycle it is performed is
refused with ``win_error`` and has no effect. Otherwise only software uses the table, so you
write the table with the canceller off and then set ``TABLE_VALID``.

Neighbor FIFO
~~~~~~~~~~~~~

Every epoch record of the neighbor tracker (``mf_value``, ``slice_bit``, ``slice_soft``,
``epoch_parity``) enters the FIFO with a release time D + 3 cycles ahead and leaves on
``nbr_epoch`` with ``nbr_value``, ``nbr_bit``, ``nbr_soft`` and ``nbr_parity``. A record from
cycle e therefore appears in cycle e + D + 4, which is where it stood relative to the raw samples
at the neighbor tracker, now relative to the clean samples at the desired tracker. The values
hold between strobes, and ``dp_clear`` empties the FIFO. A change of D applies to records that
enter after it.

The depth follows from the records in flight. When a record arrives in cycle x, the FIFO holds
those that arrived from x - D - 3 to x - S, where S is the spacing of the neighbor's epochs, at
least 4 and about N. That is at most floor((D + 3 - S) / S) + 1 records, which with
D = 3 N + 17 is 8 below 5 samples per bit (S of 4 and D up to 32) and falls towards 3 at low
rates. The FIFO has 9 slots, so the arriving record always finds one free. A record that finds
all 9 full is dropped, which only a D much larger than the neighbor's needs
can cause.

Latencies
~~~~~~~~~

.. list-table:: Latencies
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - live sample at the pins in cycle p
     - S
     - cycle p + 3
   * - sample in S in datapath cycle n
     - ``clean``
     - n + D + 4
   * - neighbor epoch record in cycle e
     - ``nbr_epoch`` and its values
     - e + D + 4
   * - neighbor decision in cycle c
     - first changed ``clean``
     - c + 8
   * - ``track_lock`` in cycle m
     - ``clean`` with or without the subtraction
     - m + 4
   * - ``dp_clear`` in datapath cycle m
     - first ``clean_written`` at 1
     - m + D + 5
   * - ``win_req`` in clock cycle w
     - ``win_done`` (both windows)
     - clock cycle w + 4

Configuration registers
-----------------------

The canceller's block is 0x0A0 to 0x0BC. The register block stores the fields and drives them to
the canceller. Change them only while the datapath is stopped, because they take effect within
one clock cycle and the datapath would see the change at an arbitrary sample.

.. list-table:: Canceller configuration
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0A0
     - ``CANCEL_DELAY``
     - [9:0] ``DELAY``
     - 0x01B
     - delay D in samples, 1 to 1,023 (0 acts as 1)
   * - 0x0A4
     - ``CANCEL_DEVIATION``
     - [15:0] ``DEVIATION``
     - 0x1000
     - phase step of a ramp per sample in 2^-16 cycles, round(16384 / N)
   * - 0x0A8
     - ``CANCEL_PHASE``
     - [15:0] ``PHASE``
     - 0x0000
     - phase added to the regenerated neighbor in 2^-16 cycles

The reset values suit a neighbor at 4 samples per bit. Offsets 0x0AC to 0x0BC are not mapped.

The sample buffer reads ``CTRL.RUN``, ``CTRL.RECORD``, ``REPLAY_CMD.START``,
``REPLAY_CMD.SIGNATURE``, ``REPLAY_ADDR`` and ``REPLAY_LEN``, and drives ``STATUS.REPLAY_BUSY``,
the ``STATUS.REPLAY_DONE`` pulse and ``WRITE_PTR``. The canceller reads ``CTRL.CANCEL_EN`` and
``CTRL.TABLE_VALID``.

Ports
-----

Both units take ``clk``, the synchronized CLK reset ``rst_n`` and ``scan_en``. Each gates its
own datapath registers through a ``clock_gate`` with the enable ``dp_en`` and the test enable
``scan_en``. The macros run on the free clock with their enables ANDed with ``dp_en``, window
accesses aside.

.. list-table:: ``sample_buffer``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 32
     - samples from the pins
   * - ``run``, ``record``
     - in
     - 1, 1
     - ``CTRL.RUN``, ``CTRL.RECORD``
   * - ``replay_start``, ``replay_signature``
     - in
     - 1, 1
     - start pulse and the mode written with it
   * - ``replay_addr``, ``replay_len``
     - in
     - 12, 13
     - ``REPLAY_ADDR``, ``REPLAY_LEN``
   * - ``fifo_almost_full``, ``misr_stop``
     - in
     - 1, 1
     - from the output formatter, decoded from its registers
   * - ``win_req``, ``win_write``, ``win_addr``, ``win_wdata``
     - in
     - 1, 1, 12, 32
     - record window request
   * - ``win_done``, ``win_error``, ``win_rdata``
     - out
     - 1, 1, 32
     - record window answer
   * - ``dp_en``, ``dp_clear``
     - out
     - ``COPIES`` each (6 at the top level)
     - datapath enable and clear, one copy for each unit
   * - ``raw_i``, ``raw_q``
     - out
     - 16, 16
     - register S
   * - ``replay_busy``, ``replay_done``
     - out
     - 1, 1
     - replay status
   * - ``write_ptr``
     - out
     - 12
     - ``WRITE_PTR``

.. list-table:: ``neighbor_canceller``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``dp_en``, ``dp_clear``
     - in
     - 1, 1
     - the canceller's own copy from the sample buffer
   * - ``cancel_en``, ``table_valid``
     - in
     - 1, 1
     - ``CTRL.CANCEL_EN``, ``CTRL.TABLE_VALID``
   * - ``cfg_delay``, ``cfg_deviation``, ``cfg_phase``
     - in
     - 10, 16, 16
     - configuration fields
   * - ``raw_i``, ``raw_q``
     - in
     - 16, 16
     - register S
   * - ``track_epoch``, ``track_value``, ``track_bit``, ``track_soft``, ``track_parity``
     - in
     - 1, 12, 1, 6, 1
     - neighbor tracker ``epoch``, ``mf_value``, ``slice_bit``, ``slice_soft``, ``epoch_parity``
   * - ``track_phase``, ``track_freq``, ``track_amplitude``, ``track_lock``
     - in
     - 16, 16, 16, 1
     - neighbor tracker ``carrier_phase``, ``carrier_freq``, ``amplitude``, ``lock``
   * - ``clean_i``, ``clean_q``
     - out
     - 16, 16
     - to the desired tracker
   * - ``clean_written``
     - out
     - 1
     - 1 when ``clean`` comes from a delay-line word written since the clear
   * - ``nbr_epoch``, ``nbr_value``, ``nbr_bit``, ``nbr_soft``, ``nbr_parity``
     - out
     - 1, 12, 1, 6, 1
     - delayed epoch records to the joint detector
   * - ``win_req``, ``win_write``, ``win_addr``, ``win_wdata``
     - in
     - 1, 1, 8, 32
     - table window request
   * - ``win_done``, ``win_error``, ``win_rdata``
     - out
     - 1, 1, 32
     - table window answer

Every output of both units is a register. ``dp_clear`` clears every datapath register of both
units. The exceptions are the capture registers behind the macros, whose valid bits are cleared
instead so that nothing sits between a macro output and its flop, and the FIFO's slots, which
its count empties.

Cancellation
------------

The figures below are for a lone neighbor without noise, with D from the rule above. The first
two rows come from floating-point phase ramps, which isolate the ramp model, and the others from
the bit-exact models of the neighbor tracker and the canceller. The unit test ``cancel_channel``
repeats the 29.2 Mbit/s case over a shorter run and gives -16.6 dB.

.. list-table:: Neighbor power left after cancellation
   :header-rows: 1

   * - Case
     - Residual
   * - SOQPSK-TG with ideal decisions, carrier and gain, 4 to 16 samples per bit
     - -19.0 to -19.7 dB
   * - principal-pulse signal with ideal decisions, carrier and gain, 4 to 16 samples per bit
     - -18.3 to -18.5 dB
   * - principal-pulse signal through the neighbor tracker model, G = 1.10, 29.2 Mbit/s
     - -16.7 dB
   * - as above at 14.6, 7.3 and 2 Mbit/s
     - -17.6, -17.9 and -18.0 dB

The limit comes from the linear phase ramps, which follow the SOQPSK-TG phase only roughly.

Models and tests
----------------

``model/sample_buffer.py`` steps once per clock cycle, because it decides the datapath steps, and
gives the step that the current inputs decide through ``step()``. ``model/canceller.py`` steps
once per datapath cycle, with ``clear()`` for a clear cycle and ``window_tick()`` for the table
window in every clock cycle. ``tests/unit/canceller/run.py`` compares both with the RTL in
Verilator in every clock cycle, with random and directed stimulus, and prints a line per test and
the totals. Two of its tests concern the lock flag. In ``cancel_unlocked`` the canceller is on
and the flag stays 0, and ``clean`` must equal, in every cycle, the model's output for the same
stimulus with the canceller off. In ``cancel_lock_change`` the flag changes every 10 to 300
datapath cycles, some changes falling on a neighbor epoch, and the stalls carry a random flag that
must be ignored. Every ``clean`` value whose flag (four datapath cycles earlier) was 0 must equal
the delayed sample. The other tests hold the flag at 1.

``cancel_fill`` clears the datapath with D at 1,023, 401, 94, 27, 1 and 0, with the canceller on,
the flag at 0 and stalls in a quarter of the cycles. After each clear ``clean_written`` must stay
0 for exactly D + 4 datapath cycles (5 for a setting of 0), with ``clean`` at 0 in all of them,
and then rise. Every test compares ``clean_written`` with the model.
