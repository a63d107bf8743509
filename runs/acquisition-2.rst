Run acquisition-2: acquisition over many more starts, and the desired decisions after the lock
================================================================================================

``model/acquisition.py`` and the reference model of commit 44482a9 (the model's units as at
bffad0a), five processes each, beside a layout run. Run acquisition-1 took 8 starts a point, so
its worst figures were samples of a few starts. This run takes the same measurement over many
more starts, to give the spread that *Signal trackers*, section *Phase and frequency loop*,
states. The measurement is that of run acquisition-1: the top model runs live, every signal is
clean, and a start has acquired at the first transmitted bit, counted from the clear, from which
500 decisions in a row are right.

.. code-block:: text

   python3 model/acquisition.py --jobs 5 --only alone --rates 3.65,7.3,14.6,29.2 --offsets 0.1,0.2,0.3 --seeds 24            1,933 s
   python3 model/acquisition.py --jobs 5 --only alone --offsets 0.5 --seeds 12 --bits 4000                                   1,246 s
   python3 model/acquisition.py --jobs 5 --only neighbor --seeds 12 --pairs 29.2/29.2,29.2/14.6,14.4/29.3,25.0/7.5,20.0/10.0,10.0/20.0   196 s
   python3 model/acquisition.py --jobs 5 --only alone --rates 14.6,29.2 --offsets 0.5 --seeds 64 --bits 4000                   244 s
   python3 model/acquisition.py --jobs 5 --only alone --rates 29.2 --offsets 0.1,0.2,0.3 --seeds 64                            207 s

Seeds 1 to N draw the bits, carrier phase and pulse timing, and each seed runs with both signs
of the offset. The fourth and fifth invocations repeat seeds 1 to 12 and 1 to 24 of the first
two at their rates; those starts gave the same bit in both, and the figures below count each
start once. 0.92 Mbit/s is left out at 0.1% to 0.3%, since one start there takes about 160 s;
run acquisition-1 gives its 24 starts. The runs alone at 0.5% last 4,000 bits, so an acquisition
up to about bit 3,450 can be seen.

Desired signal alone
--------------------

.. list-table:: Bits from the clear to acquisition
   :header-rows: 1

   * - Offset
     - Starts
     - Half by
     - 90% by
     - 99% by
     - Latest
   * - 0.1%, 0.2% and 0.3%, 3.65 to 29.2 Mbit/s
     - 816
     - 3
     - 138
     - 332
     - 561 (29.2 Mbit/s, +0.3%, seed 28)
   * - 0.1%
     - 272
     - 0
     - 121
     - 303
     - 380
   * - 0.2%
     - 272
     - 1
     - 82
     - 332
     - 391
   * - 0.3%
     - 272
     - 9
     - 167
     - 395
     - 561
   * - 0.5%, 0.92 to 29.2 Mbit/s
     - 328
     - 512
     - 1,025
     - 1,526
     - 1,821 (29.2 Mbit/s, -0.5%, seed 17)

At 0.1% to 0.3%, 527 of the 816 starts acquired by bit 20 and 704 by bit 100; 14 took more than
300 bits and 2 more than 400. At 29.2 Mbit/s alone (384 starts) half acquired by bit 5, 99% by
358, and the latest at 561. At 0.5% every start acquired; 17 of 328 took more than 1,196 bits,
16 of them at 29.2 Mbit/s, whose 128 starts reached half by 665, 90% by 1,262 and the latest at
1,821. The 24 starts at each of 0.92, 3.65 and 7.3 Mbit/s took at most 1,284, 667 and 1,159.

.. code-block:: text

   Bits after the clear to acquisition over all rates, seeds and both signs: share of starts acquired by then
     0.1%  192 starts: 50% by 0, 90% by 124, 95% by 206, 99% by 325, all by 380
     0.2%  192 starts: 50% by 1, 90% by 110, 95% by 157, 99% by 293, all by 391
     0.3%  192 starts: 50% by 6, 90% by 109, 95% by 160, 99% by 228, all by 487
   [285/384]  29.20 Mbit/s  offset +0.3%  seed 28 (phase +127 deg, delay 0.88 bit): bit 561, main word 570 (3 s)
     0.5%  120 starts: 50% by 455, 90% by 894, 95% by 1136, 99% by 1284, all by 1310
     0.5%  256 starts: 50% by 546, 90% by 1055, 95% by 1262, 99% by 1577, all by 1821
   [209/256]  29.20 Mbit/s  offset -0.5%  seed 17 (phase +124 deg, delay 0.16 bit): bit 1821, main word 1828 (3 s)

