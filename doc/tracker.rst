Signal trackers
===============

The block carries two instances of the tracker (``tracker``). The neighbor tracker
(``u_trk_neighbor``) works on the raw samples and decides its bits with its own slicer. The
desired tracker (``u_trk_desired``) works on the canceller's output, and its loops are driven
by the joint detector's tentative decisions. Each instance derotates its input with a carrier
NCO, integrates it over half-bit windows whose edges are placed by a timing NCO, applies a
matched filter on the principal pulse of SOQPSK-TG, scales the result by an automatic gain and
projects it on the pseudo-symbol axis. Phase and frequency, timing, gain and amplitude loops
close around this path, and a lock detector watches the result.

Every register of the tracker is clocked through its own clock gate (``clock_gate``, enabled by
``dp_en``, test enable ``scan_en``), so the tracker advances only in datapath cycles. All cycle
counts below are datapath cycles. A cycle with ``dp_clear`` returns every register to its
reset value. The configuration is read live and must be static while the tracker runs. The
initial carrier frequency, bit period and gain are loaded into the loops in the first cycle
after a reset or a clear.

Signal model
------------

The trackers assume the signal model of the principal component of the pulse-amplitude
decomposition:

.. math::

   s(t) = A \, e^{j(2\pi f t + \varphi)} \sum_k \alpha_k \, p(t - kT - \tau),
   \qquad \alpha_k = j^k s_k, \qquad s_k = 2 b_k - 1

Even epochs lie on the I axis and odd epochs on the Q axis, with the sign alternating as
:math:`j^k`. The pulse :math:`p(t)` is the main pulse of Laurent's decomposition of binary CPM
(P. A. Laurent, "Exact and approximate construction of digital phase modulations by
superposition of amplitude modulated pulses (AMP)", IEEE Transactions on Communications, 1986,
section II), evaluated with the SOQPSK-TG frequency pulse and modulation index
:math:`h = 1/2`:

.. math::

   \psi(t) = \frac{\sin(2\pi h\, q(t))}{\sin(\pi h)}, \quad 0 \le t \le LT, \qquad
   \psi(t) = \psi(2LT - t), \quad LT \le t \le 2LT

.. math::

   c_0(t) = \prod_{i=0}^{L-1} \psi(t + iT), \qquad 0 \le t \le (L+1)T

Here :math:`q(t)` is the integral of the frequency pulse :math:`g(t)`, normalized to 1/2, and
:math:`L = 8`. The frequency pulse is the SOQPSK-TG spectral raised cosine with
:math:`\rho = 0.7`, :math:`B = 1.25`, :math:`T_1 = 1.5` and :math:`T_2 = 0.5`, truncated to 8
bits. The pulse :math:`p(t)` is :math:`c_0` centered on its peak and scaled to
:math:`p(0) = 1`, so the amplitude :math:`A` is the peak of one isolated pulse in sample units.
Its values at 0.5, 1.0 and 1.5 bits from the peak are 0.790, 0.341 and 0.025. Against a true
SOQPSK-TG waveform with the same pseudo-symbols, this pulse has a normalized correlation of
0.995 with the least-squares pulse.

The channel generator ``model/channel.py`` synthesizes test signals from this model, and
``python3 model/channel.py`` prints the matched-filter taps and the pulse values.

Data path
---------

Number formats
~~~~~~~~~~~~~~

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Input sample, I and Q
     - signed 16 bits
     - sample LSB
   * - Carrier phase (internal)
     - unsigned 24 bits
     - 2^-24 cycle
   * - Carrier frequency (internal)
     - signed 32 bits
     - 2^-32 cycle per sample
   * - Sine and cosine
     - signed 8 bits
     - 1/127
   * - Derotated sample
     - signed 17 bits
     - sample LSB
   * - Timing counter and half-bit period
     - unsigned 28 bits (6.22)
     - samples
   * - Bit-rate integrator
     - unsigned 30 bits (6.24)
     - samples per half bit
   * - Half-bit window
     - signed 17 bits
     - sample LSB times 2^-INT_SHIFT
   * - Matched-filter output
     - signed 17 bits
     - window LSB times 2^-7
   * - Gain
     - unsigned 24 bits (4.20), applied as an 8-bit mantissa and a shift
     - 1
   * - ``mf_value``, orthogonal value
     - signed 12 bits, limited to -2047 ... 2047
     - gain-scaled, nominal ``AMP_REF``
   * - Amplitude (internal)
     - unsigned 24 bits (16.8)
     - sample LSB

