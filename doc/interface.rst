Ports and registers
===================

Etching-ACD has three interfaces: a sample input from the down-converter, a decision output to
the frame synchronizer, and an AHB-Lite slave for software. The sample and decision interfaces
run on ``clk``, the AHB slave on ``hclk``. Every output comes straight from a register, and
samples are registered at the pin before any logic.

Ports
-----

The budget is the external input or output delay that the block accepts, counted from the
mean clock arrival at its registers. Every port is driven by ``sg13g2_buf_4`` and loaded with
10 fF (AHB ports 40 fF), and minimum delays are 0 ns.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget, base (revision B)
   * - ``clk``
     - in
     - 1
     -
     - west
     - 8.51 ns period
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - north
     - 20 ns period
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - asserted asynchronously, released synchronously to ``hclk``
   * - ``sample_valid``
     - in
     - 1
     - clk
     - west
     - input 3.40 ns (4.70 ns)
   * - ``sample_data``
     - in
     - 32
     - clk
     - west
     - input 3.40 ns (4.70 ns)
   * - ``dec_valid``
     - out
     - 1
     - clk
     - east (south)
     - output 3.40 ns (4.25 ns)
   * - ``dec_data``
     - out
     - 16
     - clk
     - east (south)
     - output 3.40 ns (4.25 ns)
   * - ``dec_ready``
     - in
     - 1
     - clk
     - east (south)
     - input 3.40 ns (4.25 ns)
   * - ``ahb_sel``, ``ahb_write``, ``ahb_ready``
     - in
     - 1 each
     - hclk
     - north
     - input 9.0 ns
   * - ``ahb_addr``
     - in
     - 12
     - hclk
     - north
     - input 9.0 ns
   * - ``ahb_trans``
     - in
     - 2
     - hclk
     - north
     - input 9.0 ns
   * - ``ahb_size``, ``ahb_burst``
     - in
     - 3 each
     - hclk
     - north
     - input 9.0 ns
   * - ``ahb_prot``
     - in
     - 4
     - hclk
     - north
     - input 9.0 ns
   * - ``ahb_wdata``
     - in
     - 32
     - hclk
     - north
     - input 9.0 ns
   * - ``ahb_readyout``, ``ahb_resp``
     - out
     - 1 each
     - hclk
     - north
     - output 9.0 ns
   * - ``ahb_rdata``
     - out
     - 32
     - hclk
     - north
     - output 9.0 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - west
     - held at 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - clk, hclk
     - west
     - ``shift`` only
   * - ``scan_out``
     - out
     - 8
     - clk, hclk
     - west
     - ``shift`` only

The AHB ports, ``hclk`` and ``hresetn`` lie in the north-east corner. The decision ports lie on
the east edge near the south-east corner, and in revision B on the south edge of that corner in
the frame synchronizer's order, from west to east ``dec_ready``, ``dec_valid``, then
``dec_data[15]`` down to ``dec_data[0]`` (*Revision B*, section *Pin order*).

Sample input
------------

In every ``clk`` cycle with ``sample_valid`` at 1, ``sample_data`` carries one complex sample,
I in bits [31:16] and Q in bits [15:0], each 16-bit two's complement. The block accepts every
valid sample and has no backpressure. Gaps in ``sample_valid`` are allowed anywhere and do not
change the datapath result, because the datapath advances only on valid samples.

A sample enters the datapath only while ``CTRL.RUN`` is 1 and no replay is busy, and it reaches
the datapath's first register three cycles after it arrives at the pins. Otherwise it is
dropped. When ``CTRL.RUN`` rises outside a replay, the datapath is cleared, and the samples at
the pin register in the cycle in which the sample buffer first sees ``RUN`` at 1 and in the cycle
after it, which decides the clear, are dropped. While ``CTRL.RECORD`` is 1 and no replay is busy, each valid sample is
written to the record at ``WRITE_PTR``, which then increments modulo 4,096, so the record holds
the latest 4,096 samples. Recording does not depend on ``CTRL.RUN``, and samples that arrive
during a replay are neither recorded nor processed. The details are given in *Neighbor canceller
and sample buffer*, section *Sample buffer*.

