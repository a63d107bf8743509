Control and registers
=====================

Software reaches Etching-ACD through an AHB-Lite slave on ``hclk``. Every register lives in the
CLK domain, so the slave (``ahb_slave``) decodes each transfer and hands it to a bridge
(``cdc_bridge``), which carries it across to the register block (``reg_block``) with a four-phase
request and acknowledge handshake. The register block holds the control, status and unit
configuration registers and the memory window into the record and the phase table. The output
formatter (``output_formatter`` with ``misr32``) builds the decision words, folds them into the
signature register and queues them for ``dec_data``. The library cells and macros that these and
the other units use sit behind the wrappers described at the end.

Register map
------------

Registers are 32-bit words at byte offsets from 0x000 to 0x0F4. Only the bits listed in the
field tables are stored; other bits read as 0 and ignore writes. Reset values are those after a
CLK reset. An ``hresetn`` alone changes no register.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0xACD1_03nn
     - block code, revision, ``NUM_STATES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - run, record, canceller enable, table valid
   * - 0x008
     - ``REPLAY_CMD``
     - WO
     - 0x0000_0000
     - starts a replay, reads as 0
   * - 0x00C
     - ``REPLAY_ADDR``
     - RW
     - 0x0000_0000
     - first record sample of a replay
   * - 0x010
     - ``REPLAY_LEN``
     - RW
     - 0x0000_1000
     - samples in a replay
   * - 0x014
     - ``REPLAY_WORDS``
     - RW
     - 0x0000_0000
     - words that the MISR folds in a replay
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - replay state, overflow, lock flags
   * - 0x01C
     - ``MISR``
     - RO
     - 0xFFFF_FFFF
     - signature
   * - 0x020
     - ``DROP_COUNT``
     - RO, write clears
     - 0x0000_0000
     - words dropped on overflow
   * - 0x024
     - ``EXTRA_COUNT``
     - RO, write clears
     - 0x0000_0000
     - extra words produced
   * - 0x028
     - ``WRITE_PTR``
     - RO
     - 0x0000_0000
     - record write pointer
   * - 0x02C
     - ``NEIGHBOR_DROP``
     - RO, write clears
     - 0x0000_0000
     - neighbor bits that the detector dropped
   * - 0x040 to 0x058
     - desired tracker
     - RW
     - see below
     - configuration of ``u_trk_desired``
   * - 0x060 to 0x078
     - neighbor tracker
     - RW
     - see below
     - configuration of ``u_trk_neighbor``, same layout
   * - 0x080 to 0x090
     - detector
     - RW
     - see below
     - configuration of the joint detector
   * - 0x0A0 to 0x0A8
     - canceller
     - RW
     - see below
     - configuration of the neighbor canceller
   * - 0x0F0
     - ``MEM_ADDR``
     - RW
     - 0x0000_0000
     - memory window address
   * - 0x0F4
     - ``MEM_DATA``
     - RW
     - none
     - memory window data