Carrier NCO and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO increment register holds the upper 24 bits of the frequency register plus the one-cycle
phase step of the phase loop. A phase accumulator runs one cycle ahead of the phase that
derotates: the sine and cosine of its upper 8 bits are looked up in a 65-entry quarter-wave
table (``sincos_table``, values ``round(127 sin(x))``) and registered, while the accumulator
itself moves into the phase register. Because of this, ``carrier_phase`` in a cycle is the
phase that derotates the sample presented on ``sample_i``/``sample_q`` in the same cycle.

The derotator recodes each coefficient into four radix-4 Booth digits and multiplies the
sample by the low and the high pair of digits. The eight half products (20 bits) are
registered and added in the next cycle with rounding:

.. math::

   y_I = (x_I c + x_Q s + 64) \gg 7, \qquad y_Q = (x_Q c - x_I s + 64) \gg 7

The derotated sample is therefore :math:`127/128` of the input in amplitude.

Timing NCO and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing NCO counts the time to the next half-bit edge in samples. Each cycle it subtracts 1.
When the count is below 1, the edge lies inside the current derotated sample at the fraction
:math:`\mu` (the count's upper 6 fraction bits), the cycle is a strobe, and the count gains one
half-bit period. Strobes alternate between bit epochs and mid points, and the first strobe
after a clear is an epoch. The count starts at 1.0 after a clear.

The interpolator integrates the derotated samples over the half-bit windows between strobes.
It reads each sample as constant over one sample period, so the running sum is interpolated
linearly at the strobe: the sample that contains the edge gives :math:`\mu y` (rounded to the
sample LSB) to the window that ends and :math:`(1-\mu) y` to the next. Linear interpolation is
chosen because the running sum of a held signal is exactly piecewise linear, so every sample
contributes a total weight of one, no noise is lost or counted twice, and the integration acts
as the anti-alias filter that any rate from 4 to 128 samples per bit needs. A cubic
interpolator on the samples would need a separate decimation filter for the slow rates. One
17 x 6 multiplier serves both components: I at the strobe and Q one cycle later, and the Q
accumulator runs one cycle behind the I accumulator. Each completed window is shifted right by
``INT_SHIFT``, limited to 17 bits and shifted into the matched filter 3 cycles after its
strobe.

The half-bit period is the upper 28 bits of the bit-rate integrator plus the proportional term
of the timing loop, limited to the range 2.0 to 64 - 2^-22 samples, and registered. The lower limit is the clamp of the timing
NCO increment at 0.25 bit per sample, so two bit epochs are always at least 4 cycles apart, and
two strobes at least 2 cycles apart.

Matched filter
~~~~~~~~~~~~~~

The matched filter weights the six half-bit windows from 1.5 bits before to 1.5 bits after the
epoch with the integer taps 5, 19, 31, 31, 19, 5. Tap i is the integral of :math:`p(t)` over
window i, scaled to a largest tap of 31 and rounded (``matched_filter_taps()`` in
``model/channel.py`` computes them, and the RTL types them in). The staircase filter loses
0.11 dB against the continuous matched filter. It runs once per epoch, after the window that
ends 1.5 bits after the epoch, first for I and in the next cycle for Q, in three stages: the
three symmetric pairs, their products with the taps, and the sum shifted right by 7.

Gain and projection
~~~~~~~~~~~~~~~~~~~

The gain is applied as its 8 bits from the leading one down (the leading one taken at bit 12
or above) and the matching shift, both registered from the gain in every cycle. The
matched-filter output is multiplied by this mantissa (five Booth digits) and registered, then
shifted right by 27 minus the position of the leading one, rounded half up and limited to
+-2047. Up to the 8-bit mantissa this is the product with the gain in 4.20 format. For epoch
k the complex result :math:`z_k` is projected on the pseudo-symbol axis:
``mf_value`` = Re(:math:`j^{-k} z_k`) and the orthogonal value :math:`v_k` = Im(:math:`j^{-k}
z_k`). The epoch counter k counts from 0 after a clear, ``epoch_parity`` is k mod 2, and the
axis follows k mod 4.

Slicer
~~~~~~

``slice_bit`` is 1 when ``mf_value`` is 0 or positive. ``slice_soft`` is
:math:`|` ``mf_value`` :math:`| \gg` ``SOFT_SHIFT``, limited to 1 ... 63, so it is never 0.
Both instances present the slicer. The neighbor instance (``OWN_SLICER`` = 1) uses it for its
own loops.

Loops
-----

Decisions
~~~~~~~~~

The loops are decision directed. In the neighbor instance the decision for epoch k is its own
``slice_bit``, taken in the cycle in which ``epoch`` is presented. In the desired instance
(``OWN_SLICER`` = 0) the decision arrives on ``decision_valid`` and ``decision_bit`` exactly
``DECISION_LATENCY`` cycles after the cycle in which ``epoch`` was 1 (parameter from 1 to 8,
6 in the block). The epoch's ``mf_value``, orthogonal value and amplitude sample wait in a
delay line for it. Because epochs are at least 4 cycles apart, at most two epochs wait, so
the delay line holds two records and a chain of ``DECISION_LATENCY`` strobe flops. A
decision that arrives in any other cycle is ignored, and an epoch without a decision updates
no loop.

The desired tracker also holds its loops while its samples are not real. After a clear the
canceller's delay line reads its unwritten words as zero, so the desired tracker sees D + 4 zero
samples (405 for the lowest neighbor rate) before the first real one. On them the gain error is
``AMP_REF`` at every epoch, and a gain loop left running winds up from 67,840 to about 846,080
before the signal arrives. In the model's ``limits`` run the desired tracker then never
acquired (363 errors in 767 bits). The input ``sample_written`` therefore comes with each sample, and a decision
that arrives in a cycle with ``sample_written`` at 0 is ignored like a decision in a wrong cycle.
No error is registered and no loop, lock metric or error history moves, while the NCOs,
interpolator, matched filter and slicer run on as usual. The gate is one AND on the decision
strobe, so no loop latency changes. It releases the loops with the first real sample, so the
decisions on the few epochs whose windows still hold some zeros are used. In the unit test
(*Verification*) the values after the zeros then sit within 4% of ``AMP_REF``. The neighbor
tracker's input is tied to 1.

In the cycle of the decision the error detector computes the errors below and registers them.
In the next cycle the loops register their scaled steps, and in the cycle after that they
update their state. Decisions are at least 4 cycles apart, so a loop's state never changes
between a step and its use. The phase, timing and lock terms belong to the previous
epoch k-1, because they need the decisions on both sides of it. With
:math:`\hat s = 2 d - 1` for decision d and :math:`c = \lfloor A_{ref}/2 \rfloor +
\lfloor A_{ref}/16 \rfloor` (the intersymbol interference of the two neighboring epochs on the
orthogonal axis, 0.555 of the peak):

.. list-table:: Error detectors
   :header-rows: 1

   * - Error
     - Value
   * - phase, :math:`e_\varphi`
     - :math:`\hat s_{k-1} \, (v_{k-1} - c\,(\hat s_k - \hat s_{k-2}))`
   * - timing, :math:`e_\tau`
     - :math:`\hat s_k \, v_{k-1}` when :math:`\hat s_k = \hat s_{k-2}`, else 0
   * - gain, :math:`e_g`
     - ``AMP_REF`` :math:`- \hat s_k` ``mf_value``:math:`_k`
   * - amplitude sample
     - :math:`\hat s_k a_k`
   * - lock
     - :math:`|` ``mf_value``:math:`_{k-1}| - |v_{k-1} - c\,(\hat s_k - \hat s_{k-2})|`

The timing detector is the decision-directed Gardner detector applied to the offset rail: the
orthogonal value at epoch k-1 is the other rail half way between its symbols at k-2 and k.

Phase and frequency loop
~~~~~~~~~~~~~~~~~~~~~~~~

The second-order loop adds :math:`e_\varphi \cdot 2^{FREQ\_SHIFT}` to the frequency register
(2^-32 cycle per sample) and sends :math:`e_\varphi \cdot 2^{PHASE\_SHIFT}` (2^-24 cycle) as a
one-cycle phase step to the NCO. The frequency register starts at ``CARRIER_FREQ`` times 2^8.
``carrier_freq`` is the upper 16 bits of the frequency register.

With the gains of *Choosing the gains* the loop pulls in a carrier up to about 0.5% of the bit
rate away from ``CARRIER_FREQ``, but quickly only up to about 0.3%. Set ``CARRIER_FREQ`` within
0.3% of the bit rate of the signal's carrier (88 kHz at 29.2 Mbit/s). The table gives the
desired bits from a clear until the decisions are right for 500 bits in a row, from the
reference model with a clean desired signal alone. The starts differ in bit rate, carrier
phase, pulse timing and the sign of the offset. The figures are the spread of the starts that
were run, not limits: the times have a long tail, and more starts find later ones. At the ports
the words decided on the delay line's zeros come first, up to 10 of them at 29.2 Mbit/s.

.. list-table:: Acquisition of a clean signal after a clear, spread of the starts run
   :header-rows: 1

   * - Carrier off ``CARRIER_FREQ``
     - Bits to acquire
   * - 0.1%, 0.2% and 0.3% of the bit rate
     - at most 20 in 527 of 816 starts at 3.65 to 29.2 Mbit/s, at most 138 in 90% of them, at
       most 332 in 99%, and 561 in the latest (run acquisition-2); at 0.92 Mbit/s at most 193
       in 24 starts (run acquisition-1)
   * - 0.5%
     - at most 512 in half of 328 starts at 0.92 to 29.2 Mbit/s, at most 1,025 in 90%, at most
       1,526 in 99%, and 1,821 in the latest, at 29.2 Mbit/s (run acquisition-2)
   * - 0.7%
     - 683 to 1,931 in 32 of 40 starts, and more than 2,050 in 8 (7 of them at 29.2 Mbit/s; run
       acquisition-1)
   * - 1%
     - more than 2,050 in each of 40 starts (run acquisition-1)

When the neighbor lock flag rises, the canceller starts to subtract the neighbor and the detector
takes in the neighbor's term. The model was run with clean signals at the rate pairs of the
testbench cases (29.2 and 14.6, 14.4 and 29.3, 25.0 and 7.5 Mbit/s, and both at 29.2), and at
20 and 10 Mbit/s both ways with the neighbor at twice the desired amplitude, 14 MHz apart, each
pair from 12 starts with the neighbor there from the clear and 12 with it arriving later (run
acquisition-2). When the two bit rates differed, the desired decisions were right for 500 bits
in a row from at most 28 bits after the rise, with up to 5 errors after it, and in 116 of the
120 starts from the rise on. With both signals at 29.2 Mbit/s and 14 MHz apart, they were
right for 500 bits in a row from at most 305 bits after the rise, with up to 10 errors after
it, the latest 2,596 bits after the rise. The flag rose 31 to 1,194 desired bits after the
clear or the neighbor's arrival, and up to 63 desired bits were wrong before it. These too are
the spread of the starts run, not limits.

Timing loop
~~~~~~~~~~~

The bit-rate integrator starts at ``HALF_PERIOD`` times 4 and subtracts :math:`e_\tau \cdot
2^{RATE\_SHIFT}` (2^-24 sample), limited to 2.0 ... 64 - 2^-24. The subtraction is split over
the two update cycles: the low 20 bits in the step cycle, the borrow into the high 10 bits in
the update cycle. The proportional term is :math:`-e_\tau \cdot 2^{TIMING\_SHIFT}` (2^-22
sample) and holds until the next update.

Gain and amplitude loops
~~~~~~~~~~~~~~~~~~~~~~~~

The gain starts at ``AGC_GAIN`` times 2^8 and adds :math:`e_g \cdot 2^{AGC\_SHIFT}`, limited to
0 ... 2^24-1. It drives ``mf_value`` towards ``AMP_REF`` for the decided symbol.

The amplitude estimate needs no gain. At each epoch strobe the interpolator captures the
derotated sample that contains the epoch, projected on the pseudo-symbol axis (the amplitude
sample :math:`a_k`), into a four-entry queue that the epoch output reads. The estimate follows
:math:`\hat s_k a_k`: :math:`A \leftarrow A + ((\hat s_k a_k \cdot 2^8 - A) \gg s)`,
limited to 0 ... 2^24-1, starting from 0. For the n-th decided sample after a clear the shift s
is the smaller of ``AMP_SHIFT`` and :math:`\lfloor \log_2 n \rfloor`, so the first samples
are averaged about evenly and later ones with the time constant :math:`2^{AMP\_SHIFT}` epochs.
``amplitude`` is the upper 16 bits of A, the pulse peak at the tracker input in sample units.
Two small systematic factors remain in it: the derotator's 127/128 and the sampling of the
pulse within half a sample of its peak, which reads 0.995 of the peak at 4 samples per bit and
0.9999 at 23.5. Because a single sample carries the noise of the whole input band, the
estimate's relative noise grows with the samples per bit; ``AMP_SHIFT`` is raised with the
rate for that reason (below).

Lock detector
~~~~~~~~~~~~~

The lock metric follows the lock term with the time constant :math:`2^{LOCK\_SHIFT}` epochs,
with 8 fraction bits. ``lock`` rises when the metric's integer part reaches ``LOCK_ON`` and
falls when it drops below ``LOCK_OFF``. Locked, the metric is close to ``AMP_REF``. Without a
signal, or with the carrier or the timing not acquired, it stays well below ``AMP_REF`` but not
near 0. A neighbor tracker set for an absent 29.2 Mbit/s neighbor 14 MHz from the desired signal
peaked at 163 to 195 in 3.2 million samples, against the reset ``LOCK_ON`` of 256
(*Etching-ACD specification*, section *Setting up the neighbor tracker*).

Choosing the gains
~~~~~~~~~~~~~~~~~~

The reset values suit a signal at 4 samples per bit (29.2 Mbit/s). Per bit the
proportional gains of the carrier loop and the integral gain of the timing loop do not depend
on the rate, but the frequency step acts on every sample and the timing terms are in samples.
To keep the bandwidths per bit, subtract the number of octaves of samples per bit above 4
(rounded) from ``FREQ_SHIFT`` and add it to ``TIMING_SHIFT`` and ``RATE_SHIFT``, and add half
of it (rounded up) to ``AMP_SHIFT``. Set ``INT_SHIFT`` to the integer part of log2 of the
samples per half bit, and ``AGC_GAIN`` to about :math:`512 \cdot 4096 / (0.655\,A\,P\,
2^{-INT\_SHIFT})` for an expected amplitude A and P samples per half bit.
``suggested_config()`` in ``model/tracker.py`` does this.

With the reset values the loops have these figures per bit (the phase detector gain is
``AMP_REF`` per radian and the timing detector gain 0.69 ``AMP_REF`` per bit):

.. list-table:: Loop figures at the reset values, 4 samples per bit
   :header-rows: 1

   * - Loop
     - Proportional gain
     - Integral gain
     - Noise bandwidth times bit period
   * - carrier
     - 0.0245 rad per rad
     - 1.9e-4
     - about 0.008
   * - timing
     - 0.011 bit per bit
     - 4.2e-5
     - about 0.004

Latency
-------

.. list-table:: Latencies in datapath cycles
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - sample on ``sample_i``/``sample_q``
     - derotated sample, seen by the timing NCO (its strobe)
     - 2
   * - strobe that ends a window
     - window in the matched filter
     - 4
   * - strobe of the window that ends 1.5 bits after an epoch
     - ``epoch`` = 1 with ``mf_value``
     - 11
   * - sample that holds the end of that window
     - ``epoch`` = 1
     - 13
   * - ``epoch`` = 1 (desired)
     - ``decision_valid`` expected
     - ``DECISION_LATENCY`` (6)
   * - decision, or the neighbor's ``epoch`` (cycle U)
     - errors registered
     - 1
   * - U
     - loop steps registered
     - 2
   * - U
     - new ``carrier_freq``, ``amplitude``, gain, bit-rate integrator and half-bit period
     - 3
   * - U
     - new lock flag
     - 4
   * - U
     - phase step in ``carrier_phase`` and in the derotation
     - 5
   * - U
     - new frequency in the advance of ``carrier_phase``
     - 6

An epoch is therefore presented 3P + 13 cycles after the sample that holds the epoch instant,
for P samples per half bit. Its phase and timing errors wait for the next epoch's decision. In
the desired tracker at 4 samples per bit the carrier phase is corrected 3P + 13 + 2P + 6 + 5,
about 34 cycles (8.5 bits), after the epoch instant, and in the neighbor tracker 6 cycles
earlier.

Ports
-----

.. list-table:: Tracker ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronized reset (asynchronous assertion)
   * - ``dp_en``, ``dp_clear``, ``scan_en``
     - in
     - 1
     - datapath enable, datapath clear (with ``dp_en`` = 1), scan shift
   * - ``sample_i``, ``sample_q``
     - in
     - 16
     - input sample of this datapath cycle
   * - ``sample_written``
     - in
     - 1
     - 1 when the sample is real, 0 for a zero from an unwritten delay-line word (desired
       instance only, neighbor ties 1)
   * - ``decision_valid``, ``decision_bit``
     - in
     - 1
     - tentative decision (desired instance only, neighbor ties 0)
   * - ``cfg_*``
     - in
     -
     - configuration fields, see below
   * - ``epoch``
     - out
     - 1
     - one-cycle strobe: an epoch's values are presented
   * - ``mf_value``
     - out
     - 12
     - signed matched-filter value on the pseudo-symbol axis, held between epochs
   * - ``epoch_parity``
     - out
     - 1
     - k mod 2 of the presented epoch
   * - ``slice_bit``, ``slice_soft``
     - out
     - 1, 6
     - sign of ``mf_value`` (1 = positive or 0) and reliability 1 ... 63
   * - ``lock``
     - out
     - 1
     - lock flag
   * - ``carrier_phase``
     - out
     - 16
     - NCO phase (2^-16 cycle) applied to the sample presented in the same cycle
   * - ``carrier_freq``
     - out
     - 16
     - signed NCO frequency (2^-16 cycle per sample)
   * - ``amplitude``
     - out
     - 16
     - estimated pulse peak at the tracker input, sample units

Every output is a register. ``mf_value``, ``epoch_parity``, ``slice_bit`` and ``slice_soft``
change only with ``epoch`` = 1.

Registers
---------

Each instance has a block of 8 words: the desired tracker at 0x040 and the neighbor tracker at
0x060, with the same layout. The configuration fields reach the tracker as ports named
``cfg_`` and the field name in lower case. Unused bits read as 0, and offset 0x1C is reserved.
The reset words from offset 0x00 to 0x18 are 0x00000000, 0x0080C462, 0x00410200, 0x00001000,
0x06A42867, 0x00800100 and 0x0000000F.

.. list-table:: Tracker configuration registers
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Reset
     - Description
   * - 0x00
     - CARRIER
     - [23:0]
     - CARRIER_FREQ
     - 0
     - initial carrier frequency, signed, 2^-24 cycle per sample
   * - 0x04
     - PERIOD
     - [27:0]
     - HALF_PERIOD
     - 0x080C462
     - initial samples per half bit, unsigned 6.22 (2.011986, 29.2 Mbit/s)
   * - 0x08
     - LEVEL
     - [10:0]
     - AMP_REF
     - 512
     - nominal ``mf_value``
   * -
     -
     - [18:16]
     - INT_SHIFT
     - 1
     - right shift of the half-bit windows
   * -
     -
     - [22:20]
     - SOFT_SHIFT
     - 4
     - right shift of the slicer's soft value
   * - 0x0C
     - GAIN
     - [15:0]
     - AGC_GAIN
     - 0x1000
     - initial gain, unsigned 4.12
   * - 0x10
     - LOOP
     - [3:0]
     - PHASE_SHIFT
     - 7
     - carrier proportional gain
   * -
     -
     - [7:4]
     - FREQ_SHIFT
     - 6
     - carrier integral gain
   * -
     -
     - [11:8]
     - TIMING_SHIFT
     - 8
     - timing proportional gain
   * -
     -
     - [14:12]
     - RATE_SHIFT
     - 2
     - timing integral gain
   * -
     -
     - [19:16]
     - AGC_SHIFT
     - 4
     - gain loop step
   * -
     -
     - [23:20]
     - AMP_SHIFT
     - 10
     - amplitude time constant
   * -
     -
     - [27:24]
     - LOCK_SHIFT
     - 6
     - lock metric time constant
   * - 0x14
     - LOCK
     - [10:0]
     - LOCK_ON
     - 256
     - lock threshold
   * -
     -
     - [26:16]
     - LOCK_OFF
     - 128
     - unlock threshold
   * - 0x18
     - CONTROL
     - [3:0]
     - LOOP_ENABLE
     - 0xF
     - [0] carrier, [1] timing, [2] gain, [3] amplitude loop; a disabled loop holds its state

Verification
------------

The unit test ``tests/unit/tracker/run.py`` generates signals with ``model/channel.py``, steps
the model (``model/tracker.py``) through them and writes the stimulus and the model's outputs
for every clock cycle. A Verilator testbench drives the RTL with the same stimulus and compares
all outputs in every cycle, including cycles with ``dp_en`` = 0 (about 6%, with random
samples and decisions on the inputs), a ``dp_clear`` after 1,500 datapath cycles, about 1% of
dropped decisions and about 1% of decisions in wrong cycles. The desired cases answer each
epoch with its own ``slice_bit`` after ``DECISION_LATENCY`` cycles. Run it with ``python3
tests/unit/tracker/run.py``, which ends with the count of passed and failed checks.

After the clear the test skips 3,000 epochs for acquisition and then counts the slicer's bit
errors against the transmitted bits, over the bit offset and sign that fit best (the carrier
phase is ambiguous by multiples of 90 degrees, which shifts the epochs or inverts the bits).
The limit is the error rate of an ideal detector at 1 dB less Eb/N0. The intersymbol
interference of epochs k-2 and k+2 (0.065 of the peak each) alone raises the ideal rate to
3.5e-4 at 8 dB and 3.1e-3 at 6 dB. Neighbor cases carry the other signal as adjacent-channel
interference (a 29.2 Mbit/s signal unless the table says otherwise) at the same amplitude,
0.6 times the sum of both bit rates away in frequency.
Every signal has an amplitude of 5,000, and the initial carrier frequency is off by the
stated amount.

.. list-table:: Unit test cases and results
   :header-rows: 1

   * - Case
     - Signal
     - Eb/N0
     - Slicer BER
     - ``amplitude``
   * - ``desired_29M2``
     - 29.2 Mbit/s +50 ppm, carrier 80 kHz off, no interferer
     - 6 dB
     - 3.7e-3
     - 4,974
   * - ``neighbor_0x25``
     - 7.3 Mbit/s -30 ppm (16.1 samples per bit), 40 kHz off
     - 8 dB
     - 2.8e-4
     - 5,039
   * - ``neighbor_0x5``
     - 14.6 Mbit/s +20 ppm, 40 kHz off
     - 8 dB
     - 5.0e-4
     - 4,950
   * - ``neighbor_0x98``
     - 28.6 Mbit/s -50 ppm, 40 kHz off
     - 8 dB
     - 3.4e-4
     - 4,808
   * - ``neighbor_23sps``
     - 5.0 Mbit/s +30 ppm (23.5 samples per bit), 20 kHz off, 10 Mbit/s interferer
     - 8 dB
     - 6.3e-4
     - 4,869
   * - ``neighbor_2x``
     - 20 Mbit/s +40 ppm, twice a 10 Mbit/s interferer, 40 kHz off
     - 8 dB
     - 2.5e-4
     - 4,786
   * - ``latency_8``, ``latency_1``
     - desired instance with ``DECISION_LATENCY`` 8 and 1
     - 8 dB
     - 4.0e-4, 4.7e-4
     - 4,955, 5,004
   * - ``noise_only``
     - noise without a signal: ``lock`` must stay 0
     -
     -
     -
   * - ``clamp``
     - ``HALF_PERIOD`` of 1.5 samples: epochs must stay 4 cycles apart
     -
     -
     -
   * - ``delay_fill``
     - as ``desired_29M2``, with 405 zero samples and ``sample_written`` at 0 after the clear
     - 8 dB
     - 5.7e-4
     - 4,943

In ``delay_fill`` the median of ``|mf_value|`` over the first 32 epochs after the zeros must lie
between half and twice ``AMP_REF``. It is 531 against an ``AMP_REF`` of 512, and 1,896 with a
model whose loops run on through the zeros, which fails the check. An RTL without the gate fails
the comparison.

In every case the model and the RTL agree in every cycle, epochs are at least 4 datapath cycles
apart, ``lock`` holds after acquisition, and ``carrier_freq`` settles within one LSB of the
signal's carrier. A model with one changed rule (the soft value limited to 62) fails the
comparison.
