Run acquisition-1: carrier pull-in and acquisition of the desired decisions
===========================================================================

``model/acquisition.py`` (commit e6d63b6) on the reference model of commit d3a18ff (the model
as at 5b35bb5), four processes, 1,311 s:

.. code-block:: text

   python3 model/acquisition.py --jobs 4

The top model (``model/etching_acd.py``, 4 states) runs live as the testbench runs it: the
registers are written, ``CTRL.RUN`` rises, the clear passes, and one sample arrives every cycle.
Every signal is clean (no noise). The decisions are the desired hard
bits of the main words. They are lined up with the transmitted bits over the last 300 decisions,
across lags and both polarities, because the carrier phase is ambiguous by quarter cycles. A run
has acquired at the first transmitted bit, counted from the clear, from which 500 decisions in a
row are right.

Desired signal alone
--------------------

``suggested_config()`` sets the desired tracker for the nominal bit rate and a carrier of 2 MHz.
The signal's carrier lies off that by the stated fraction of the bit rate, above and below, its
bit rate is 30 ppm high and its amplitude is 5,000. The neighbor tracker is held unlocked (``LOCK`` at 0x07FF07FF) and
the canceller is off. Each point has four seeds, which draw the bits, the carrier phase and the
pulse timing, and both signs of the offset, so 8 starts. A run lasts 2,600 bits, so an
acquisition after about bit 2,050 cannot be seen.

.. list-table:: Bits from the clear to acquisition, least to most (median) of 8 starts
   :header-rows: 1

   * - Offset
     - 0.92 Mbit/s
     - 3.65 Mbit/s
     - 7.3 Mbit/s
     - 14.6 Mbit/s
     - 29.2 Mbit/s
   * - 0.1%
     - 0 to 162 (0)
     - 0 (0)
     - 0 to 149 (16)
     - 0 to 139 (6)
     - 0 to 251 (0)
   * - 0.2%
     - 0 to 162 (0)
     - 0 to 47 (0)
     - 0 to 251 (6)
     - 0 to 257 (0)
     - 0 to 133 (18)
   * - 0.3%
     - 0 to 193 (4)
     - 0 to 66 (0)
     - 0 to 68 (8)
     - 0 to 68 (8)
     - 0 to 228 (39)
   * - 0.5%
     - 189 to 858 (442)
     - 298 to 645 (466)
     - 259 to 1,159 (477)
     - 230 to 1,136 (594)
     - 211 to 1,186 (719)
   * - 0.7%
     - 723 to 1,402, 1 not acquired
     - 683 to 1,475 (1,054)
     - 685 to 1,530 (1,145)
     - 737 to 1,856 (1,181)
     - 1,931, 7 not acquired
   * - 1%
     - none acquired
     - none acquired
     - none acquired
     - none acquired
     - none acquired

Up to 0.3% most starts acquire at once: 78 of 120 by bit 20 and 107 by bit 100. The
slow starts do not grow with the offset (the worst at 0.1% took 251 bits, at 0.3% 228). From
0.5% on every start takes hundreds of bits, and at 1% none acquired, at any rate. A start that
acquires at once is right at the ports from main word 1 or 2 at 0.92 Mbit/s and from main word
8 to 10 at 29.2 Mbit/s, because the words decided on the delay line's zeros after the clear
come first.

.. code-block:: text

   [196/272]  29.20 Mbit/s  offset +0.1%  seed 4 (phase +160 deg, delay 0.51 bit): bit 251, main word 260 (2 s)
   [204/272]  29.20 Mbit/s  offset -0.2%  seed 1 (phase   +4 deg, delay 0.95 bit): bit 133, main word 142 (2 s)
   [235/272]  29.20 Mbit/s  offset +1.0%  seed 4 (phase +160 deg, delay 0.51 bit): not acquired by bit 2060 (2 s)

With a neighbor
---------------

