"""Signal tracker model, stepped once per datapath cycle."""

import math
import sys

DECISION_LATENCY = 6

# Matched-filter taps, outer to center (matched_filter_taps() in channel.py)
MF_TAPS = (5, 19, 31)

SINE_PEAK = 127
ONE = 1 << 22
FIFO_DEPTH = 4

CONFIG_DEFAULTS = {
    "cfg_carrier_freq": 0,
    "cfg_half_period": 0x080C462,
    "cfg_amp_ref": 512,
    "cfg_int_shift": 1,
    "cfg_soft_shift": 4,
    "cfg_agc_gain": 0x1000,
    "cfg_phase_shift": 7,
    "cfg_freq_shift": 6,
    "cfg_timing_shift": 8,
    "cfg_rate_shift": 2,
    "cfg_agc_shift": 4,
    "cfg_amp_shift": 10,
    "cfg_lock_shift": 6,
    "cfg_lock_on": 256,
    "cfg_lock_off": 128,
    "cfg_loop_enable": 0xF,
}

INPUT_DEFAULTS = {
    "sample_i": 0,
    "sample_q": 0,
    "decision_valid": 0,
    "decision_bit": 0,
    "sample_written": 1,
}

REGISTER_FIELDS = {
    0x00: (("cfg_carrier_freq", 0, 24),),
    0x04: (("cfg_half_period", 0, 28),),
    0x08: (("cfg_amp_ref", 0, 11), ("cfg_int_shift", 16, 3), ("cfg_soft_shift", 20, 3)),
    0x0C: (("cfg_agc_gain", 0, 16),),
    0x10: (("cfg_phase_shift", 0, 4), ("cfg_freq_shift", 4, 4), ("cfg_timing_shift", 8, 4),
           ("cfg_rate_shift", 12, 3), ("cfg_agc_shift", 16, 4), ("cfg_amp_shift", 20, 4),
           ("cfg_lock_shift", 24, 4)),
    0x14: (("cfg_lock_on", 0, 11), ("cfg_lock_off", 16, 11)),
    0x18: (("cfg_loop_enable", 0, 4),),
}