The latest start is not a bound. Run acquisition-1's worst at 0.1% to 0.3% was 257 bits in 120
starts; here it is 561 in 816, and the longest stretches come from particular carrier phases
and pulse timings, so still more starts can find later ones.

With a neighbor
---------------

The four rate pairs of run acquisition-1 (those of the testbench cases) and two more: desired
at 20 Mbit/s with the neighbor at 10, and the other way round, each at +30 and -30 ppm,
carriers +7 and -7 MHz, the desired amplitude 2,500 and the neighbor's 5,000. Each pair ran with
seeds 19 to 30, with the neighbor there from the clear and arriving at desired bit 750, so 24
starts a pair, 3,000 desired bits each.

.. code-block:: text

   29.2/29.2  from the clear  flag after 115 to 216 bits (1 rises), desired errors 0 to 35 before and 0 to 3 after it (last 113 to 2596 bits after it), settled 0 to 259 bits after the first rise (0 to 259 after the last)
   29.2/14.6  from the clear  flag after 142 to 505 bits (1 rises), desired errors 0 to 34 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   14.4/29.3  from the clear  flag after 35 to 120 bits (1 rises), desired errors 0 to 32 before and 0 to 2 after it (last 6 to 11 bits after it), settled 0 to 12 bits after the first rise (0 to 12 after the last)
   25.0/7.5   from the clear  flag after 249 to 744 bits (1 rises), desired errors 0 to 63 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   20.0/10.0  from the clear  flag after 148 to 421 bits (1 rises), desired errors 0 to 14 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   10.0/20.0  from the clear  flag after 37 to 110 bits (1 rises), desired errors 0 to 17 before and 0 to 5 after it (last 22 to 27 bits after it), settled 0 to 28 bits after the first rise (0 to 28 after the last)
   29.2/29.2  arrives         flag after 70 to 1194 bits (1 to 5 rises), desired errors 0 to 6 before and 0 to 10 after it (last 125 to 1514 bits after it), settled 0 to 305 bits after the first rise (0 to 305 after the last)
   29.2/14.6  arrives         flag after 81 to 126 bits (1 rises), desired errors 0 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   14.4/29.3  arrives         flag after 31 to 79 bits (1 to 2 rises), desired errors 0 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   25.0/7.5   arrives         flag after 121 to 189 bits (1 rises), desired errors 0 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   20.0/10.0  arrives         flag after 91 to 124 bits (1 rises), desired errors 0 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)
   10.0/20.0  arrives         flag after 38 to 89 bits (1 rises), desired errors 0 before and 0 after it (last - bits after it), settled 0 to 1 bits after the first rise (0 to 1 after the last)

At differing rates (120 starts) the decisions settled 0 or 1 bit after the rise, that is from
the rise on, in 116 starts; the other four settled after 7 and 12 bits (14.4/29.3, seeds 26 and
24) and after 23 and 28 bits (10.0/20.0, seeds 26 and 22), all with the neighbor there from the
clear, with 2 to 5 errors after the rise. At equal rates (24 starts) they settled within 305
bits of the first rise, with up to 10 errors after it; in 9 of the 24 starts an isolated error
came after the first 500 right decisions, the latest 2,596 bits after the rise. The acquisition-1
statement that the decisions were right from the rise on at differing rates held for its 24
starts and does not hold for all of these.

Not run
-------

* Noise. Every figure is for clean signals.
* The RTL. The figures rest on the model, which the unit tests and the testbench hold to the RTL
  bit for bit on their cases; no RTL run measured acquisition here.
* 0.92 Mbit/s at 0.1% to 0.3% (run acquisition-1 has 24 starts), offsets of 0.7% and 1%, timing
  offsets other than +30 ppm alone, other amplitudes, and ``NUM_STATES`` other than 4.
* With a neighbor: other carrier spacings, timing offsets and amplitude ratios than those listed,
  and more than 12 seeds a pair.
* The cause of the long acquisitions and of the isolated errors at equal rates was not looked
  into.
