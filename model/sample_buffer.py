"""Sample buffer model, stepped once per clock cycle."""

RECORD_WORDS = 4096
BANK_WORDS = 512
WINDOW_PORTS = ("win_done", "win_error", "win_rdata")

INPUT_DEFAULTS = {
    "sample_valid": 0,
    "sample_data": 0,
    "run": 0,
    "record": 0,
    "replay_start": 0,
    "replay_signature": 0,
    "replay_addr": 0,
    "replay_len": 0,
    "fifo_almost_full": 0,
    "misr_stop": 0,
    "win_req": 0,
    "win_write": 0,
    "win_addr": 0,
    "win_wdata": 0,
}


class SampleBuffer:
    """Pin registers, record banks, replay sequencer and the datapath enable.

    step() gives the datapath step that this cycle's inputs decide, and
    tick() advances one clock. dp_en and dp_clear are registers, so a step
    decided in one cycle runs in the next. The record contents are None until
    written, because the banks are not defined after a reset.
    """

    def __init__(self):
        self.memory = [None] * RECORD_WORDS
        self.clear()

    def clear(self):
        """Return every register to its reset value (CLK reset)."""
        self.pin_valid = 0
        self.pin_data = 0
        self.run_held = 0
        self.busy = 0
        self.done = 0
        self.clearing = 0
        self.starting = 0
        self.ending = 0
        self.priming = 0
        self.streaming = 0
        self.signature = 0
        self.read_addr = 0
        self.remaining = 0
        self.read_ready = 0
        self.read_bank = 0
        self.sample_ready = 0
        self.sample_bank = 0
        self.captured = [0] * 8
        self.request = 0
        self.request_write = 0
        self.request_addr = 0
        self.request_wdata = 0
        self.reply_valid = 0
        self.reply_error = 0
        self.reply_read = 0
        self.reply_bank = 0
        self.return_valid = 0
        self.return_error = 0
        self.return_read = 0
        self.return_bank = 0
        self.win_done = 0
        self.win_error = 0
        self.win_rdata = 0
        self.write_ptr = 0
        self.step_sample = 0
        self.dp_en = 0
        self.dp_clear = 0
        self.raw_i = 0
        self.raw_q = 0
        self.bank_rdata = [0] * 8

    def outputs(self):
        """Registered outputs of this cycle."""
        return {
            "dp_en": self.dp_en,
            "dp_clear": self.dp_clear,
            "raw_i": self.raw_i,
            "raw_q": self.raw_q,
            "replay_busy": self.busy,
            "replay_done": self.done,
            "write_ptr": self.write_ptr,
            "win_done": self.win_done,
            "win_error": self.win_error,
            "win_rdata": self.win_rdata,
        }

    def _stream_step(self, inputs):
        return (self.streaming and not inputs["misr_stop"]
                and (self.signature or not inputs["fifo_almost_full"]))

    def step(self, inputs):
        """Datapath step decided in this cycle, which also depends on
        fifo_almost_full and misr_stop. It runs in the next cycle."""
        inputs = {**INPUT_DEFAULTS, **inputs}
        live = self.run_held and not self.busy and self.pin_valid
        return int(bool(self.clearing or live or self._stream_step(inputs)))

    def tick(self, inputs):
        """Advance one clock cycle."""
        inputs = {**INPUT_DEFAULTS, **inputs}
        step = self.step(inputs)
        stream_step = self._stream_step(inputs)
        advance = self.priming != 0 or stream_step
        read_enable = advance and self.remaining != 0
        start_accept = inputs["replay_start"] and not self.busy
        run_rise = inputs["run"] and not self.run_held

        # bank access
        access_error = int(bool(inputs["record"] or self.busy))
        access = self.request and not access_error
        record_write = inputs["record"] and not self.busy and self.pin_valid
        reads = {}
        if record_write:
            self.memory[self.write_ptr] = self.pin_data
        elif access:
            if self.request_write:
                self.memory[self.request_addr] = self.request_wdata
            else:
                reads[self.request_addr // BANK_WORDS] = self.memory[self.request_addr]
        elif read_enable:
            reads[self.read_addr // BANK_WORDS] = self.memory[self.read_addr]

        # capture registers
        captured = list(self.captured)
        if advance or self.reply_read:
            captured = list(self.bank_rdata)

        # sample of the decided step, and the datapath input register
        step_sample = self.step_sample
        if step:
            if self.busy:
                step_sample = self.captured[self.sample_bank] if self.sample_ready else 0
            else:
                step_sample = self.pin_data
        raw_i, raw_q = self.raw_i, self.raw_q
        if self.dp_en:
            if self.dp_clear:
                raw_i, raw_q = 0, 0
            else:
                raw_i, raw_q = _split(self.step_sample)

        # window response
        win_done = self.return_valid
        win_error, win_rdata = self.win_error, self.win_rdata
        if self.return_valid:
            win_error = self.return_error
            win_rdata = self.captured[self.return_bank] if self.return_read else 0

        # replay sequence
        state = dict(
            busy=self.busy, done=0, clearing=self.clearing, starting=self.starting,
            ending=self.ending, priming=self.priming, streaming=self.streaming,
            signature=self.signature)
        if start_accept:
            state.update(busy=1, clearing=1, starting=1, ending=0, priming=0,
                         streaming=0, signature=inputs["replay_signature"])
        elif self.clearing:
            state.update(clearing=0, starting=0, ending=0)
            if self.starting:
                state["priming"] = 2
            if self.ending:
                state.update(busy=0, done=1)
        elif self.priming != 0:
            state["priming"] = self.priming - 1
            state["streaming"] = int(self.priming == 1)
        elif self.streaming and inputs["misr_stop"]:
            state.update(streaming=0, clearing=1, ending=1)
        elif run_rise and not self.busy:
            state["clearing"] = 1

        # read address and bank tracking
        read_addr, remaining = self.read_addr, self.remaining
        read_ready, read_bank = self.read_ready, self.read_bank
        sample_ready, sample_bank = self.sample_ready, self.sample_bank
        if start_accept:
            read_addr = inputs["replay_addr"]
            remaining = inputs["replay_len"]
            read_ready, sample_ready = 0, 0
        else:
            if read_enable:
                read_addr = (self.read_addr + 1) % RECORD_WORDS
                remaining = self.remaining - 1
            if advance:
                read_ready = int(read_enable)
                read_bank = self.read_addr // BANK_WORDS
                sample_ready = self.read_ready
                sample_bank = self.read_bank

        # window response pipeline
        self.return_valid = self.reply_valid
        self.return_error = self.reply_error
        self.return_read = self.reply_read
        self.return_bank = self.reply_bank
        self.reply_valid = self.request
        self.reply_error = int(bool(self.request and access_error))
        self.reply_read = int(bool(access and not self.request_write))
        self.reply_bank = self.request_addr // BANK_WORDS

        # hold window requests
        self.request = inputs["win_req"]
        if inputs["win_req"]:
            self.request_write = inputs["win_write"]
            self.request_addr = inputs["win_addr"]
            self.request_wdata = inputs["win_wdata"]

        # commit
        for bank, word in reads.items():
            self.bank_rdata[bank] = word
        self.captured = captured
        self.step_sample = step_sample
        self.dp_en, self.dp_clear = step, self.clearing
        self.raw_i, self.raw_q = raw_i, raw_q
        self.win_done, self.win_error, self.win_rdata = win_done, win_error, win_rdata
        if record_write:
            self.write_ptr = (self.write_ptr + 1) % RECORD_WORDS
        self.run_held = inputs["run"]
        for name, value in state.items():
            setattr(self, name, value)
        self.read_addr, self.remaining = read_addr, remaining
        self.read_ready, self.read_bank = read_ready, read_bank
        self.sample_ready, self.sample_bank = sample_ready, sample_bank
        self.pin_valid = inputs["sample_valid"]
        self.pin_data = inputs["sample_data"]
        return step


def _split(word):
    return (word >> 16) & 0xFFFF, word & 0xFFFF
