#!/usr/bin/env python3
"""Write stimulus and expected outputs for formatter_tb from the formatter model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import formatter  # noqa: E402


def stimulus_word(s):
    return (s["dp_en"] | s["dp_clear"] << 1 | s["word_valid"] << 2 | s["word_dbit"] << 3
            | s["word_dsoft"] << 4 | s["word_nbit"] << 10 | s["word_nsoft"] << 11
            | s["desired_lock"] << 17 | s["neighbor_lock"] << 18 | s["replay_busy"] << 19
            | s["signature_mode"] << 20 | s["dec_ready"] << 21 | s["drop_clear"] << 22
            | s["extra_clear"] << 23 | s["replay_words"] << 24 | s["nbr_dropped"] << 40
            | s["nbr_drop_clear"] << 41)


def expected_word(o, stop):
    """Outputs after the clock edge, and misr_stop and fifo_almost_full as they
    stood before it."""
    return (o["dec_valid"] | o["dec_data"] << 1 | o["fifo_full"] << 17 | o["overflow"] << 18
            | o["misr_done"] << 19 | o["misr_signature"] << 20 | o["drop_count"] << 52
            | o["extra_count"] << 68 | o["nbr_drop_count"] << 84
            | o["fifo_almost_full"] << 100 | stop << 101)


class Scenario:
    """Drives the model one clock at a time and records both files."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.side = random.Random(seed + 100)
        self.model = formatter.OutputFormatter()
        self.stimulus = []
        self.expected = []
        self.words = 0
        self.drops = 0
        self.neighbor_drops = 0
        self.collisions = 0
        self.fill = 0

    def idle(self):
        return {"dp_en": 0, "dp_clear": 0, "word_valid": 0, "word_dbit": 0, "word_dsoft": 0,
                "word_nbit": 0, "word_nsoft": 0, "desired_lock": 0, "neighbor_lock": 0,
                "replay_busy": 0, "signature_mode": 0, "dec_ready": 1, "drop_clear": 0,
                "extra_clear": 0, "replay_words": 0, "nbr_dropped": 0, "nbr_drop_clear": 0}

    def random_word(self, s, extra_share=0.2):
        s["word_valid"] = 1
        s["word_dbit"] = self.rng.getrandbits(1)
        s["word_dsoft"] = 0 if self.rng.random() < extra_share else self.rng.randint(1, 63)
        s["word_nbit"] = self.rng.getrandbits(1)
        s["word_nsoft"] = self.rng.randint(0, 63)
        s["desired_lock"] = self.rng.getrandbits(1)
        s["neighbor_lock"] = self.rng.getrandbits(1)

    def neighbor_drops_at(self, s, share):
        """Random nbr_dropped, also outside datapath cycles, and rare clears of its count."""
        s["nbr_dropped"] = int(self.side.random() < share)
        s["nbr_drop_clear"] = int(self.side.random() < 0.004)

    def step(self, s):
        self.stimulus.append(stimulus_word(s))
        counted = s["dp_en"] and s["nbr_dropped"]
        self.neighbor_drops += int(bool(counted))
        self.collisions += int(bool(counted and s["nbr_drop_clear"]))
        stop = self.model.misr_stop(s)
        word = self.model.tick(s)
        if word is not None:
            self.words += 1
        self.drops += self.model.fifo.overflow
        self.fill = max(self.fill, len(self.model.fifo.store) + self.model.fifo.dec_valid)
        self.expected.append(expected_word(self.model.outputs(), stop))
        return stop

    def write(self, folder, name):
        with open(os.path.join(folder, name + ".stim"), "w") as handle:
            handle.write("%016x\n" % len(self.stimulus))
            handle.write("".join("%016x\n" % v for v in self.stimulus))
        with open(os.path.join(folder, name + ".exp"), "w") as handle:
            handle.write("%032x\n" % len(self.expected))
            handle.write("".join("%032x\n" % v for v in self.expected))


def live_backpressure(seed):
    """Live words with gaps, long dec_ready stalls, drops and counter clears."""
    sc = Scenario(seed)
    ready_hold = 0
    ready = 1
    for cycle in range(6000):
        s = sc.idle()
        s["dp_en"] = int(sc.rng.random() < 0.85)
        if s["dp_en"] and sc.rng.random() < 0.45:
            sc.random_word(s)
        if s["dp_en"] and sc.rng.random() < 0.003:
            s["dp_clear"] = 1
        if ready_hold == 0:
            ready = int(sc.rng.random() < 0.6)
            ready_hold = sc.rng.choice([1, 1, 2, 5, 40, 90])
        ready_hold -= 1
        s["dec_ready"] = ready
        s["drop_clear"] = int(sc.rng.random() < 0.004)
        s["extra_clear"] = int(sc.rng.random() < 0.004)
        sc.neighbor_drops_at(s, 0.3)
        if cycle % 1500 == 700:
            s.update(dp_en=1, nbr_dropped=1, nbr_drop_clear=1)
        sc.step(s)
    return sc