Any other offset gives an ERROR response, including the unused words inside the unit blocks.
Writes to read-only registers complete with OKAY and have no effect, except where a write
clears.

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``ID``
     - 31:16
     - code
     - RO
     - 0xACD1
     - block code
   * - ``ID``
     - 15:8
     - revision
     - RO
     - 0x03
     - design revision: 0x03 in release 1.2, 0x02 in release 1.1, 0x01 in release 1.0
   * - ``ID``
     - 7:0
     - states
     - RO
     - ``NUM_STATES``
     - retained trellis states (4, 8 or 16)
   * - ``CTRL``
     - 0
     - ``RUN``
     - RW
     - 0
     - live samples enter the datapath. A rise clears the datapath.
   * - ``CTRL``
     - 1
     - ``RECORD``
     - RW
     - 0
     - live samples are written to the record
   * - ``CTRL``
     - 2
     - ``CANCEL_EN``
     - RW
     - 0
     - the canceller subtracts the regenerated neighbor
   * - ``CTRL``
     - 3
     - ``TABLE_VALID``
     - RW
     - 0
     - the phase table holds valid data. The canceller works only with ``CANCEL_EN`` and
       ``TABLE_VALID`` both at 1. A CLK reset clears it, because the table contents are then
       undefined.
   * - ``REPLAY_CMD``
     - 0
     - ``START``
     - WO
     - 0
     - writing 1 starts a replay, unless one is busy
   * - ``REPLAY_CMD``
     - 1
     - ``SIGNATURE``
     - WO
     - 0
     - with ``START``: a signature replay, whose words are not sent
   * - ``REPLAY_ADDR``
     - 11:0
     - address
     - RW
     - 0
     - record address of the first sample
   * - ``REPLAY_LEN``
     - 12:0
     - length
     - RW
     - 4096
     - number of record samples, 1 to 4096
   * - ``REPLAY_WORDS``
     - 15:0
     - words
     - RW
     - 0
     - words to fold. The replay ends when the MISR has folded them. Taken in the start clear, so
       a write during a replay applies to the next one.
   * - ``STATUS``
     - 0
     - ``REPLAY_BUSY``
     - RO
     - 0
     - a replay is running
   * - ``STATUS``
     - 1
     - ``REPLAY_DONE``
     - W1C
     - 0
     - set when a replay ends, one ``clk`` cycle after ``REPLAY_BUSY`` falls. Poll
       ``REPLAY_DONE``, not ``REPLAY_BUSY``, for the end of a replay.
   * - ``STATUS``
     - 2
     - ``OVERFLOW``
     - W1C
     - 0
     - set when a live word is dropped, one ``clk`` cycle after ``DROP_COUNT`` counts the drop
   * - ``STATUS``
     - 3
     - desired lock
     - RO
     - 0
     - lock flag of the desired tracker
   * - ``STATUS``
     - 4
     - neighbor lock
     - RO
     - 0
     - lock flag of the neighbor tracker
   * - ``MISR``
     - 31:0
     - signature
     - RO
     - 0xFFFF_FFFF
     - see *Signature register*
   * - ``DROP_COUNT``
     - 15:0
     - count
     - RO, write clears
     - 0
     - words dropped since the last clear, stops at 0xFFFF
   * - ``EXTRA_COUNT``
     - 15:0
     - count
     - RO, write clears
     - 0
     - extra words (desired soft value 0) produced since the last clear, stops at 0xFFFF
   * - ``WRITE_PTR``
     - 11:0
     - pointer
     - RO
     - 0
     - record address of the next recorded sample
   * - ``NEIGHBOR_DROP``
     - 15:0
     - count
     - RO, write clears
     - 0
     - neighbor bits dropped since the last clear because their step held more than three
       neighbor epochs, stops at 0xFFFF
   * - ``MEM_ADDR``
     - 12
     - select
     - RW
     - 0
     - 0 for the record, 1 for the phase table
   * - ``MEM_ADDR``
     - 11:0
     - address
     - RW
     - 0
     - word address, incremented after each ``MEM_DATA`` access
   * - ``MEM_DATA``
     - 31:0
     - data
     - RW
     - none
     - the memory word at ``MEM_ADDR``

Unit configuration
------------------

The register block stores the unit fields and drives each one to its unit on a port of its own.
A field takes effect in the unit from the clock edge after the write (``CANCEL_DELAY`` one edge
later), and the fields of one register change together. Change the configuration only while the
datapath is stopped (``CTRL.RUN`` at 0 and no replay busy) if you need results that the model
reproduces. What the fields mean is given in *Signal trackers*, *Joint detector* and *Neighbor
canceller and sample buffer*.

.. list-table:: Tracker configuration (desired at 0x040, neighbor at 0x060, offsets from there)
   :header-rows: 1

   * - Offset
     - Bits
     - Field (port suffix)
     - Reset
   * - 0x00
     - 23:0
     - ``carrier_freq``
     - 0
   * - 0x04
     - 27:0
     - ``half_period``
     - 0x080_C462
   * - 0x08
     - 10:0, 18:16, 22:20
     - ``amp_ref``, ``int_shift``, ``soft_shift``
     - 512, 1, 4
   * - 0x0C
     - 15:0
     - ``agc_gain``
     - 0x1000
   * - 0x10
     - 3:0, 7:4, 11:8, 14:12, 19:16, 23:20, 27:24
     - ``phase_shift``, ``freq_shift``, ``timing_shift``, ``rate_shift``, ``agc_shift``,
       ``amp_shift``, ``lock_shift``
     - 7, 6, 8, 2, 4, 10, 6
   * - 0x14
     - 10:0, 26:16
     - ``lock_on``, ``lock_off``
     - 256, 128
   * - 0x18
     - 3:0
     - ``loop_enable``
     - 0xF

