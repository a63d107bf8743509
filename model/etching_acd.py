"""Etching-ACD top model, stepped once per clk cycle and wired as rtl/etching_acd.sv."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import canceller  # noqa: E402
import formatter  # noqa: E402
import joint_detector  # noqa: E402
import sample_buffer  # noqa: E402
import tracker  # noqa: E402

# register offsets
CTRL = 0x004
REPLAY_CMD = 0x008
REPLAY_ADDR = 0x00C
REPLAY_LEN = 0x010
REPLAY_WORDS = 0x014
DESIRED_TRACKER = 0x040
NEIGHBOR_TRACKER = 0x060
DETECTOR = 0x080
CANCELLER = 0x0A0

DETECTOR_FIELDS = {
    0x00: (("cfg_desired_tap0", 0, 12), ("cfg_desired_tap1", 16, 12)),
    0x04: (("cfg_desired_tap2", 0, 12), ("cfg_desired_cross", 16, 12)),
    0x08: (("cfg_neighbor_tap0", 0, 12), ("cfg_neighbor_tap1", 16, 12)),
    0x0C: (("cfg_neighbor_tap2", 0, 12), ("cfg_neighbor_cross", 16, 12)),
    0x10: (("cfg_metric_shift", 0, 3), ("cfg_soft_shift", 4, 3)),
}

CANCELLER_FIELDS = {
    0x00: (("cfg_delay", 0, 10),),
    0x04: (("cfg_deviation", 0, 16),),
    0x08: (("cfg_phase", 0, 16),),
}

CANCELLER_RESET = {"cfg_delay": 0x01B, "cfg_deviation": 0x1000, "cfg_phase": 0}


def pack(fields, config):
    """Register words {offset: value} of a field table."""
    words = {}
    for offset, entries in fields.items():
        word = 0
        for name, low, width in entries:
            word |= (config[name] & ((1 << width) - 1)) << low
        words[offset] = word
    return words


def unpack(fields, offset, value, config):
    for name, low, width in fields.get(offset, ()):
        config[name] = (value >> low) & ((1 << width) - 1)


class EtchingAcd:
    """The block at its ports, one clk cycle per clock() call.

    Register writes take effect at once, as they do in the CLK domain when the
    bridge delivers them; the AHB timing itself is not modelled. The memories
    are loaded directly, as the memory window would load them.
    """

    def __init__(self, num_states=4):
        self.num_states = num_states
        self.buffer = sample_buffer.SampleBuffer()
        self.neighbor = tracker.Tracker(own_slicer=True)
        self.desired = tracker.Tracker()
        self.canceller = canceller.Canceller()
        self.detector = joint_detector.JointDetector(num_states)
        self.producer = formatter.Producer()
        self.fifo = formatter.OutputFifo()
        self.detector_config = dict(joint_detector.CONFIG_RESET)
        self.canceller_config = dict(CANCELLER_RESET)
        self.ctrl = 0
        self.replay_addr = 0
        self.replay_len = 0x1000
        self.replay_words = 0
        self.replay_signature = 0
        self.signature_step = 0
        self.misr_stop = 0
        self.start_pending = 0
        self.produced = []
        self.cycle = 0
        self.datapath_cycles = 0
        self.neighbor_locked_cycles = 0
        self.steps = []

    # software side

    def write(self, offset, value):
        """A register write as the register block performs it."""
        value &= 0xFFFF_FFFF
        if offset == CTRL:
            self.ctrl = value & 0xF
        elif offset == REPLAY_CMD:
            if value & 1 and not self.buffer.busy:
                self.start_pending = 1
                self.replay_signature = (value >> 1) & 1
        elif offset == REPLAY_ADDR:
            self.replay_addr = value & 0xFFF
        elif offset == REPLAY_LEN:
            self.replay_len = value & 0x1FFF
        elif offset == REPLAY_WORDS:
            self.replay_words = value & 0xFFFF
        elif DESIRED_TRACKER <= offset < DESIRED_TRACKER + 0x1C:
            unpack(tracker.REGISTER_FIELDS, offset - DESIRED_TRACKER, value, self.desired.config)
        elif NEIGHBOR_TRACKER <= offset < NEIGHBOR_TRACKER + 0x1C:
            unpack(tracker.REGISTER_FIELDS, offset - NEIGHBOR_TRACKER, value, self.neighbor.config)
        elif DETECTOR <= offset < DETECTOR + 0x14:
            unpack(DETECTOR_FIELDS, offset - DETECTOR, value, self.detector_config)
        elif CANCELLER <= offset < CANCELLER + 0x20:
            unpack(CANCELLER_FIELDS, offset - CANCELLER, value, self.canceller_config)
        else:
            raise ValueError("no modelled register at 0x%03X" % offset)

    def load_record(self, address, samples):
        for index, word in enumerate(samples):
            self.buffer.memory[(address + index) % sample_buffer.RECORD_WORDS] = word & 0xFFFF_FFFF

    def load_table(self, words):
        self.canceller.load_table(words)

    @property
    def misr(self):
        return self.producer.signature

    @property
    def extra_count(self):
        return self.fifo.extra_count

    @property
    def neighbor_drop(self):
        """NEIGHBOR_DROP: neighbor bits that the detector dropped."""
        return self.fifo.nbr_drop_count

    # one clock cycle

    def clock(self, sample_valid=0, sample_data=0, dec_ready=1):
        """Advance one clk cycle and return the word produced in it, or None."""
        buffer_out = self.buffer.outputs()
        busy = buffer_out["replay_busy"]
        dp_en = buffer_out["dp_en"]
        word = None
        neighbor_drop = 0
        self.misr_stop = int(self.producer.done)
        if dp_en:
            neighbor_drop = self.detector.outputs()["nbr_dropped"]
            word = self._datapath_cycle(buffer_out, busy)

        # The formatter pushes one cycle behind the replay control, so it
        # takes the signature mode of the cycle before.
        self.fifo.tick(word, self.signature_step, dec_ready, neighbor_drop=neighbor_drop)
        self.signature_step = int(bool(self.replay_signature and busy))
        buffer_in = {
            "sample_valid": sample_valid,
            "sample_data": sample_data,
            "run": self.ctrl & 1,
            "record": (self.ctrl >> 1) & 1,
            "replay_start": self.start_pending,
            "replay_signature": self.replay_signature,
            "replay_addr": self.replay_addr,
            "replay_len": self.replay_len,
            "fifo_almost_full": self.fifo.fifo_almost_full,
            "misr_stop": self.misr_stop,
        }
        self.buffer.tick(buffer_in)
        self.start_pending = 0
        self.cycle += 1
        if word is not None:
            self.produced.append(word)
        return word

    def _datapath_cycle(self, buffer_out, busy):
        self.datapath_cycles += 1
        producer_in = {"word_valid": 0, "word_dbit": 0, "word_dsoft": 0, "word_nbit": 0,
                       "word_nsoft": 0, "desired_lock": 0, "neighbor_lock": 0,
                       "replay_busy": busy, "replay_words": self.replay_words}
        if buffer_out["dp_clear"]:
            producer_in["dp_clear"] = 1
            self.misr_stop = self.producer.stop(producer_in)
            self.producer.tick(producer_in)
            self.neighbor.clear()
            self.desired.clear()
            self.canceller.clear()
            self.detector.clear()
            return None

        neighbor_out = self.neighbor.outputs()
        desired_out = self.desired.outputs()
        canceller_out = self.canceller.outputs()
        detector_out = self.detector.outputs()
        if desired_out["epoch"]:
            self.steps.append(self.datapath_cycles)
        self.neighbor_locked_cycles += neighbor_out["lock"]

        self.neighbor.tick({"sample_i": buffer_out["raw_i"], "sample_q": buffer_out["raw_q"]})
        canceller_in = {
            "raw_i": buffer_out["raw_i"],
            "raw_q": buffer_out["raw_q"],
            "track_epoch": neighbor_out["epoch"],
            "track_value": neighbor_out["mf_value"],
            "track_bit": neighbor_out["slice_bit"],
            "track_soft": neighbor_out["slice_soft"],
            "track_parity": neighbor_out["epoch_parity"],
            "track_phase": neighbor_out["carrier_phase"],
            "track_freq": neighbor_out["carrier_freq"],
            "track_amplitude": neighbor_out["amplitude"],
            "track_lock": neighbor_out["lock"],
            "cancel_en": (self.ctrl >> 2) & 1,
            "table_valid": (self.ctrl >> 3) & 1,
        }
        canceller_in.update(self.canceller_config)
        self.canceller.tick(canceller_in)
        self.desired.tick({"sample_i": canceller_out["clean_i"],
                           "sample_q": canceller_out["clean_q"],
                           "sample_written": canceller_out["clean_written"],
                           "decision_valid": detector_out["tentative_valid"],
                           "decision_bit": detector_out["tentative_bit"]})
        detector_in = {
            "epoch": desired_out["epoch"],
            "mf_value": desired_out["mf_value"],
            "nbr_epoch": canceller_out["nbr_epoch"],
            "nbr_value": canceller_out["nbr_value"],
            "nbr_bit": canceller_out["nbr_bit"],
            "nbr_soft": canceller_out["nbr_soft"],
            "nbr_lock": neighbor_out["lock"],
        }
        detector_in.update(self.detector_config)
        self.detector.tick(detector_in)

        producer_in.update({name: detector_out[name] for name in
                            ("word_valid", "word_dbit", "word_dsoft", "word_nbit", "word_nsoft")})
        producer_in["desired_lock"] = desired_out["lock"]
        producer_in["neighbor_lock"] = neighbor_out["lock"]
        producer_in["dp_clear"] = 0
        self.misr_stop = self.producer.stop(producer_in)
        return self.producer.tick(producer_in)

    # operations

    def run_live(self, samples, gap_every=0):
        """Raise CTRL.RUN, let the clear pass, then present the samples."""
        self.write(CTRL, self.ctrl | 1)
        for _ in range(8):
            self.clock()
        for index, word in enumerate(samples):
            if gap_every and index % gap_every == gap_every - 1:
                self.clock()
            self.clock(1, word)
        for _ in range(4):
            self.clock()

    def run_replay(self, signature, limit=1_000_000):
        """Start a replay and run until it ends."""
        self.write(REPLAY_CMD, 3 if signature else 1)
        for _ in range(limit):
            self.clock()
            if self.buffer.done:
                break
        else:
            raise RuntimeError("replay did not end")
        for _ in range(4):
            self.clock()