Decision output
---------------

``dec_valid`` is 1 while the output FIFO holds a word, and ``dec_data`` then shows the oldest
word. A word is transferred at every rising edge of ``clk`` at which ``dec_valid`` and
``dec_ready`` are both 1. ``dec_ready`` is used in the cycle in which it arrives, to select the
next word, so you may change it in any cycle and a word leaves in every cycle in which it is 1.
Once ``dec_valid`` is 1, it stays 1 and ``dec_data`` stays stable until the transfer, except at a
CLK reset.

The layout of the 16-bit word is given in *Control and registers*, section *Output formatter*.
Bit 15 and bit 14 carry the desired and neighbor tracker lock flags that the word's step
sampled in its epoch cycle, in every word of the step, extra words included. Bit 13 and bit 6 are the desired and neighbor hard bits, where 1 stands for a
positive matched-filter value. Bits [12:7] and [5:0] are the desired and neighbor soft values,
an unsigned reliability from 1 (least) to 63 (most). The value 0 is reserved and means that the
field carries no bit.

Words leave in step order, one step of the desired signal after another. For each step the
block first sends one extra word for every neighbor bit but the newest that fell in the step,
oldest first, and then the step's main word:

* An extra word has a desired hard bit and soft value of 0. Its neighbor bit and soft value
  come from the neighbor slicer. ``EXTRA_COUNT`` counts these words.
* The main word carries the desired bit with a soft value of at least 1, and the newest neighbor
  bit of the step with a soft value of at least 1. When no neighbor epoch fell in the step, the
  neighbor bit and soft value are 0.

The neighbor fields carry bits only while the neighbor tracker is locked. A step that the
detector decides while the tracker is unlocked is sent as a step without a neighbor epoch: its
main word has a neighbor bit and soft value of 0, and no extra word is sent for it, however many
neighbor epochs fell in it. No counter counts the neighbor bits withheld this way, because bit 14
already tells the frame synchronizer that the neighbor field carries nothing. Bit 14 is the same
sample of the neighbor lock flag that gated the step, so a word with bit 14 at 0 never carries a
neighbor bit, and every extra word has bit 14 at 1. Bit 14 at 1 does not promise a neighbor bit:
a step without a neighbor epoch leaves its main word with a neighbor soft value of 0.

The flags are those of the datapath cycle before the step's desired epoch strobe. The neighbor
strobes of a step left the neighbor tracker D + 4 datapath cycles earlier, because they wait in
the delay FIFO (*Neighbor canceller and sample buffer*, section *Setting D*). Around a change of
the neighbor lock flag, the few neighbor bits decided in those cycles therefore leave with the
flag of the step, not with the flag that the tracker showed when it decided them.

Release 1.0 (``ID`` revision 0x01) differs in bits 15 and 14 alone. There they are the flags of
the cycle in which the word is produced, 24 to 31 steps after its step, and about 40 main words
around each change of the neighbor flag disagree with their own neighbor field. With release 1.0
take the neighbor soft value, not bit 14, to decide whether a word carries a neighbor bit.

Desired bits therefore appear in the order of the desired epochs and neighbor bits in the order
of the neighbor epochs. A step carries at most two extra words. More than three neighbor epochs
in one step occur only above the supported neighbor-to-desired rate ratio of 2, for example when
the neighbor tracker is set for a fast neighbor that is absent and the desired signal is slow.
The earlier epochs of such a step then leave no word, and ``NEIGHBOR_DROP`` counts their bits.
The soft values of the main word come from the metric gaps of the best state, and the
decisions leave in blocks of 8 steps, 24 to 31 steps after their epochs, with the words of one
block in consecutive cycles. Both are described in *Joint detector*, sections *Best state and
soft values* and *Traceback*.

The output FIFO holds 33 words, which covers 64 cycles of ``dec_ready`` at 0 at every supported
pair of bit rates. Its depth is derived in *Control and registers*, section *Output FIFO*. In
live operation a word produced while the FIFO is full is dropped, even if a word leaves in the
same cycle. The words already queued are kept, ``STATUS.OVERFLOW`` is set (sticky) and
``DROP_COUNT`` is incremented.