The rate pairs are those of the testbench cases ``neighbor_arrives``, ``workload``,
``neighbor_fast`` and ``neighbor_slow``, with their carriers, timing offsets and amplitudes.
Both trackers are set for their signals' carriers exactly, and the canceller is on with D and
``DEVIATION`` by the rule of *Neighbor canceller and sample buffer* and the table of
``model/phase_table.py``. The neighbor is there from the clear or arrives at desired bit 750,
and each pair was run both ways with four seeds (19 to 22), for 3,000 desired bits. The flag's
rise is counted in desired bits from the clear or the arrival, and the settling in desired bits
from the first rise to the first of 500 right decisions in a row.

.. list-table:: Desired decisions and the neighbor lock flag, least to most of 4 seeds
   :header-rows: 1

   * - Desired and neighbor (Mbit/s, carriers)
     - Neighbor
     - Flag rises after (bits)
     - Desired errors before the rise
     - Desired errors after the rise
     - Settled after the rise (bits)
   * - 29.2 and 29.2, +7 and -7 MHz
     - from the clear
     - 138 to 190
     - 1 to 26
     - 0 to 3
     - 0 to 169
   * - 29.2 and 14.6, +10 and -10 MHz
     - from the clear
     - 195 to 505
     - 0 to 13
     - 0
     - 0 to 1
   * - 14.4 and 29.3, +11 and -11 MHz
     - from the clear
     - 49 to 72
     - 0 to 8
     - 0
     - 0 to 1
   * - 25.0 and 7.5, +9 and -9 MHz
     - from the clear
     - 315 to 744
     - 0 to 23
     - 0
     - 0 to 1
   * - 29.2 and 29.2, +7 and -7 MHz
     - arrives
     - 98 to 1,017 (up to 5 rises)
     - 0 to 6
     - 0 to 10
     - 1 to 264
   * - 29.2 and 14.6, +10 and -10 MHz
     - arrives
     - 82 to 116
     - 0
     - 0
     - 1
   * - 14.4 and 29.3, +11 and -11 MHz
     - arrives
     - 40 to 79 (up to 2 rises)
     - 0
     - 0
     - 0 to 1
   * - 25.0 and 7.5, +9 and -9 MHz
     - arrives
     - 138 to 163
     - 0
     - 0
     - 0 to 1

A settling of 0 or 1 bit means that the decisions were right from the rise on, since the rise
falls inside a bit. That holds for every run of the three pairs of different rates. The pair at
equal rates settled within 264 bits of the first rise, and in three of its eight runs isolated
errors came after a clean stretch of 500 bits, the latest 1,302 bits after the rise:

.. code-block:: text

   [241/272] 29.2/29.2, neighbor from the clear, seed 19: flag rose 138 bits after the clear (1 rises), desired errors 1 before and 2 after the rise (last 977 bits after it), settled 1 bits after the first rise (1 after the last), neighbor amplitude 4713 of 5000 (3 s)
   [242/272] 29.2/29.2, neighbor arrives at bit 750, seed 19: flag rose 422 bits after its arrival (5 rises), desired errors 6 before and 10 after the rise (last 1302 bits after it), settled 264 bits after the first rise (0 after the last), neighbor amplitude 3763 of 5000 (3 s)
   [243/272] 29.2/29.2, neighbor from the clear, seed 20: flag rose 190 bits after the clear (1 rises), desired errors 11 before and 1 after the rise (last 168 bits after it), settled 169 bits after the first rise (169 after the last), neighbor amplitude 4869 of 5000 (3 s)

Not run
-------

* Noise. Every figure is for clean signals, so it is a least time, and the times with noise
  were not measured.
* The RTL. The figures rest on the model, which the unit tests and the testbench hold to the RTL
  bit for bit.
* Offsets between the listed ones, timing offsets other than +30 ppm for the desired signal
  alone, other amplitudes, and ``NUM_STATES`` other than 4.
* The neighbor tracker's own pull-in from a ``CARRIER_FREQ`` off its signal's carrier.
* Only 8 starts a point, so the worst figures up to 0.3% are the worst of 120 starts, not a bound.
* The cause of the isolated errors at equal rates was not looked into.
