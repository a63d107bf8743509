"""SOQPSK-TG channel generator.

Each signal is synthesized from the principal pulse of the pulse-amplitude
decomposition of SOQPSK-TG, with the pseudo-symbols alpha_k = j**k * s_k and
s_k = 2 * bit_k - 1. The pulse is normalized to a peak of 1, so a signal's
amplitude is the peak of one isolated pulse in sample units. Every random
draw comes from numpy Generators seeded by the channel seed, so a seed and a
list of signals give the same samples on every run.

Example (a desired signal and a neighbor 30 MHz higher, 6 dB Eb/N0)::

    from model.channel import Channel, Signal
    desired = Signal(bit_rate=29.2e6, ppm=50, carrier=80e3, phase=0.4,
                     delay=0.3, amplitude=6000)
    neighbor = Signal(bit_rate=14.6e6, carrier=30e6, phase=-1.0,
                      delay=0.7, amplitude=4000)
    channel = Channel(seed=7)
    channel.add(desired)
    channel.add(neighbor)
    channel.noise_rms = desired.noise_rms_for_ebn0(6.0)
    i, q = channel.samples(50000)        # int16 arrays, one sample a cycle
    print(desired.samples_per_bit, desired.bits[:8])

Further calls to samples() continue the same waveform.
"""

import numpy as np

SAMPLE_RATE = 117.5e6
FULL_SCALE = 32767

# SOQPSK-TG frequency pulse (spectral raised cosine, truncated to 8 bits)
ROLLOFF = 0.7
BANDWIDTH = 1.25
FLAT = 1.5
TAPER = 0.5
PULSE_BITS = 8
MODULATION_INDEX = 0.5

# Tabulation grid of the pulses, points per bit
GRID = 1024

# Matched-filter taps: half-bit windows from -1.5 to +1.5 bits
MF_WINDOWS = 6
MF_TAP_PEAK = 31


def frequency_pulse(t):
    """SOQPSK-TG frequency pulse g(t), t in bits, before normalization."""
    t = np.asarray(t, dtype=float)
    x = t / 2.0
    arg = ROLLOFF * BANDWIDTH * x
    denominator = 1.0 - 4.0 * arg * arg
    singular = np.abs(denominator) < 1e-12
    raised = np.where(singular, np.pi / 4.0,
                      np.cos(np.pi * arg) / np.where(singular, 1.0, denominator))
    y = np.pi * BANDWIDTH * x
    small = np.abs(y) < 1e-12
    sinc = np.where(small, 1.0, np.sin(y) / np.where(small, 1.0, y))
    ax = np.abs(x)
    window = np.where(ax < FLAT, 1.0,
                      np.where(ax <= FLAT + TAPER,
                               0.5 * (1.0 + np.cos(np.pi / TAPER * (ax - FLAT))),
                               0.0))
    return raised * sinc * window


def phase_pulse_table():
    """Phase pulse q(t) on [0, PULSE_BITS] bits, GRID points per bit, q(end) = 1/2."""
    centers = (np.arange(PULSE_BITS * GRID) + 0.5) / GRID - PULSE_BITS / 2.0
    g = frequency_pulse(centers)
    g *= 0.5 / (g.sum() / GRID)
    return np.concatenate([[0.0], np.cumsum(g) / GRID])