def count_saturation(seed):
    """Every counter event in every cycle until all three counts stop at 0xFFFF, then clears
    that meet an event."""
    sc = Scenario(seed)
    for cycle in range(65700):
        s = sc.idle()
        s["dp_en"] = 1
        sc.random_word(s, extra_share=1.0)
        s["dec_ready"] = 0
        s["nbr_dropped"] = 1
        if cycle >= 65660 and cycle % 10 == 0:
            s.update(drop_clear=1, extra_clear=1, nbr_drop_clear=1)
        if cycle == 65659:
            outputs = sc.model.outputs()
            assert outputs["drop_count"] == outputs["extra_count"] == outputs["nbr_drop_count"] == 0xFFFF
        sc.step(s)
    return sc


def block_words(desired_period, neighbor_period, steps, rng):
    """Emission cycle and extra flag of every word, from the detector's word order: blocks of 8
    steps leave in consecutive cycles after the block's last epoch, each step with its extra
    words (one per neighbor epoch but the newest, at most 2) ahead of its main word."""
    phase_d = rng.uniform(0, desired_period)
    phase_n = rng.uniform(0, neighbor_period)
    epochs = [int(phase_d + i * desired_period) for i in range(steps)]
    neighbor = [int(phase_n + j * neighbor_period) for j in range(int(steps * desired_period / neighbor_period) + 2)]
    counts = []
    j = 0
    for t in epochs:
        k = 0
        while j < len(neighbor) and neighbor[j] <= t:
            k += 1
            j += 1
        counts.append(min(k, 3))
    words = []
    next_free = 0
    for block in range(steps // 8):
        cycle = max(epochs[block * 8 + 7] + 12, next_free)
        for k in counts[block * 8:block * 8 + 8]:
            for _ in range(max(0, k - 1)):
                words.append((cycle, True))
                cycle += 1
            words.append((cycle, False))
            cycle += 1
        next_free = cycle
    return words


def block_stall(seed, desired_period, neighbor_period, low, period):
    """Words in detector blocks and dec_ready low for `low` cycles of every `period`."""
    sc = Scenario(seed)
    words = block_words(desired_period, neighbor_period, int(5000 / desired_period), sc.rng)
    by_cycle = dict(words)
    for cycle in range(words[-1][0] + 80):
        s = sc.idle()
        s["dp_en"] = 1
        if cycle in by_cycle:
            sc.random_word(s, extra_share=1.0 if by_cycle[cycle] else 0.0)
        s["dec_ready"] = int(cycle % period >= low)
        sc.step(s)
    return sc


def replay(seed, signature, words):
    """A replay as the replay control runs it: each step is decided one cycle ahead from
    misr_stop and, unless it is a signature replay, fifo_almost_full. Long dec_ready stalls
    fill the FIFO, and the replay must never drop a word."""
    sc = Scenario(seed)
    # leave a few live words in the FIFO first
    for _ in range(6):
        s = sc.idle()
        s["dp_en"] = 1
        sc.random_word(s)
        s["dec_ready"] = 0
        sc.step(s)
    s = sc.idle()
    s.update(dp_en=1, dp_clear=1, replay_busy=1, replay_words=words, dec_ready=0,
             signature_mode=int(signature))
    sc.random_word(s)
    sc.step(s)
    ready_hold = 0
    ready = 1
    countdown = 0
    step = 0
    for cycle in range(5000):
        s = sc.idle()
        s["replay_words"] = words
        s["replay_busy"] = 1
        s["signature_mode"] = int(signature)
        s["dp_en"] = step
        if s["dp_en"]:
            if countdown == 0:
                sc.random_word(s)
                countdown = sc.rng.choice([0, 3, 4, 5])
            else:
                countdown -= 1
        if ready_hold == 0:
            ready = int(sc.rng.random() < 0.5)
            ready_hold = sc.rng.choice([1, 3, 20, 70])
        ready_hold -= 1
        s["dec_ready"] = ready
        sc.neighbor_drops_at(s, 0.1)
        stop = sc.step(s)
        assert not sc.model.fifo.overflow, "replay %d dropped a word" % seed
        almost_full = sc.model.fifo.fifo_almost_full
        step = int(not stop and (signature or not almost_full) and sc.rng.random() < 0.9)
        if stop:
            break
    # end the replay with a clear a cycle after the stop, then let the FIFO drain
    s = sc.idle()
    s.update(replay_busy=1, replay_words=words, signature_mode=int(signature))
    sc.step(s)
    s = sc.idle()
    s.update(dp_en=1, dp_clear=1, replay_busy=1, replay_words=words, signature_mode=int(signature))
    sc.random_word(s)
    sc.step(s)
    for _ in range(60):
        s = sc.idle()
        s["dec_ready"] = int(sc.rng.random() < 0.7)
        sc.step(s)
    return sc


SCENARIOS = {
    "live_backpressure": lambda: live_backpressure(1),
    "top_rate_stall": lambda: block_stall(2, 117.5 / 29.3, 4.02, 120, 200),
    "block_stall": lambda: block_stall(6, 6.59, 4.02, 64, 131),
    "replay": lambda: replay(3, False, 700),
    "signature": lambda: replay(4, True, 900),
    "replay_no_words": lambda: replay(5, True, 0),
    "count_saturation": lambda: count_saturation(7),
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, build in SCENARIOS.items():
        sc = build()
        sc.write(folder, name)
        print("vectors %s: %d cycles, %d words, %d dropped, FIFO fill up to %d, "
              "%d neighbor drops (%d with a clear)"
              % (name, len(sc.stimulus), sc.words, sc.drops, sc.fill, sc.neighbor_drops,
                 sc.collisions))


if __name__ == "__main__":
    main()