A replay never overflows, because it holds the datapath while the FIFO is full. A signature
replay pushes nothing into the FIFO and ignores ``dec_ready``. Words left in the FIFO from live
operation when a replay starts still leave first, after which ``dec_valid`` stays 0 in a
signature replay.

AHB-Lite slave
--------------

The slave takes 32-bit accesses at 12-bit byte addresses. An address phase is taken in a cycle
with ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` all at 1, and is decoded in the same cycle
straight into the ``ahb_readyout`` and ``ahb_resp`` registers. The first data-phase cycle
therefore already shows a wait state or the first cycle of an ERROR response. The master holds
``ahb_wdata`` stable until ``ahb_readyout`` is 1. ``ahb_trans[0]``, ``ahb_burst`` and
``ahb_prot`` are not used, so every beat of a burst is a single transfer.

Every register lies in the CLK domain, so every access that passes the HCLK decode crosses the
bridge and adds wait states. An access fails at once in HCLK for a size other than 32 bits, an
address not word-aligned or not in the register map, or the CLK domain in reset. A ``MEM_DATA``
access fails in CLK while its memory is busy. ERROR is the standard two-cycle response, and an
access that ends in ERROR has no effect.

At 117.5 MHz and 50 MHz a register access takes 6 wait states and a ``MEM_DATA`` access 8 (9
with an ERROR from the memory), and an ERROR decided in HCLK takes 1. An access whose address
phase lies in the last cycle of an access that the bridge answered with OKAY takes one wait state
more in some phases of the two clocks, because the bridge returns to idle only after the HCLK
side sees the acknowledge fall. After an idle cycle or an ERROR it takes exactly as long as one
alone. *Control and registers*, section *AHB-Lite slave*, derives these figures.

Registers
---------

The register map, with every field, access type and reset value, is given in *Control and
registers*, sections *Register map* and *Unit configuration*. The unit fields are described in
*Signal trackers*, *Joint detector* and *Neighbor canceller and sample buffer*.

The status registers show what became of the traffic. A write changes none of them, except
that writing 1 clears ``STATUS.REPLAY_DONE`` and ``STATUS.OVERFLOW``, and writing any value
clears a counter.

.. list-table:: Status registers
   :header-rows: 1

   * - Offset
     - Name
     - Shows
   * - 0x018
     - ``STATUS``
     - replay busy and done, sticky overflow, both lock flags
   * - 0x01C
     - ``MISR``
     - the signature of the last replay
   * - 0x020
     - ``DROP_COUNT``
     - words dropped on a full FIFO in live operation
   * - 0x024
     - ``EXTRA_COUNT``
     - extra words produced
   * - 0x028
     - ``WRITE_PTR``
     - the record address of the next recorded sample
   * - 0x02C
     - ``NEIGHBOR_DROP``
     - neighbor bits dropped because their step held more than three neighbor epochs

The three counters are 16 bits wide and stop at 0xFFFF. A replay does not clear them, only a
CLK reset or a write does.

You reach the record and the phase table through the memory window. ``MEM_ADDR`` selects the
memory and the word, and each ``MEM_DATA`` access reads or writes that word and then increments
the address. A ``MEM_DATA`` access to the record fails while ``CTRL.RECORD`` is 1 or a replay is
busy, and one to the phase table while ``CTRL.CANCEL_EN`` and ``CTRL.TABLE_VALID`` are both 1.
The window is described in *Control and registers*, section *Memory window*. Memory contents
are undefined after a CLK reset.

Concurrent requests
-------------------

Requests that meet on one register are listed in *Control and registers*, section *Concurrent
requests*. At the memories and ports the outcomes are these:

.. list-table:: Requests that meet on a memory or port
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two AHB accesses
     - The bridge carries one access at a time and the next waits in its data phase until the
       bridge is idle, so accesses take effect in bus order.
   * - Software and recording or replay on the record
     - Software gets ERROR and the datapath is not disturbed.
   * - Software and the canceller on the phase table
     - Software gets ERROR while the canceller is on. Otherwise the canceller does not read the
       table, and software alone uses it.
   * - A live sample during a replay
     - The sample is neither processed nor recorded.
   * - Recording and replay on the record
     - They cannot meet, because recording stops while a replay is busy.
   * - A ``MEM_DATA`` access and a replay start in the same cycle
     - The access is performed before the replay's first record read, or refused with ERROR.
   * - A ``CTRL`` write that turns the canceller on or off while the datapath runs
     - The regenerated term starts 3 datapath cycles later, or stops after the samples whose
       table words were already read, as given in *Neighbor canceller and sample buffer*.

Resets
------

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Part
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Datapath and registers
     - Return to their reset values. ``CTRL.TABLE_VALID`` is cleared, and memory contents are
       undefined afterwards.
     - Unchanged. The configuration is kept and the datapath runs on.
   * - Sample input
     - ``sample_valid`` is ignored.
     - Unaffected.
   * - Decision output
     - ``dec_valid`` drops to 0 and the queued words are lost.
     - Unaffected.
   * - AHB slave
     - Answers every register access with ERROR while the CLK domain is in reset.
     - Slave and bridge return to idle, with ``ahb_readyout`` at 1 and ``ahb_resp`` OKAY. The
       master must hold ``ahb_trans`` at IDLE, and ``hresetn`` must last at least one ``hclk``
       cycle.

The outcome of an access that meets either reset, and the first access after each reset ends,
are given in *Control and registers*, section *Resets*. After ``rst_n`` rises, an access ends
with ERROR and no effect until the HCLK side sees the CLK domain ready again, so an access in
the first ``hclk`` cycle after the release always ends with ERROR. After ``hresetn`` rises the
slave takes an address phase in the first ``hclk`` cycle, because it is reset directly and not
through a synchronizer. A write in flight at an ``hresetn`` takes effect once with its own
address and data, or not at all, because the bridge's held flops have no reset and its
acknowledge synchronizer resets to busy. It has no effect if ``hresetn`` falls in its first
data-phase cycle, and takes effect if ``hresetn`` falls more than one ``clk`` cycle after the end
of that cycle (one ``hclk`` cycle more if it follows an access at once), as *Control and
registers*, section *Resets*, gives in detail. A sample in the first cycle after the CLK reset ends is
dropped, because ``CTRL.RUN`` is 0, and ``dec_valid`` stays 0 until a word is produced.

Power-on self-test
------------------

The self-test replays a known record through the whole datapath and compares the MISR with the
signature that the model gives for the same record, table and configuration. Both resets must
have ended, a read of ``ID`` must answer OKAY, and ``CTRL.RUN`` and ``CTRL.RECORD`` must be 0.

#. Write ``MEM_ADDR`` with the record's first address and bit 12 at 0, then write the record's
   samples to ``MEM_DATA`` in order.
#. Write ``MEM_ADDR`` with 0x1000 and write the 256 table words to ``MEM_DATA``.
#. Write the configuration of the trackers, the canceller and the detector.
#. Write ``CTRL`` with ``CANCEL_EN`` and ``TABLE_VALID`` set (0x0000_000C).
#. Write ``REPLAY_ADDR``, ``REPLAY_LEN`` and ``REPLAY_WORDS``.
#. Write ``REPLAY_CMD`` with 0x3 (``START`` and ``SIGNATURE``).
#. Poll ``STATUS`` until ``REPLAY_DONE`` is 1, then clear it by writing 0x2.
#. Read ``MISR`` and compare it with the expected signature.

The table must be loaded before ``TABLE_VALID`` is set, because table writes fail while the
canceller is on. The replay clears the datapath at its start and end, shuts out live samples,
and folds exactly ``REPLAY_WORDS`` words, so the signature does not depend on earlier traffic,
earlier memory contents or ``dec_ready``. The replay ignores ``dec_ready``, so the frame
synchronizer need not be ready. The signature register is described in *Control and registers*,
section *Signature register*.
