"""Neighbor canceller model, stepped once per datapath cycle."""

DELAY_WORDS = 1024
TABLE_WORDS = 256
FIFO_DEPTH = 9
PHASE_LAG = 0
BACK_OFFSET = 4 + PHASE_LAG

INPUT_DEFAULTS = {
    "raw_i": 0,
    "raw_q": 0,
    "track_epoch": 0,
    "track_value": 0,
    "track_bit": 0,
    "track_soft": 0,
    "track_parity": 0,
    "track_phase": 0,
    "track_freq": 0,
    "track_amplitude": 0,
    "track_lock": 0,
    "cancel_en": 0,
    "table_valid": 0,
    "cfg_delay": 0,
    "cfg_deviation": 0,
    "cfg_phase": 0,
    "win_req": 0,
    "win_write": 0,
    "win_addr": 0,
    "win_wdata": 0,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def effective_delay(cfg_delay):
    """Delay in samples that the hardware uses for a DELAY field value."""
    return cfg_delay if cfg_delay else 1


def saturate(value):
    return max(-32768, min(32767, value)) & 0xFFFF


class Canceller:
    """Delay line, neighbor regeneration, subtraction and neighbor FIFO.

    tick() advances one datapath cycle and clear() is a datapath cycle with
    dp_clear. window_tick() advances the table window by one clock cycle and
    is called after tick() or clear() when both happen in one clock cycle.
    """

    def __init__(self):
        self.delay_memory = [None] * DELAY_WORDS
        self.table = [None] * TABLE_WORDS
        self.reset()

    def reset(self):
        """CLK reset: every register, but not the memories."""
        self.request = 0
        self.request_write = 0
        self.request_addr = 0
        self.request_wdata = 0
        self.reply = (0, 0, 0, 0)
        self.returned = (0, 0, 0, 0)
        self.win_done = 0
        self.win_error = 0
        self.win_rdata = 0
        self.clear()

    def clear(self):
        """dp_clear: every datapath register to its reset value."""
        # decision history and decision register
        self.bit_last = 0
        self.bit_before = 0
        self.quad_last = 0
        self.quad_before = 0
        self.parity_last = 0
        self.turn = 0
        self.seen = 0
        self.snap = 0
        self.snap_quad = 0
        self.snap_rise = 0
        self.snap_fall = 0
        # accumulator and carrier
        self.modulation = 0
        self.slope_rise = 0
        self.slope_fall = 0
        self.ramp_valid = 0
        self.freq_in = 0
        self.phase_held = 0
        self.product_low = 0
        self.product_high = 0
        self.carrier = 0
        self.table_addr = 0
        self.table_read = 0
        # table read stages
        self.pending = 0
        self.pending_word = 0
        self.captured_valid = 0
        self.captured_word = 0
        # delay line
        self.write_ptr = 0
        self.fill = 0
        self.read_valid = 0
        self.read_word = 0
        self.captured_delay_valid = 0
        self.captured_delay_word = 0
        # scaling, subtraction and output
        self.amplitude = 0
        self.scaled = (0, 0)
        self.residual_i = 0
        self.residual_q = 0
        self.clean_i = 0
        self.clean_q = 0
        self.residual_written = 0
        self.clean_written = 0
        # neighbor FIFO
        self.now = 0
        self.fifo = []
        self.nbr_epoch = 0
        self.nbr_record = (0, 0, 0, 0)

    def load_table(self, words):
        """Write the phase table as software does through the window."""
        self.table = [word & 0xFFFFFFFF for word in words]

    def outputs(self):
        value, bit, soft, parity = self.nbr_record
        return {
            "clean_i": self.clean_i,
            "clean_q": self.clean_q,
            "clean_written": self.clean_written,
            "nbr_epoch": self.nbr_epoch,
            "nbr_value": value,
            "nbr_bit": bit,
            "nbr_soft": soft,
            "nbr_parity": parity,
            "win_done": self.win_done,
            "win_error": self.win_error,
            "win_rdata": self.win_rdata,
        }

    def window_tick(self, inputs):
        """Advance the table window by one clock cycle."""
        inputs = {**INPUT_DEFAULTS, **inputs}
        active = inputs["cancel_en"] and inputs["table_valid"]
        access_error = int(bool(active))
        access = self.request and not access_error
        rdata = 0
        if access:
            if self.request_write:
                self.table[self.request_addr] = self.request_wdata
            else:
                rdata = self.table[self.request_addr]
                # the window read replaces the data of a datapath read in flight
                self.pending = 0

        # response pipeline
        valid, error, read, data = self.returned
        self.win_done = valid
        if valid:
            self.win_error = error
            self.win_rdata = data if read else 0
        self.returned = self.reply
        self.reply = (self.request, int(bool(self.request and access_error)),
                      int(bool(access and not self.request_write)), rdata)

        # hold window requests
        self.request = inputs["win_req"]
        if inputs["win_req"]:
            self.request_write = inputs["win_write"]
            self.request_addr = inputs["win_addr"] & 0xFF
            self.request_wdata = inputs["win_wdata"]

    def tick(self, inputs):
        """Advance one datapath cycle."""
        inputs = {**INPUT_DEFAULTS, **inputs}
        delay = effective_delay(inputs["cfg_delay"])
        deviation = inputs["cfg_deviation"] & 0xFFFF
        active = int(bool(inputs["cancel_en"] and inputs["table_valid"]))
        epoch = inputs["track_epoch"]
        bit = inputs["track_bit"]
        parity = inputs["track_parity"]

        # epoch count, quadrant and ternary symbol
        turn_next = (1 - self.turn) if (self.parity_last and not parity) else self.turn
        quad_next = ((turn_next ^ (1 - bit)) << 1) | parity
        same_axis = bit == self.bit_before
        if self.quad_last == (self.quad_before + 1) & 3:
            start_quad = self.quad_before
        else:
            start_quad = self.quad_last

        # phase accumulator
        if self.snap:
            modulation = (self.snap_quad << 14) | 0x2080
            slope = (self.snap_rise, self.snap_fall)
            ramp_valid = 1
        else:
            if self.slope_rise:
                step = deviation
            elif self.slope_fall:
                step = -deviation
            else:
                step = 0
            modulation = (self.modulation + step) & 0xFFFF
            slope = (self.slope_rise, self.slope_fall)
            ramp_valid = self.ramp_valid

        # carrier back-step along the frequency word
        back = max(delay - BACK_OFFSET, 0)
        product_low = (back * (self.freq_in & 0xFF)) & 0xFFFF
        product_high = ((back & 0xFF) * (self.freq_in >> 8)) & 0xFF
        carrier = (self.phase_held - self.product_low - (self.product_high << 8)) & 0xFFFF
        phase_sum = (self.modulation + self.carrier) & 0xFFFF

        # table read and capture
        table_read = self.table_read and active
        pending_word = self.table[self.table_addr] if table_read else self.pending_word

        # delay line read and write
        read_ptr = (self.write_ptr - delay) % DELAY_WORDS
        read_word = self.delay_memory[read_ptr]
        written = int(self.fill >= delay)
        self.delay_memory[self.write_ptr] = ((inputs["raw_i"] & 0xFFFF) << 16) | (inputs["raw_q"] & 0xFFFF)

        # amplitude scaling with eight bits of the Q2.14 cosine and sine
        if self.captured_valid:
            cos_value = signed(self.captured_word >> 16, 16) >> 8
            sin_value = signed(self.captured_word, 16) >> 8
        else:
            cos_value, sin_value = 0, 0
        scale = self.amplitude >> 4
        scaled = (cos_value * scale, sin_value * scale)

        # subtraction rounded at 2^-2 of the product
        if self.captured_delay_valid:
            delayed_i = signed(self.captured_delay_word >> 16, 16)
            delayed_q = signed(self.captured_delay_word, 16)
        else:
            delayed_i, delayed_q = 0, 0
        residual_i = ((delayed_i << 2) + 2 - self.scaled[0]) >> 2
        residual_q = ((delayed_q << 2) + 2 - self.scaled[1]) >> 2

        # neighbor FIFO
        due = bool(self.fifo) and (self.now - self.fifo[0][0]) % 4096 < 2048
        fifo = list(self.fifo)
        nbr_epoch = int(due)
        nbr_record = self.nbr_record
        if due:
            nbr_record = fifo.pop(0)[1]
        if epoch and len(self.fifo) < FIFO_DEPTH:
            record = (inputs["track_value"] & 0xFFF, bit, inputs["track_soft"] & 0x3F, parity)
            fifo.append(((self.now + delay + 3) % 4096, record))

        # commit output side
        self.clean_i = saturate(self.residual_i)
        self.clean_q = saturate(self.residual_q)
        self.residual_i, self.residual_q = residual_i, residual_q
        self.clean_written = self.residual_written
        self.residual_written = self.captured_delay_valid
        self.scaled = scaled
        self.amplitude = inputs["track_amplitude"] & 0xFFFF if inputs["track_lock"] else 0
        self.captured_delay_valid = self.read_valid
        self.captured_delay_word = self.read_word
        self.read_valid = written
        self.read_word = read_word
        self.write_ptr = (self.write_ptr + 1) % DELAY_WORDS
        self.fill = min(self.fill + 1, DELAY_WORDS - 1)
        self.captured_valid = self.pending
        self.captured_word = self.pending_word
        self.pending = int(bool(table_read))
        self.pending_word = pending_word
        self.table_addr = phase_sum >> 8
        self.table_read = int(bool(self.ramp_valid and active))
        self.carrier = carrier
        self.product_low = product_low
        self.product_high = product_high
        self.phase_held = (inputs["track_phase"] + inputs["cfg_phase"]) & 0xFFFF
        self.freq_in = inputs["track_freq"] & 0xFFFF
        self.modulation = modulation
        self.slope_rise, self.slope_fall = slope
        self.ramp_valid = ramp_valid
        self.snap = int(bool(epoch and self.seen == 2))
        self.snap_quad = start_quad
        self.snap_rise = int(same_axis and bit == self.bit_last)
        self.snap_fall = int(same_axis and bit != self.bit_last)
        if epoch:
            self.bit_before, self.bit_last = self.bit_last, bit
            self.quad_before, self.quad_last = self.quad_last, quad_next
            self.parity_last = parity
            self.turn = turn_next
            self.seen = min(self.seen + 1, 2)
        self.now = (self.now + 1) % 4096
        self.fifo = fifo
        self.nbr_epoch = nbr_epoch
        self.nbr_record = nbr_record