def suggested_config(bit_rate, carrier=0.0, amplitude=4000.0, sample_rate=117.5e6):
    """Config fields for a signal of this bit rate (bit/s), carrier offset (Hz)
    and expected pulse amplitude (sample units). Gains are scaled with the
    samples per bit so that the loop bandwidths per bit stay the same."""
    half = sample_rate / bit_rate / 2.0
    octaves = int(round(math.log2(half / 2.0)))
    int_shift = int(math.floor(math.log2(half)))
    expected = 0.655 * amplitude * half / (1 << int_shift)
    config = dict(CONFIG_DEFAULTS)
    config.update({
        "cfg_carrier_freq": int(round(carrier / sample_rate * (1 << 24))) & 0xFFFFFF,
        "cfg_half_period": int(round(half * ONE)),
        "cfg_int_shift": int_shift,
        "cfg_agc_gain": clamp(int(round(config["cfg_amp_ref"] * 4096 / expected)), 1, 0xFFFF),
        "cfg_freq_shift": clamp(6 - octaves, 0, 15),
        "cfg_timing_shift": clamp(8 + octaves, 0, 15),
        "cfg_rate_shift": clamp(2 + octaves, 0, 7),
        "cfg_amp_shift": clamp(10 + (octaves + 1) // 2, 0, 15),
    })
    return config


def register_words(config):
    """Register offset -> 32-bit word for a config dict."""
    words = {}
    for offset, fields in REGISTER_FIELDS.items():
        word = 0
        for name, low, width in fields:
            word |= (config[name] & ((1 << width) - 1)) << low
        words[offset] = word
    return words


def config_from_words(words):
    """Config dict from register offset -> 32-bit word (missing words keep reset values)."""
    config = dict(CONFIG_DEFAULTS)
    for offset, fields in REGISTER_FIELDS.items():
        if offset in words:
            for name, low, width in fields:
                config[name] = (words[offset] >> low) & ((1 << width) - 1)
    return config


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return clamp(value, -top - 1, top)


def quarter_sine():
    """Sine from 0 to 90 degrees in 65 steps, peak SINE_PEAK."""
    return [int(math.floor(SINE_PEAK * math.sin(math.pi / 2 * r / 64) + 0.5)) for r in range(65)]


QUARTER = quarter_sine()


def sine(index):
    quadrant = (index >> 6) & 3
    offset = index & 63
    if quadrant == 0:
        return QUARTER[offset]
    if quadrant == 1:
        return QUARTER[64 - offset]
    if quadrant == 2:
        return -QUARTER[offset]
    return -QUARTER[64 - offset]


def cosine(index):
    return sine((index + 64) & 255)


def booth_halves(coefficient):
    """Values of the low and high radix-4 Booth digit pairs of an 8-bit
    coefficient, so that coefficient = low + 16 * high."""
    bits = (coefficient & 0xFF) << 1
    digits = []
    for k in range(4):
        window = (bits >> (2 * k)) & 7
        digits.append((window & 1) + ((window >> 1) & 1) - 2 * ((window >> 2) & 1))
    return digits[0] + 4 * digits[1], digits[2] + 4 * digits[3]


def msb(value):
    """Index of the highest set bit (0 for 0)."""
    return max(value.bit_length() - 1, 0)


def gain_mantissa(gain):
    """Upper 8 bits of the gain from its leading one (at bit 12 or above) and
    the right shift that goes with them."""
    top = max(msb(gain), 12)
    return (gain >> (top - 7)) & 0xFF, 27 - top


class Tracker:
    """One tracker instance. Registers are attributes; tick() computes every
    next value from the current ones and then updates them all."""

    def __init__(self, config=None, own_slicer=False, decision_latency=DECISION_LATENCY):
        self.config = dict(CONFIG_DEFAULTS)
        if config:
            self.config.update(config)
        self.own_slicer = own_slicer
        self.latency = 0 if own_slicer else decision_latency
        self.reset()

    def reset(self):
        # control
        self.primed = 0
        # carrier NCO and phase loop
        self.phase = 0
        self.ahead = 0
        self.increment = 0
        self.cosine = 0
        self.sine = 0
        self.freq = 0
        self.freq_step = 0
        self.phase_step = 0
        # derotator, partial products of the low and high coefficient nibbles
        self.part = [0] * 8
        self.y_i = 0
        self.y_q = 0
        # timing NCO and loop
        self.remain = ONE
        self.half = 0
        self.rate = 0
        self.rate_step = 0
        self.prop = 0
        self.period = 0
        # interpolator
        self.q_skew = 0
        self.strobe_d1 = 0
        self.strobe_d2 = 0
        self.strobe_d3 = 0
        self.epoch_d1 = 0
        self.epoch_d2 = 0
        self.epoch_d3 = 0
        self.mu_d1 = 0
        self.product = 0
        self.acc_i = 0
        self.snap_i = 0
        self.b_i = 0
        self.acc_q = 0
        self.snap_q = 0
        self.b_q = 0
        # epoch sample FIFO
        self.fifo = [0] * FIFO_DEPTH
        self.fifo_write = 0
        self.fifo_read = 0
        self.capture_index = 0
        # matched filter
        self.win_i = [0] * 6
        self.win_q = [0] * 6
        self.started = 0
        self.mf_start = 0
        self.mf_start_d1 = 0
        self.pair_valid = 0
        self.pairs = (0, 0, 0)
        self.tap_valid = 0
        self.taps = (0, 0, 0)
        self.sum_valid = 0
        self.mf_z = 0
        # gain and projection
        self.mantissa = 0
        self.gain_shift = 0
        self.prod_valid = 0
        self.gain_product = 0
        self.scaled_i = 0
        self.scaled_q = 0
        self.scaled_valid = 0
        self.project = 0
        self.epoch_index = 0
        # epoch outputs
        self.epoch = 0
        self.mf_value = 0
        self.orth = 0
        self.amp_sample = 0
        self.epoch_parity = 0
        self.slice_bit = 0
        self.slice_soft = 1
        # decision delay
        self.due_chain = [0] * self.latency
        self.slot_u = [0, 0]
        self.slot_v = [0, 0]
        self.slot_a = [0, 0]
        self.slot_read = 0
        # error detector
        self.prev_u = 0
        self.prev_v = 0
        self.prev_bit = 0
        self.prev2_bit = 0
        self.err_valid = 0
        self.err_apply = 0
        self.e_phase = 0
        self.e_timing = 0
        self.e_gain = 0
        self.amp_obs = 0
        self.lock_diff = 0
        # amplitude loop and lock detector
        self.gain = 0
        self.gain_step = 0
        self.amp = 0
        self.amp_delta = 0
        self.amp_count = 1
        self.amp_shift = 0
        self.metric = 0
        self.metric_delta = 0
        self.lock = 0

    clear = reset

    def outputs(self):
        return {
            "epoch": self.epoch,
            "mf_value": self.mf_value & 0xFFF,
            "epoch_parity": self.epoch_parity,
            "slice_bit": self.slice_bit,
            "slice_soft": self.slice_soft,
            "lock": self.lock,
            "carrier_phase": self.phase >> 8,
            "carrier_freq": (self.freq >> 16) & 0xFFFF,
            "amplitude": self.amp >> 8,
        }

    def tick(self, inputs):
        c = self.config
        for key, value in inputs.items():
            if key.startswith("cfg_"):
                c[key] = value
        inputs = dict(INPUT_DEFAULTS, **inputs)
        x_i = wrap(inputs["sample_i"], 16)
        x_q = wrap(inputs["sample_q"], 16)
        decision_valid = inputs["decision_valid"] & 1
        decision_bit = inputs["decision_bit"] & 1
        enable = c["cfg_loop_enable"]
        carrier_en = enable & 1
        timing_en = (enable >> 1) & 1
        agc_en = (enable >> 2) & 1
        amp_en = (enable >> 3) & 1
        n = {}

        n["primed"] = 1

        # carrier NCO, one cycle ahead of the phase that derotates
        n["ahead"] = (self.ahead + self.increment) & 0xFFFFFF
        n["phase"] = self.ahead
        n["increment"] = ((self.freq >> 8) + self.phase_step) & 0xFFFFFF
        n["cosine"] = cosine(self.ahead >> 16)
        n["sine"] = sine(self.ahead >> 16)

        # phase loop
        if self.err_valid:
            n["freq_step"] = wrap(self.e_phase << c["cfg_freq_shift"], 32)
        else:
            n["freq_step"] = self.freq_step
        if not self.primed:
            n["freq"] = wrap(wrap(c["cfg_carrier_freq"], 24) << 8, 32)
        elif self.err_apply and carrier_en:
            n["freq"] = wrap(self.freq + self.freq_step, 32)
        else:
            n["freq"] = self.freq
        if self.err_valid and carrier_en:
            n["phase_step"] = (self.e_phase << c["cfg_phase_shift"]) & 0xFFFFFF
        else:
            n["phase_step"] = 0

        # derotator: x times the low and high radix-4 Booth digit pairs
        (c_lo, c_hi), (s_lo, s_hi) = booth_halves(self.cosine), booth_halves(self.sine)
        n["part"] = [x_i * c_lo, x_i * c_hi, x_q * s_lo, x_q * s_hi,
                     x_q * c_lo, x_q * c_hi, x_i * s_lo, x_i * s_hi]
        p = self.part
        n["y_i"] = (p[0] + (p[1] << 4) + p[2] + (p[3] << 4) + 64) >> 7
        n["y_q"] = (p[4] + (p[5] << 4) - p[6] - (p[7] << 4) + 64) >> 7

        # timing NCO
        strobe = (self.remain >> 22) == 0
        epoch_strobe = strobe and self.half == 0
        mu = (self.remain >> 16) & 63
        if strobe:
            n["remain"] = self.remain - ONE + self.period
            n["half"] = self.half ^ 1
        else:
            n["remain"] = self.remain - ONE
            n["half"] = self.half

        # timing loop
        if self.err_valid:
            n["rate_step"] = self.e_timing << c["cfg_rate_shift"]
        else:
            n["rate_step"] = self.rate_step
        if not self.primed:
            n["rate"] = c["cfg_half_period"] << 2
        elif self.err_apply and timing_en:
            n["rate"] = clamp(self.rate - self.rate_step, 2 << 24, (1 << 30) - 1)
        else:
            n["rate"] = self.rate
        if self.err_valid and timing_en:
            n["prop"] = -(self.e_timing << c["cfg_timing_shift"])
        else:
            n["prop"] = self.prop
        n["period"] = clamp((self.rate >> 2) + self.prop, 2 * ONE, (1 << 28) - 1)

        # interpolator, Q one cycle behind I around the shared multiplier
        n["q_skew"] = self.y_q
        n["strobe_d1"] = int(strobe)
        n["strobe_d2"] = self.strobe_d1
        n["strobe_d3"] = self.strobe_d2
        n["epoch_d1"] = int(epoch_strobe)
        n["epoch_d2"] = self.epoch_d1
        n["epoch_d3"] = self.epoch_d2
        n["mu_d1"] = mu
        if strobe:
            n["product"] = (mu * self.y_i + 32) >> 6
        else:
            n["product"] = (self.mu_d1 * self.q_skew + 32) >> 6
        n["snap_i"] = self.snap_i
        n["b_i"] = self.b_i
        if strobe:
            n["snap_i"] = self.acc_i
            n["acc_i"] = self.y_i
        elif self.strobe_d1:
            n["acc_i"] = wrap(self.acc_i + self.y_i - self.product, 23)
            n["b_i"] = wrap(self.snap_i + self.product, 23)
        else:
            n["acc_i"] = wrap(self.acc_i + self.y_i, 23)
        n["snap_q"] = self.snap_q
        n["b_q"] = self.b_q
        if self.strobe_d1:
            n["snap_q"] = self.acc_q
            n["acc_q"] = self.q_skew
        elif self.strobe_d2:
            n["acc_q"] = wrap(self.acc_q + self.q_skew - self.product, 23)
            n["b_q"] = wrap(self.snap_q + self.product, 23)
        else:
            n["acc_q"] = wrap(self.acc_q + self.q_skew, 23)

        # window entry
        shift = c["cfg_int_shift"]
        if self.strobe_d3:
            n["win_i"] = [saturate(self.b_i >> shift, 17)] + self.win_i[:5]
            n["win_q"] = [saturate(self.b_q >> shift, 17)] + self.win_q[:5]
            middle = not self.epoch_d3
        else:
            n["win_i"] = self.win_i
            n["win_q"] = self.win_q
            middle = False
        n["started"] = self.started | int(middle)
        n["mf_start"] = int(middle and self.started)
        n["mf_start_d1"] = self.mf_start

        # epoch sample FIFO
        fifo = list(self.fifo)
        if epoch_strobe:
            k = self.capture_index
            fifo[self.fifo_write] = (self.y_i, self.y_q, -self.y_i, -self.y_q)[k]
            n["fifo_write"] = (self.fifo_write + 1) % FIFO_DEPTH
            n["capture_index"] = (k + 1) & 3
        else:
            n["fifo_write"] = self.fifo_write
            n["capture_index"] = self.capture_index

        # matched filter, I then Q
        n["pair_valid"] = self.mf_start | self.mf_start_d1
        if self.mf_start or self.mf_start_d1:
            win = self.win_i if self.mf_start else self.win_q
            n["pairs"] = (win[0] + win[5], win[1] + win[4], win[2] + win[3])
        else:
            n["pairs"] = self.pairs
        n["tap_valid"] = self.pair_valid
        if self.pair_valid:
            n["taps"] = tuple(t * v for t, v in zip(MF_TAPS, self.pairs))
        else:
            n["taps"] = self.taps
        n["sum_valid"] = self.tap_valid
        if self.tap_valid:
            n["mf_z"] = sum(self.taps) >> 7
        else:
            n["mf_z"] = self.mf_z

        # gain: 8-bit mantissa product, then shift, round and limit
        n["mantissa"], n["gain_shift"] = gain_mantissa(self.gain)
        n["prod_valid"] = self.sum_valid
        if self.sum_valid:
            n["gain_product"] = self.mf_z * self.mantissa
        else:
            n["gain_product"] = self.gain_product
        n["scaled_valid"] = self.prod_valid
        if self.prod_valid:
            scaled = clamp(((self.gain_product >> (self.gain_shift - 1)) + 1) >> 1, -2047, 2047)
            if self.scaled_valid:
                n["scaled_q"] = scaled
            else:
                n["scaled_i"] = scaled
        n["project"] = int(self.prod_valid and self.scaled_valid)

        # projection on the pseudo-symbol axis and slicer
        if self.project:
            k = self.epoch_index
            u = (self.scaled_i, self.scaled_q, -self.scaled_i, -self.scaled_q)[k]
            v = (self.scaled_q, -self.scaled_i, -self.scaled_q, self.scaled_i)[k]
            n["epoch"] = 1
            n["mf_value"] = u
            n["orth"] = v
            n["amp_sample"] = self.fifo[self.fifo_read]
            n["fifo_read"] = (self.fifo_read + 1) % FIFO_DEPTH
            n["epoch_parity"] = k & 1
            n["epoch_index"] = (k + 1) & 3
            n["slice_bit"] = int(u >= 0)
            n["slice_soft"] = clamp(abs(u) >> c["cfg_soft_shift"], 1, 63)
        else:
            n["epoch"] = 0
            n["fifo_read"] = self.fifo_read
            n["epoch_index"] = self.epoch_index
        n["fifo"] = fifo

        # decision delay
        if self.latency == 0:
            rec_u = self.mf_value
            rec_v = self.orth
            rec_a = self.amp_sample
            bit = self.slice_bit
            take = self.epoch
        else:
            due = self.due_chain[-1]
            rec_u = self.slot_u[self.slot_read]
            rec_v = self.slot_v[self.slot_read]
            rec_a = self.slot_a[self.slot_read]
            bit = decision_bit
            take = due and decision_valid
            n["due_chain"] = [self.epoch] + self.due_chain[:-1]
            slot_u = list(self.slot_u)
            slot_v = list(self.slot_v)
            slot_a = list(self.slot_a)
            if self.epoch:
                slot_u[self.epoch_parity] = self.mf_value
                slot_v[self.epoch_parity] = self.orth
                slot_a[self.epoch_parity] = self.amp_sample
            n["slot_u"] = slot_u
            n["slot_v"] = slot_v
            n["slot_a"] = slot_a
            n["slot_read"] = self.slot_read ^ int(due)

        # Hold the loops while the samples come from unwritten delay-line
        # words, because these read as zero and would wind the gain up
        take = take and inputs["sample_written"]

        # error detector
        n["err_valid"] = int(bool(take))
        n["err_apply"] = self.err_valid
        if take:
            isi = (c["cfg_amp_ref"] >> 1) + (c["cfg_amp_ref"] >> 4)
            if bit == self.prev2_bit:
                corrected = self.prev_v
            elif bit:
                corrected = self.prev_v - 2 * isi
            else:
                corrected = self.prev_v + 2 * isi
            n["e_phase"] = corrected if self.prev_bit else -corrected
            if bit == self.prev2_bit:
                n["e_timing"] = self.prev_v if bit else -self.prev_v
            else:
                n["e_timing"] = 0
            n["lock_diff"] = abs(self.prev_u) - abs(corrected)
            n["e_gain"] = c["cfg_amp_ref"] - (rec_u if bit else -rec_u)
            n["amp_obs"] = rec_a if bit else -rec_a
            n["prev_u"] = rec_u
            n["prev_v"] = rec_v
            n["prev_bit"] = bit
            n["prev2_bit"] = self.prev_bit

        # gain loop
        if self.err_valid:
            n["gain_step"] = self.e_gain << c["cfg_agc_shift"]
        if not self.primed:
            n["gain"] = c["cfg_agc_gain"] << 8
        elif self.err_apply and agc_en:
            n["gain"] = clamp(self.gain + self.gain_step, 0, (1 << 24) - 1)

        # amplitude loop, an even average over its first samples
        n["amp_shift"] = min(msb(self.amp_count), c["cfg_amp_shift"])
        if self.err_valid:
            n["amp_delta"] = ((self.amp_obs << 8) - self.amp) >> self.amp_shift
        if self.err_apply and amp_en:
            n["amp"] = clamp(self.amp + self.amp_delta, 0, (1 << 24) - 1)
            n["amp_count"] = min(self.amp_count + 1, 0x8000)

        # lock detector
        if self.err_valid:
            n["metric_delta"] = ((self.lock_diff << 8) - self.metric) >> c["cfg_lock_shift"]
        if self.err_apply:
            n["metric"] = self.metric + self.metric_delta
        level = self.metric >> 8
        if self.lock:
            n["lock"] = int(level >= c["cfg_lock_off"])
        else:
            n["lock"] = int(level >= c["cfg_lock_on"])

        for name, value in n.items():
            setattr(self, name, value)


def sincos_source():
    lines = [
        "// Sine and cosine table, generated by model/tracker.py (python3 model/tracker.py sincos)",
        "",
        "module sincos_table (",
        "  input  logic [7:0]        index,",
        "  output logic signed [7:0] cosine,",
        "  output logic signed [7:0] sine",
        ");",
        "",
        "  logic [7:0] cosine_index;",
        "",
        "  // Look up the quarter wave from 0 to 90 degrees",
        "  function automatic logic [6:0] quarter(input logic [6:0] step);",
        "    case (step)",
    ]
    for r, value in enumerate(QUARTER):
        lines.append("      7'd%d: quarter = 7'd%d;" % (r, value))
    lines += [
        "      default: quarter = 7'd0;",
        "    endcase",
        "  endfunction",
        "",
        "  // Fold the four quadrants",
        "  function automatic logic signed [7:0] fold(input logic [7:0] point);",
        "    logic [6:0] magnitude;",
        "    if (point[6])",
        "      magnitude = quarter(7'd64 - {1'b0, point[5:0]});",
        "    else",
        "      magnitude = quarter({1'b0, point[5:0]});",
        "    if (point[7])",
        "      fold = -signed'({1'b0, magnitude});",
        "    else",
        "      fold = signed'({1'b0, magnitude});",
        "  endfunction",
        "",
        "  assign cosine_index = index + 8'd64;",
        "  assign cosine = fold(cosine_index);",
        "  assign sine = fold(index);",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "sincos":
        sys.stdout.write(sincos_source())
    else:
        print("usage: python3 model/tracker.py sincos > rtl/sincos_table.sv")
        sys.exit(2)