def principal_pulse_table():
    """Principal pulse on t = -4.5 ... +4.5 bits (GRID points per bit), peak 1.

    Laurent's main pulse c0(t) = prod_{i=0}^{L-1} psi(t + iT) with
    psi(t) = sin(2 pi h q(t)) / sin(pi h) on [0, LT] and psi(t) = psi(2LT - t)
    on [LT, 2LT], here with h = 1/2 and L = 8, centered and scaled to c0 = 1
    at its peak.
    """
    q = phase_pulse_table()
    length = PULSE_BITS * GRID
    index = np.arange(2 * length + 1)
    psi = np.empty(2 * length + 1)
    rising = index <= length
    psi[rising] = np.sin(2.0 * np.pi * MODULATION_INDEX * q[index[rising]])
    psi[~rising] = psi[2 * length - index[~rising]]
    psi /= np.sin(np.pi * MODULATION_INDEX)
    support = (PULSE_BITS + 1) * GRID + 1
    c0 = np.ones(support)
    for i in range(PULSE_BITS):
        c0 *= psi[np.arange(support) + i * GRID]
    c0 /= c0[support // 2]
    times = (np.arange(support) - support // 2) / GRID
    return times, c0


_PULSE_TIMES, _PULSE_VALUES = principal_pulse_table()
PULSE_HALF_SPAN = (PULSE_BITS + 1) / 2.0


def principal_pulse(t):
    """Principal pulse p(t), t in bits from its peak, linear between grid points."""
    return np.interp(t, _PULSE_TIMES, _PULSE_VALUES, left=0.0, right=0.0)


def pulse_energy():
    """Integral of p(t)^2 over t in bits."""
    return float(np.sum(_PULSE_VALUES ** 2) / GRID)


def matched_filter_taps():
    """Integer taps of the matched filter on half-bit windows, symmetric.

    Tap i is the integral of p(t) over the half-bit window that ends
    (i + 1) / 2 bits after -1.5 bits, scaled so that the largest is 31 and
    rounded. The tracker RTL types in the first half of this list.
    """
    edges = -MF_WINDOWS / 4.0 + np.arange(MF_WINDOWS + 1) / 2.0
    fine = np.linspace(edges[0], edges[-1], MF_WINDOWS * GRID // 2 + 1)
    values = principal_pulse(fine)
    areas = []
    for window in range(MF_WINDOWS):
        part = values[window * GRID // 2:(window + 1) * GRID // 2 + 1]
        areas.append(np.trapezoid(part) / GRID)
    areas = np.array(areas)
    return [int(v) for v in np.round(areas / areas.max() * MF_TAP_PEAK)]


class Signal:
    """One SOQPSK-TG signal: rate, timing, carrier and amplitude.

    bit_rate is nominal in bit/s and ppm the timing offset on it. delay puts
    the peak of pulse k at (k + delay) bits after sample 0. carrier is the
    offset from the band center in Hz, phase the carrier phase at sample 0 in
    radians, amplitude the pulse peak in sample units.
    """

    def __init__(self, bit_rate, ppm=0.0, carrier=0.0, phase=0.0, delay=0.0,
                 amplitude=4000.0):
        self.bit_rate = float(bit_rate) * (1.0 + ppm * 1e-6)
        self.carrier = float(carrier)
        self.phase = float(phase)
        self.delay = float(delay)
        self.amplitude = float(amplitude)
        self.bits = np.zeros(0, dtype=np.int8)
        self._generator = None

    @property
    def samples_per_bit(self):
        return SAMPLE_RATE / self.bit_rate

    def epoch_sample(self, k):
        """Sample time (in samples, fractional) of the peak of pulse k."""
        return (k + self.delay) * self.samples_per_bit

    def noise_rms_for_ebn0(self, ebn0_db):
        """Noise rms per I and Q component that gives this Eb/N0 for the signal."""
        energy = self.amplitude ** 2 * pulse_energy() * self.samples_per_bit
        return float(np.sqrt(energy / (2.0 * 10.0 ** (ebn0_db / 10.0))))

    def _extend_bits(self, count):
        if count > len(self.bits):
            more = self._generator.integers(0, 2, count - len(self.bits) + 4096)
            self.bits = np.concatenate([self.bits, more.astype(np.int8)])

    def waveform(self, first, count):
        """Complex baseband samples first ... first + count - 1 (floating point)."""
        n = np.arange(first, first + count, dtype=float)
        position = n / self.samples_per_bit - self.delay
        nearest = np.floor(position).astype(np.int64)
        self._extend_bits(int(nearest.max()) + 8 if count else 0)
        total = np.zeros(count, dtype=complex)
        reach = int(np.ceil(PULSE_HALF_SPAN))
        for offset in range(-reach, reach + 2):
            k = nearest + offset
            valid = k >= 0
            kk = np.where(valid, k, 0)
            symbol = (2.0 * self.bits[kk] - 1.0) * (1j ** (kk % 4))
            total += np.where(valid, symbol * principal_pulse(position - k), 0.0)
        carrier = np.exp(1j * (2.0 * np.pi * self.carrier / SAMPLE_RATE * n + self.phase))
        return self.amplitude * total * carrier


class Channel:
    """Sum of signals plus white Gaussian noise, quantized to 16-bit I and Q."""

    def __init__(self, seed=1, noise_rms=0.0):
        self._seeds = np.random.SeedSequence(seed)
        self._noise = np.random.default_rng(self._seeds.spawn(1)[0])
        self.noise_rms = float(noise_rms)
        self.signals = []
        self.position = 0

    def add(self, signal):
        signal._generator = np.random.default_rng(self._seeds.spawn(1)[0])
        self.signals.append(signal)
        return signal

    def samples(self, count):
        """Next count samples as two int16 arrays (I, Q)."""
        total = np.zeros(count, dtype=complex)
        for signal in self.signals:
            total += signal.waveform(self.position, count)
        noise = self._noise.standard_normal((count, 2)) * self.noise_rms
        self.position += count
        i = np.clip(np.round(total.real + noise[:, 0]), -FULL_SCALE - 1, FULL_SCALE)
        q = np.clip(np.round(total.imag + noise[:, 1]), -FULL_SCALE - 1, FULL_SCALE)
        return i.astype(np.int16), q.astype(np.int16)


if __name__ == "__main__":
    print("matched-filter taps", matched_filter_taps())
    print("pulse energy", round(pulse_energy(), 6))
    for t in (0.5, 1.0, 1.5, 2.0):
        print("p(%.1f) = %.5f" % (t, principal_pulse(t)))