The register block's ports carry the prefix ``desired_`` or ``neighbor_`` (``desired_carrier_freq``
and so on), and the tracker's ports the prefix ``cfg_``.

.. list-table:: Detector configuration
   :header-rows: 1

   * - Offset
     - Bits
     - Fields
     - Reset
   * - 0x080
     - 11:0, 27:16
     - ``desired_tap0``, ``desired_tap1``
     - 0x200, 0
   * - 0x084
     - 11:0, 27:16
     - ``desired_tap2``, ``desired_cross``
     - 0, 0
   * - 0x088
     - 11:0, 27:16
     - ``neighbor_tap0``, ``neighbor_tap1``
     - 0x200, 0
   * - 0x08C
     - 11:0, 27:16
     - ``neighbor_tap2``, ``neighbor_cross``
     - 0, 0
   * - 0x090
     - 2:0, 6:4
     - ``metric_shift``, ``soft_shift``
     - 2, 3

The register block's ports carry the prefix ``det_``, and the detector's ports the prefix
``cfg_``.

.. list-table:: Canceller configuration
   :header-rows: 1

   * - Offset
     - Bits
     - Field
     - Reset
   * - 0x0A0
     - 9:0
     - ``delay``
     - 0x01B
   * - 0x0A4
     - 15:0
     - ``deviation``
     - 0x1000
   * - 0x0A8
     - 15:0
     - ``phase``
     - 0

The register block's ports carry the prefix ``cancel_``, and the canceller's ports the prefix
``cfg_``. Offset 0x1C of each tracker block, 0x094 to 0x09C and 0x0AC to 0x0BC are not mapped.

AHB-Lite slave
--------------

An address phase is taken in a cycle with ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` at 1,
and the slave decodes it in that cycle straight into its ``ahb_readyout`` and ``ahb_resp``
registers. The first data-phase cycle therefore already shows either a wait state or the first
cycle of an ERROR response. ``ahb_trans[0]``, ``ahb_burst`` and ``ahb_prot`` are not used, so
every beat of a burst is a single transfer. A write takes its data from ``ahb_wdata`` in a later
cycle of the data phase, which the master holds stable until ``ahb_readyout`` is 1.

.. list-table:: Transfer timing at 117.5 MHz and 50 MHz
   :header-rows: 1

   * - Transfer
     - Wait states
     - Response
   * - IDLE or BUSY, or an address phase with ``ahb_sel`` or ``ahb_ready`` at 0
     - 0
     - OKAY, nothing happens
   * - size other than word, ``ahb_addr[1:0]`` not 0, unmapped offset, or the CLK domain in reset
     - 1
     - ERROR, decided in HCLK
   * - register read or write
     - 6 (6 or 7 following at once)
     - OKAY
   * - ``MEM_DATA``, record or table
     - 8 (8 or 9 following at once)
     - OKAY
   * - ``MEM_DATA`` refused by the unit
     - 9 (9 or 10 following at once)
     - ERROR

A transfer follows at once when its address phase lies in the last cycle of a transfer that the
bridge answered with OKAY. It then takes one wait state more in some phases of ``clk`` against
``hclk``, because the bridge is idle again only when the HCLK side sees the acknowledge fall. The
request falls at the ``hclk`` edge one cycle before ``ahb_readyout`` returns to 1, the CLK side
drops the acknowledge at the third ``clk`` edge after it, and two ``hclk`` edges later the bridge
is idle. When the first of those ``clk`` edges comes more than 2.98 ns (20 - 2 x 8.51 ns) after
the ``hclk`` edge, that is one ``hclk`` cycle too late for the next request. A transfer after at
least one idle cycle, after an ERROR, or after a transfer to another slave takes exactly as long
as one alone.

The figures for a transfer alone are exact for these periods. The request rises at an ``hclk``
edge, and the CLK side raises the acknowledge at the fourth ``clk`` edge after it for a register,
25.5 to 34.0 ns later. A ``MEM_DATA`` access adds 5 ``clk`` cycles, one for the window request
register and 4 for the unit's answer, so the acknowledge rises 68.1 to 76.6 ns after the request.
Each span lies within one ``hclk`` period, so the HCLK side sees the acknowledge at the same edge
whatever the phase of the clocks. Read data are valid in the cycle in which ``ahb_readyout``
returns to 1 with OKAY.

ERROR is the standard two-cycle response: ``ahb_readyout`` at 0 with ``ahb_resp`` at 1, then
both at 1. An access that ends in ERROR has no effect.

Bridge
------

For each access that passes the HCLK decode, the slave waits until the bridge is idle, loads the
bridge's held address, direction and data flops, and raises the request. The CLK side
synchronizes the request in two flops, copies the held flops into its own registers, performs
the access in the register block and raises the acknowledge with the read data and an error
flag held stable. The HCLK side synchronizes the acknowledge, takes the data, drops the request
and answers the master. The CLK side drops the acknowledge when it sees the request fall, and
the bridge is idle again when the HCLK side sees that.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``request`` (HCLK)
     - ``u_request_sync`` (CLK)
     - two-flop synchronizer
   * - ``done`` (CLK)
     - ``u_ack_sync`` (HCLK)
     - two-flop synchronizer
   * - ``armed`` (CLK)
     - ``u_alive_sync`` (HCLK)
     - two-flop synchronizer, the CLK reset state
   * - ``echo`` (HCLK)
     - ``u_echo_sync`` (CLK)
     - two-flop synchronizer
   * - ``held_addr``, ``held_write``, ``held_wdata`` (HCLK)
     - ``reg_addr``, ``reg_write``, ``reg_wdata`` (CLK)
     - qualified by ``u_request_sync``
   * - ``reply_rdata``, ``reply_error`` (CLK)
     - ``ahb_rdata``, the reply flag (HCLK)
     - qualified by ``u_ack_sync``

The CLK side serves a request only once it is armed. It arms after a CLK reset when the HCLK
side has seen the reset (``echo`` at 0) and the request is low, and it tells the HCLK side so
through ``armed``. An access that the HCLK side ended with ERROR while the CLK domain was in
reset is therefore never served afterwards.

Memory window
-------------

``MEM_ADDR[12]`` selects the record (0) or the phase table (1), and ``MEM_ADDR[11:0]`` holds the
word address. The table uses bits [7:0] and ignores bits [11:8]. Each ``MEM_DATA`` read or write
reaches the word at ``MEM_ADDR`` and then increments ``MEM_ADDR[11:0]``, which wraps from 0xFFF to
0x000 and leaves bit 12 alone. An access that ends in ERROR leaves ``MEM_ADDR`` as it was. Record
words are samples in the ``sample_data`` format, and table words are {cosine[15:0], sine[15:0]}.

The register block sends each ``MEM_DATA`` access to its unit as a one-cycle request
(``record_win_req`` or ``table_win_req``) with ``win_write``, ``win_addr`` and ``win_wdata`` held
until the unit answers with a one-cycle ``win_done`` together with ``win_error`` and
``win_rdata``. The unit answers with an error, and does nothing, while the memory is busy: the
record while ``CTRL.RECORD`` is 1 or a replay is busy, and the table while the canceller is on.
A unit must answer within 6 CLK cycles, which the bridge relies on after an ``hresetn``.

Concurrent requests
-------------------

.. list-table:: Requests that meet on one register or resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - A hardware event and a W1C write to the same ``STATUS`` bit in one cycle
     - The event wins and the bit stays set.
   * - A counted event and a write to ``DROP_COUNT``, ``EXTRA_COUNT`` or ``NEIGHBOR_DROP`` in one
       cycle
     - The count restarts at 1.
   * - ``REPLAY_CMD.START`` while a replay is busy
     - Ignored, including ``SIGNATURE``. ``STATUS.REPLAY_BUSY`` shows when you may start.
   * - A write to ``REPLAY_ADDR``, ``REPLAY_LEN`` or ``REPLAY_WORDS`` while a replay is busy
     - The replay goes on with the values that it started with, and the next replay takes the
       new value. No write can land between ``REPLAY_CMD.START`` and the start clear two cycles
       later, because between two writes the bridge's acknowledge and next request each cross
       two synchronizer stages.
   * - ``CTRL.RUN`` rising while a replay is busy
     - No clear of its own. The clear at the end of the replay serves, and live samples enter
       from the next cycle.
   * - A configuration write while the datapath runs
     - The unit uses the new value from the next cycle (``CANCEL_DELAY`` one edge later), in the
       middle of whatever it was doing.
   * - A write to ``MEM_ADDR`` and the increment after ``MEM_DATA``
     - They cannot meet, because the bridge carries one access at a time.
   * - A word produced while the FIFO is full, in live operation, even if a word leaves in the
       same cycle
     - The new word is dropped and counted.
   * - A replay start with words from live operation still in the FIFO
     - The FIFO is not emptied. Those words leave first, also in a signature replay, and then
       ``dec_valid`` stays 0 until the replay's own words arrive.

Resets
------

.. list-table:: What a reset of one domain alone does to an access
   :header-rows: 1

   * - Access
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - In its address phase or waiting for the bridge
     - ERROR once the HCLK side sees the reset, at most 3 ``hclk`` cycles after ``rst_n`` falls.
       No effect.
     - Dropped by the master's own reset, no effect.
   * - Served by the CLK side but not yet answered
     - OKAY if the acknowledge had already crossed, else ERROR. Either way the register then
       holds its reset value.
     - A write takes effect once, with its own address and data. The bridge sends no
       acknowledge for it afterwards.
   * - New access during the reset
     - ERROR after 1 wait state, from the synchronized reset state
     - None is taken: ``ahb_readyout`` is 1 and ``ahb_resp`` OKAY.
   * - First access after the reset ends
     - ERROR while the HCLK side does not yet see the CLK domain armed. An address phase 6
       ``hclk`` cycles or more after ``rst_n`` rises is served normally.
     - Taken in the first ``hclk`` cycle and served normally after its wait states.

A CLK reset returns every register to its reset value, clears ``CTRL.TABLE_VALID`` and leaves
the memory contents undefined, and the output FIFO loses its words. The HCLK side goes on
answering. An HCLK reset leaves every CLK register as it was. The bridge's held flops have no
reset, and its acknowledge synchronizer resets to busy, so after an ``hresetn`` the bridge loads
them again only once the CLK side is idle. ``hresetn`` must stay low for at least one ``hclk``
cycle.

Whether a write in flight at an ``hresetn`` is served by the CLK side follows from the time at
which ``hresetn`` falls. The slave raises the request at the ``hclk`` edge that ends the first
data-phase cycle, one cycle later at most when the write follows at once (see *AHB-Lite slave*),
and the CLK side samples it at the next ``clk`` edge and then serves it whatever the HCLK side
does. Counted from the ``hclk`` edge that took the address phase, at 117.5 MHz and 50 MHz:

.. list-table:: A write in flight at ``hresetn``
   :header-rows: 1

   * - ``hresetn`` falls
     - Write alone
     - Write that follows at once
   * - before 20 ns
     - no effect
     - no effect
   * - from 20 ns to 28.51 ns
     - no effect or takes effect, by the phase of the clocks
     - no effect or takes effect
   * - from 28.51 ns to 48.51 ns
     - takes effect once
     - no effect or takes effect
   * - after 48.51 ns
     - takes effect once
     - takes effect once

Output formatter
----------------

The formatter takes the detector's word stream (``word_valid``, ``word_dbit``, ``word_dsoft``,
``word_nbit``, ``word_nsoft``, ``word_dlock``, ``word_nlock``), builds the 16-bit word, folds it into the MISR and pushes it into the output FIFO. Its producing side advances
only in datapath cycles. A word in a ``dp_clear`` cycle comes from the state before the clear and
is not used. The FIFO side runs in every ``clk`` cycle.

.. list-table:: Decision word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - desired tracker lock, as the word's step sampled it
   * - 14
     - neighbor tracker lock, as the word's step sampled it
   * - 13
     - desired hard bit
   * - 12:7
     - desired soft value, 0 in an extra word
   * - 6
     - neighbor hard bit
   * - 5:0
     - neighbor soft value, 0 when the step had no neighbor epoch or was decided while the
       neighbor tracker was unlocked

A word with a desired soft value of 0 is an extra word and is counted in ``EXTRA_COUNT``, in
every mode.

A step decided while the neighbor tracker is unlocked leaves only its main word, with bits 6
and 5:0 at 0. No counter counts the neighbor bits withheld in such steps, because bit 14 already
tells the frame synchronizer that the neighbor field carries nothing. ``NEIGHBOR_DROP`` still
counts the bits beyond the newest three in any step. The lock flags travel with the step's
record through the detector (*Joint detector*, section *Neighbor lock*), so bit 14 and the
neighbor field always agree. In release 1.0 the formatter took the trackers' flags in the cycle
in which it produced the word, and the two could disagree for about 40 main words around a
change of the flag.

The detector raises ``nbr_dropped`` for one datapath cycle for each neighbor bit that it drops,
and the formatter counts it in ``NEIGHBOR_DROP`` in every mode. It counts only in datapath
cycles, because the flag holds while ``dp_en`` is 0, and it counts in a ``dp_clear`` cycle too,
unlike a word, because that bit was lost before the clear. A drop therefore reaches the count
one datapath cycle after its strobe. Within the supported rate ratio the count stays 0.

Output FIFO
~~~~~~~~~~~

The FIFO holds 33 words: a 32-word store and the output register. ``dec_valid`` and ``dec_data``
are registers loaded in every cycle from the FIFO head. When ``dec_valid`` and ``dec_ready`` are
both 1, the next word is selected in the same cycle, so a word leaves in every cycle that
``dec_ready`` is 1. A word produced into an empty FIFO appears on ``dec_data`` in the next cycle.

The depth follows from the detector's word order. The traceback sends the words of 8 steps in
consecutive cycles, up to 24 words (8 main words and up to 2 extra words a step), and such
blocks are at least 32 cycles apart. A stall of 64 cycles of ``dec_ready`` at 0 must hold the
words produced in 65 cycles, because the word loaded just before the stall also waits:

* At the top rate (4.01 cycles a bit) two blocks, one word of a third and one extra word fall
  into 65 cycles: 18 words. This is 2 more than the 16 of one word every 4 cycles.
* The most words come with a slower desired signal and a neighbor near the top rate, when the
  steps hold two and no neighbor epochs in turn. A search over rate pairs in the supported
  ratio and over their phases finds at most 27 words in 65 cycles (desired 17.8 Mbit/s,
  neighbor 29.2 Mbit/s).

With 33 words the FIFO holds 64 cycles of ``dec_ready`` at 0 at every supported pair of rates,
and at the top rate it holds 100 cycles (at most 30 words).

In live operation the samples cannot be stopped. A word produced while the FIFO is full (33
words, a registered flag) is dropped, the queued words are kept, ``STATUS.OVERFLOW`` is set and
``DROP_COUNT`` counts it. A replay never meets a full FIFO. The sample buffer decides each
datapath step one clock cycle ahead, so the formatter gives it ``fifo_almost_full``, which is 1
while the store holds 32 words, or 31 words and a word is pushed in this cycle. A normal replay
decides no step while it is 1, so every push finds room, nothing is lost, and the datapath
sequence does not depend on ``dec_ready``. With ``dec_ready`` at 0 a normal replay stops with all
33 places taken. A signature replay pushes nothing into the FIFO and ignores
``fifo_almost_full``.

Signature register
~~~~~~~~~~~~~~~~~~

The MISR is a 32-bit Galois register with the primitive polynomial x^32 + x^22 + x^2 + x + 1. It
folds each word as it is produced, ahead of the FIFO:

   next = {m[30:0], 0} xor (m[31] ? 0x0040_0007 : 0) xor {0x0000, word}

The clear that starts a replay seeds it with 0xFFFF_FFFF, arms it and takes ``REPLAY_WORDS``. While
armed it folds every produced word, and after that many words it stops. The formatter raises ``misr_stop`` in the
datapath cycle that folds the last word and holds it until the next clear, so that the sample
buffer decides no step after that word and ends the replay. The clear at the end of the replay leaves the signature for software to read, and the
register keeps it until the next replay starts or a CLK reset. With ``REPLAY_WORDS`` at 0 the
replay ends at once with the seed as its signature. Two different word streams of the same
length give the same signature with a probability of about 2^-32.

Unit connections
----------------

The register block and the formatter connect to the other units as follows. Every signal is
in the CLK domain.

.. list-table:: Register block and formatter signals
   :header-rows: 1

   * - Signal
     - From
     - To
     - Function
   * - ``ctrl_run``, ``ctrl_record``
     - register block
     - sample buffer
     - ``CTRL.RUN``, ``CTRL.RECORD``
   * - ``ctrl_cancel_en``, ``ctrl_table_valid``
     - register block
     - canceller
     - ``CTRL.CANCEL_EN``, ``CTRL.TABLE_VALID``
   * - ``replay_start``
     - register block
     - sample buffer
     - one-cycle pulse, the cycle after an accepted ``START``
   * - ``replay_signature``
     - register block
     - sample buffer
     - ``SIGNATURE`` of the last accepted ``START``
   * - ``replay_addr``, ``replay_len``, ``replay_words``
     - register block
     - sample buffer, formatter
     - replay parameters
   * - ``replay_busy``, ``replay_done``, ``write_ptr``
     - sample buffer
     - register block, formatter
     - ``STATUS.REPLAY_BUSY``, the pulse that sets ``STATUS.REPLAY_DONE``, ``WRITE_PTR``
   * - ``signature_mode``
     - register block
     - formatter
     - ``replay_signature`` and ``replay_busy``: the words are not pushed. The formatter delays it
       by one cycle, to the datapath cycle of the step decided with it.
   * - ``fifo_almost_full``, ``misr_stop``
     - formatter
     - sample buffer
     - decoded from registers in the same cycle: the store holds 32 words, or 31 and takes one
       now; the MISR has folded ``REPLAY_WORDS`` words, or folds the last one now
   * - ``misr_signature``, ``drop_count``, ``extra_count``, ``nbr_drop_count``, ``overflow``
     - formatter
     - register block
     - ``MISR``, ``DROP_COUNT``, ``EXTRA_COUNT``, ``NEIGHBOR_DROP``, the pulse that sets
       ``STATUS.OVERFLOW``
   * - ``drop_clear``, ``extra_clear``, ``nbr_drop_clear``
     - register block
     - formatter
     - one-cycle pulses on a write to ``DROP_COUNT``, ``EXTRA_COUNT`` or ``NEIGHBOR_DROP``
   * - ``nbr_dropped``
     - detector
     - formatter
     - register, 1 for one datapath cycle for each dropped neighbor bit
   * - ``desired_lock``, ``neighbor_lock``
     - trackers
     - formatter, register block
     - the trackers' ``lock`` outputs
   * - ``record_win_*``, ``table_win_*``, ``win_write``, ``win_addr``, ``win_wdata``
     - register block
     - sample buffer, canceller
     - memory window, see *Memory window*
   * - ``desired_*``, ``neighbor_*``, ``det_*``, ``cancel_*``
     - register block
     - trackers, detector, canceller
     - configuration fields, see *Unit configuration*

Reference model
---------------

``model/formatter.py`` models the formatter bit for bit: ``Producer`` is stepped once per
datapath cycle and ``OutputFifo`` once per ``clk`` cycle. ``model/etching_acd.py`` composes the
unit models as ``rtl/etching_acd.sv`` wires the units and steps them once per ``clk`` cycle: the
sample buffer decides the step of the next cycle, which becomes ``dp_en``, every datapath unit
reads the others' registered outputs and then advances, and a ``dp_clear`` cycle clears them
instead. Register writes and memory loads
take effect at once, because the datapath does not depend on when the bridge delivers them.
``model/make_cases.py`` runs the model on channel signals and writes the testbench cases into
``tests/cases/``, with a README that lists them. The top model's ``neighbor_drop`` gives
``NEIGHBOR_DROP`` at the end of a run, which each case's ``meta.hex`` carries.

Wrappers
--------

Library cells and macros are instantiated only inside the following wrappers.

.. list-table:: Wrappers
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ``sg13g2_slgcp_1``, the enable latched while ``clk`` is low
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``, parameter ``RESET_VALUE``
     - two flops, both reset to ``RESET_VALUE``
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_sync_n``
     - asynchronous assert, release after two ``clk`` edges, bypassed in ``test_mode``
   * - ``sram_sp_512x32``, ``sram_sp_256x32``
     - ``clk``, ``scan_en``, ``enable``, ``write``, ``addr``, ``wdata``, ``rdata``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``sram_tp_256x32``, ``sram_tp_512x32``
     - ``clk``, ``scan_en``, ``write_enable``, ``write_addr``, ``wdata``, ``read_enable``,
       ``read_addr``, ``rdata``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes and
       port B reads

The SRAM wrappers tie the BIST inputs inactive, the bit masks to all ones and ``A_DLY`` and
``B_DLY`` to 1, and hold the macro enables at 0 while ``scan_en`` is 1. A single-port read
happens in a cycle with ``enable`` at 1 and ``write`` at 0. Read data appear after the clock edge
of the read and hold until the next read, and a write does not change them.

To simulate the wrappers, read the kit's models from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` with
``FUNCTIONAL`` defined: ``sg13g2_stdcell/verilog/sg13g2_udp.v`` ahead of
``sg13g2_stdcell/verilog/sg13g2_stdcell.v``, and from ``sg13g2_sram/verilog/`` the four macro
files with ``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``. Icarus also needs ``-gspecify``, because the
clock gate's model takes its delayed inputs from its timing checks.
