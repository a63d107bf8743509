#!/usr/bin/env python3
"""Sample buffer and neighbor canceller unit tests: RTL against the models."""

import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import canceller as canceller_model  # noqa: E402
import phase_table  # noqa: E402
import sample_buffer as buffer_model  # noqa: E402

SAMPLE_FIELDS = [
    ("rst_n", 1), ("sample_valid", 1), ("sample_data", 32), ("run", 1), ("record", 1),
    ("replay_start", 1), ("replay_signature", 1), ("replay_addr", 12), ("replay_len", 13),
    ("fifo_almost_full", 1), ("misr_stop", 1), ("win_req", 1), ("win_write", 1), ("win_addr", 12),
    ("win_wdata", 32), ("pad", 1),
]
SAMPLE_OUTPUTS = ["dp_en", "dp_clear", "raw_i", "raw_q", "replay_busy", "replay_done",
                  "write_ptr", "win_done", "win_error", "win_rdata"]

CANCEL_FIELDS = [
    ("rst_n", 1), ("dp_en", 1), ("dp_clear", 1), ("raw_i", 16), ("raw_q", 16),
    ("track_epoch", 1), ("track_value", 12), ("track_bit", 1), ("track_soft", 6),
    ("track_parity", 1), ("track_phase", 16), ("track_freq", 16), ("track_amplitude", 16),
    ("track_lock", 1), ("cancel_en", 1), ("table_valid", 1), ("cfg_delay", 10), ("cfg_deviation", 16),
    ("cfg_phase", 16), ("win_req", 1), ("win_write", 1), ("win_addr", 8), ("win_wdata", 32),
]
CANCEL_OUTPUTS = ["clean_i", "clean_q", "nbr_epoch", "nbr_value", "nbr_bit", "nbr_soft",
                  "nbr_parity", "win_done", "win_error", "win_rdata", "clean_written"]

SRAM_MODELS = {
    "sample_buffer": ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
    "canceller": ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                  "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                  "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
}
RTL_FILES = {
    "sample_buffer": ["sample_buffer.sv", "replay_control.sv", "sram_sp_512x32.sv", "clock_gate.sv"],
    "canceller": ["neighbor_canceller.sv", "delay_line.sv", "neighbor_phase.sv", "phase_table.sv",
                  "neighbor_fifo.sv", "sram_sp_256x32.sv", "sram_tp_512x32.sv", "clock_gate.sv"],
}
BENCH_TOPS = {"sample_buffer": "sample_buffer_tb", "canceller": "canceller_tb"}


# stimulus rows

class Stimulus:
    """Per-cycle input rows built from a held state and timed changes."""

    def __init__(self, **state):
        self.state = dict(state)
        self.rows = []

    def hold(self, cycles=1, **changes):
        self.state.update(changes)
        for _ in range(cycles):
            self.rows.append(dict(self.state))

    def pulse(self, **changes):
        saved = {name: self.state.get(name, 0) for name in changes}
        self.hold(1, **changes)
        self.state.update(saved)


def pack(row, fields):
    word = 0
    for name, width in fields:
        word = (word << width) | (row.get(name, 0) & ((1 << width) - 1))
    return word


# simulation

def build(unit, build_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    sram_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [str(ROOT / "rtl" / name) for name in RTL_FILES[unit]]
    sources += [str(sram_dir / name) for name in SRAM_MODELS[unit]]
    sources += [str(HERE / "sg13g2_slgcp_1.sv"), str(HERE / f"{BENCH_TOPS[unit]}.sv")]
    obj = build_dir / f"obj_{unit}"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "+define+FUNCTIONAL", "--top-module", BENCH_TOPS[unit],
               "-Mdir", str(obj), "-o", unit] + sources
    print(f"building {unit}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise RuntimeError(f"verilator failed for {unit}")
    return obj / unit


def simulate(binary, rows, fields, outputs, build_dir, name):
    stim = build_dir / f"{name}.hex"
    digits = (sum(width for _, width in fields) + 3) // 4
    with open(stim, "w") as handle:
        for row in rows:
            handle.write(f"{pack(row, fields):0{digits}x}\n")
    result = subprocess.run([str(binary), f"+stim={stim}", f"+cycles={len(rows)}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError(f"simulation of {name} failed: {result.stderr[-2000:]}")
    trace = []
    for line in result.stdout.splitlines():
        parts = line.split()
        if len(parts) != len(outputs) + 1 or not parts[0].isdigit():
            continue
        trace.append({port: int(value, 16) for port, value in zip(outputs, parts[1:])})
    if len(trace) != len(rows):
        raise RuntimeError(f"{name}: {len(trace)} cycles traced for {len(rows)} rows")
    return trace


def compare(name, rtl_trace, model_trace, outputs):
    misses = []
    for cycle, (rtl, model) in enumerate(zip(rtl_trace, model_trace)):
        for port in outputs:
            if model[port] is None or rtl[port] != model[port]:
                misses.append((cycle, port, rtl[port], model[port]))
    if misses:
        for cycle, port, got, expected in misses[:8]:
            shown = "undefined" if expected is None else f"{expected:#x}"
            print(f"  cycle {cycle}: {port} RTL {got:#x} model {shown}")
        print(f"  {len(misses)} mismatches")
    return not misses


# models stepped like the benches

def run_buffer_model(rows):
    model = buffer_model.SampleBuffer()
    trace = []
    for row in rows:
        inputs = {name: value for name, value in row.items() if name != "rst_n"}
        if not row.get("rst_n", 1):
            model.clear()
        trace.append(model.outputs())
        if row.get("rst_n", 1):
            model.tick(inputs)
    return trace


def run_canceller_model(rows):
    model = canceller_model.Canceller()
    trace = []
    for row in rows:
        if not row.get("rst_n", 1):
            model.reset()
        trace.append(model.outputs())
        if not row.get("rst_n", 1):
            continue
        if row.get("dp_en"):
            if row.get("dp_clear"):
                model.clear()
            else:
                model.tick(row)
        model.window_tick(row)
    return trace, model


# sample buffer tests

def buffer_base(seed):
    stimulus = Stimulus(rst_n=0)
    stimulus.hold(3)
    stimulus.hold(2, rst_n=1)
    rng = random.Random(seed)
    return stimulus, rng


def fill_record(stimulus, rng):
    for address in range(4096):
        stimulus.pulse(win_req=1, win_write=1, win_addr=address, win_wdata=rng.getrandbits(32))
    stimulus.hold(6)


def live_samples(stimulus, rng, cycles, valid_rate=0.8):
    for _ in range(cycles):
        stimulus.hold(1, sample_valid=int(rng.random() < valid_rate),
                      sample_data=rng.getrandbits(32))


def test_buffer_live(seed):
    stimulus, rng = buffer_base(seed)
    fill_record(stimulus, rng)
    stimulus.hold(1, run=1)
    live_samples(stimulus, rng, 300)
    stimulus.hold(1, record=1)
    for _ in range(5000):
        request = int(rng.random() < 0.05)
        stimulus.hold(1, sample_valid=int(rng.random() < 0.8), sample_data=rng.getrandbits(32),
                      win_req=request, win_write=rng.getrandbits(1),
                      win_addr=rng.getrandbits(12), win_wdata=rng.getrandbits(32))
    stimulus.hold(1, record=0, win_req=0)
    for _ in range(600):
        request = int(rng.random() < 0.5)
        stimulus.hold(1, sample_valid=int(rng.random() < 0.8), sample_data=rng.getrandbits(32),
                      win_req=request, win_write=0, win_addr=rng.getrandbits(12))
    stimulus.hold(4, win_req=0, run=0)
    stimulus.hold(1, run=1)
    live_samples(stimulus, rng, 50)
    return stimulus.rows


def replay(stimulus, rng, address, length, signature, full_rate, done_after, live=True):
    stimulus.pulse(replay_start=1, replay_addr=address, replay_len=length,
                   replay_signature=signature)
    for cycle in range(done_after + 40):
        stimulus.hold(1, fifo_almost_full=int(rng.random() < full_rate),
                      misr_stop=int(cycle >= done_after),
                      replay_start=int(rng.random() < 0.02),
                      sample_valid=int(live and rng.random() < 0.8),
                      sample_data=rng.getrandbits(32))
    stimulus.hold(1, misr_stop=0, fifo_almost_full=0, replay_start=0)


def test_buffer_replay(seed):
    stimulus, rng = buffer_base(seed)
    fill_record(stimulus, rng)
    stimulus.hold(1, run=1)
    live_samples(stimulus, rng, 40)
    replay(stimulus, rng, 100, 300, 0, 0.3, 700)
    live_samples(stimulus, rng, 40)
    replay(stimulus, rng, 4000, 200, 0, 0.6, 900)
    replay(stimulus, rng, 17, 1, 0, 0.1, 30)
    replay(stimulus, rng, 5, 0, 0, 0.1, 30)
    replay(stimulus, rng, 2000, 500, 0, 0.2, 200)
    stimulus.hold(1, run=0)
    replay(stimulus, rng, 0, 4096, 0, 0.05, 4400, live=False)
    stimulus.hold(1, run=1)
    live_samples(stimulus, rng, 40)
    return stimulus.rows


def test_buffer_signature(seed):
    stimulus, rng = buffer_base(seed)
    fill_record(stimulus, rng)
    replay(stimulus, rng, 3000, 1500, 1, 0.7, 1700)
    replay(stimulus, rng, 3500, 800, 0, 0.0, 600)
    replay(stimulus, rng, 10, 50, 1, 1.0, 90)
    return stimulus.rows


def test_buffer_window(seed):
    stimulus, rng = buffer_base(seed)
    fill_record(stimulus, rng)
    for _ in range(200):
        stimulus.pulse(win_req=1, win_write=0, win_addr=rng.getrandbits(12))
    stimulus.hold(6)
    for offset in range(-3, 6):
        stimulus.hold(4)
        start = 10
        for cycle in range(20):
            changes = {}
            if cycle == start:
                changes.update(replay_start=1, replay_addr=rng.getrandbits(12), replay_len=20)
            if cycle == start + offset:
                changes.update(win_req=1, win_write=rng.getrandbits(1),
                               win_addr=rng.getrandbits(12), win_wdata=rng.getrandbits(32))
            stimulus.pulse(**changes)
        for cycle in range(80):
            stimulus.hold(1, misr_stop=int(cycle > 40), win_req=int(rng.random() < 0.3),
                          win_addr=rng.getrandbits(12), win_write=0)
        stimulus.hold(8, misr_stop=0, win_req=0)
    for offset in range(-2, 3):
        stimulus.hold(2, record=0)
        for cycle in range(6):
            stimulus.hold(1, record=int(cycle >= 3), sample_valid=1,
                          sample_data=rng.getrandbits(32),
                          win_req=int(cycle == 3 + offset), win_write=1,
                          win_addr=rng.getrandbits(12), win_wdata=rng.getrandbits(32))
        stimulus.hold(6, record=0, win_req=0, sample_valid=0)
    return stimulus.rows


def test_buffer_reset(seed):
    stimulus, rng = buffer_base(seed)
    fill_record(stimulus, rng)
    stimulus.hold(1, run=1, record=1)
    live_samples(stimulus, rng, 100)
    stimulus.hold(2, rst_n=0)
    stimulus.hold(1, rst_n=1, record=0, run=0)
    stimulus.pulse(win_req=1, win_write=0, win_addr=5)
    stimulus.hold(6)
    replay(stimulus, rng, 50, 100, 0, 0.3, 60)
    stimulus.pulse(replay_start=1, replay_addr=9, replay_len=300)
    live_samples(stimulus, rng, 30)
    stimulus.hold(1, rst_n=0, replay_start=0)
    stimulus.hold(1, rst_n=1, run=1)
    stimulus.pulse(replay_start=1, replay_addr=90, replay_len=30)
    for cycle in range(120):
        stimulus.hold(1, misr_stop=int(cycle > 60), sample_valid=1)
    stimulus.hold(4, misr_stop=0)
    for _ in range(3):
        stimulus.pulse(win_req=1, win_write=0, win_addr=rng.getrandbits(12))
        stimulus.hold(2, rst_n=0)
        stimulus.hold(1, rst_n=1)
        stimulus.pulse(win_req=1, win_write=0, win_addr=rng.getrandbits(12))
        stimulus.hold(6)
    return stimulus.rows


def test_buffer_random(seed):
    stimulus, rng = buffer_base(seed)
    fill_record(stimulus, rng)
    done_at = None
    for cycle in range(30000):
        if done_at is None and rng.random() < 0.002:
            done_at = cycle + rng.randrange(10, 600)
        misr_stop = int(done_at is not None and cycle >= done_at)
        if misr_stop and rng.random() < 0.1:
            done_at = None
        changes = dict(
            sample_valid=int(rng.random() < 0.7), sample_data=rng.getrandbits(32),
            fifo_almost_full=int(rng.random() < 0.3), misr_stop=misr_stop,
            replay_start=int(rng.random() < 0.003), replay_signature=rng.getrandbits(1),
            replay_addr=rng.getrandbits(12), replay_len=rng.choice([0, 1, 2, 7, 64, 300, 4096]),
            win_req=int(rng.random() < 0.05), win_write=rng.getrandbits(1),
            win_addr=rng.getrandbits(12), win_wdata=rng.getrandbits(32))
        if rng.random() < 0.005:
            changes["run"] = 1 - stimulus.state.get("run", 0)
        if rng.random() < 0.003:
            changes["record"] = 1 - stimulus.state.get("record", 0)
        stimulus.hold(1, **changes)
    return stimulus.rows


BUFFER_TESTS = {
    "buffer_live": test_buffer_live,
    "buffer_replay": test_buffer_replay,
    "buffer_signature": test_buffer_signature,
    "buffer_window": test_buffer_window,
    "buffer_reset": test_buffer_reset,
    "buffer_random": test_buffer_random,
}


# canceller tests

# The synthetic neighbor below has a constant envelope equal to its amplitude.
TABLE = phase_table.table_words(gain=1.0)


def canceller_base(seed, delay, deviation=0x0800, phase=0):
    stimulus = Stimulus(rst_n=0, cfg_delay=delay, cfg_deviation=deviation, cfg_phase=phase,
                        track_lock=1)
    stimulus.hold(3)
    stimulus.hold(2, rst_n=1)
    for address, word in enumerate(TABLE):
        stimulus.pulse(win_req=1, win_write=1, win_addr=address, win_wdata=word)
    stimulus.hold(6)
    stimulus.pulse(dp_en=1, dp_clear=1)
    return stimulus, random.Random(seed)


class Tracker:
    """Random tracker outputs with epochs at a given spacing."""

    def __init__(self, rng, spacing, amplitude=9000):
        self.rng = rng
        self.spacing = spacing
        self.countdown = spacing[0]
        self.index = 0
        self.phase = rng.getrandbits(16)
        self.freq = rng.randrange(-300, 300)
        self.amplitude = amplitude

    def step(self):
        self.countdown -= 1
        self.phase = (self.phase + self.freq + self.rng.randrange(-4, 5)) & 0xFFFF
        row = dict(track_epoch=0, track_phase=self.phase, track_freq=self.freq & 0xFFFF,
                   track_amplitude=self.amplitude)
        if self.countdown <= 0:
            self.countdown = self.rng.randrange(*self.spacing)
            value = self.rng.randrange(-2048, 2048)
            row.update(track_epoch=1, track_value=value & 0xFFF, track_bit=int(value >= 0),
                       track_soft=self.rng.randrange(1, 64), track_parity=self.index & 1)
            self.index += 1
        return row


def datapath_cycles(stimulus, rng, tracker, cycles, enable_rate=0.75, clear_rate=0.0,
                    window_rate=0.0, toggle_rate=0.0, amplitude=12000):
    for _ in range(cycles):
        if rng.random() >= enable_rate:
            changes = dict(dp_en=0, dp_clear=0)
        else:
            changes = dict(dp_en=1, dp_clear=int(rng.random() < clear_rate),
                           raw_i=rng.randrange(-amplitude, amplitude) & 0xFFFF,
                           raw_q=rng.randrange(-amplitude, amplitude) & 0xFFFF)
            changes.update(tracker.step())
        if rng.random() < window_rate:
            changes.update(win_req=1, win_write=int(rng.random() < 0.3),
                           win_addr=rng.getrandbits(8), win_wdata=TABLE[0])
        else:
            changes["win_req"] = 0
        if rng.random() < toggle_rate:
            changes["cancel_en"] = 1 - stimulus.state.get("cancel_en", 0)
        stimulus.hold(1, **changes)
    stimulus.hold(1, dp_en=0, dp_clear=0, win_req=0)


def test_cancel_off(seed):
    stimulus, rng = canceller_base(seed, delay=37)
    tracker = Tracker(rng, (4, 9))
    datapath_cycles(stimulus, rng, tracker, 3000, clear_rate=0.002)
    stimulus.hold(2, cfg_delay=1023)
    datapath_cycles(stimulus, rng, tracker, 3000)
    stimulus.hold(2, cfg_delay=0)
    datapath_cycles(stimulus, rng, tracker, 500)
    stimulus.hold(2, cfg_delay=1, table_valid=1)
    datapath_cycles(stimulus, rng, tracker, 500, clear_rate=0.01)
    return stimulus.rows


def test_cancel_on(seed):
    stimulus, rng = canceller_base(seed, delay=45, deviation=0x0B00, phase=0x1234)
    stimulus.hold(1, cancel_en=1, table_valid=1)
    tracker = Tracker(rng, (4, 12))
    datapath_cycles(stimulus, rng, tracker, 6000, clear_rate=0.001)
    stimulus.hold(2, cfg_delay=700, cfg_deviation=0x0300)
    tracker = Tracker(rng, (20, 30), amplitude=30000)
    datapath_cycles(stimulus, rng, tracker, 6000, enable_rate=0.5)
    return stimulus.rows


def test_cancel_window(seed):
    stimulus, rng = canceller_base(seed, delay=20)
    stimulus.hold(1, table_valid=1)
    tracker = Tracker(rng, (4, 8))
    datapath_cycles(stimulus, rng, tracker, 8000, enable_rate=0.4, window_rate=0.15,
                    toggle_rate=0.01)
    stimulus.hold(1, cancel_en=0)
    for address, word in enumerate(TABLE):
        stimulus.pulse(win_req=1, win_write=1, win_addr=address, win_wdata=word)
    for _ in range(300):
        stimulus.pulse(win_req=1, win_write=0, win_addr=rng.getrandbits(8))
    stimulus.hold(6)
    stimulus.hold(1, cancel_en=1)
    datapath_cycles(stimulus, rng, tracker, 2000, enable_rate=0.6)
    # stop right after a table read, switch off, use the window, resume
    for gap in range(0, 5):
        datapath_cycles(stimulus, rng, tracker, 40, enable_rate=1.0)
        stimulus.hold(gap, dp_en=0)
        stimulus.hold(1, cancel_en=0)
        stimulus.pulse(win_req=1, win_write=int(gap % 2 == 0), win_addr=gap, win_wdata=TABLE[gap])
        stimulus.pulse(win_req=1, win_write=0, win_addr=rng.getrandbits(8))
        stimulus.hold(6)
        stimulus.hold(1, cancel_en=1)
        datapath_cycles(stimulus, rng, tracker, 20, enable_rate=1.0)
    return stimulus.rows


def test_cancel_fifo(seed):
    stimulus, rng = canceller_base(seed, delay=200)
    tracker = Tracker(rng, (4, 6))
    datapath_cycles(stimulus, rng, tracker, 3000)
    stimulus.hold(2, cfg_delay=3)
    datapath_cycles(stimulus, rng, tracker, 2000)
    stimulus.hold(2, cfg_delay=30)
    datapath_cycles(stimulus, rng, tracker, 2000, clear_rate=0.003)
    return stimulus.rows


def test_cancel_saturation(seed):
    stimulus, rng = canceller_base(seed, delay=12, deviation=0x1000)
    stimulus.hold(1, cancel_en=1, table_valid=1)
    tracker = Tracker(rng, (4, 5), amplitude=0xFFFF)
    datapath_cycles(stimulus, rng, tracker, 4000, amplitude=32768)
    return stimulus.rows


def test_cancel_reset(seed):
    stimulus, rng = canceller_base(seed, delay=25)
    stimulus.hold(1, cancel_en=1, table_valid=1)
    tracker = Tracker(rng, (4, 8))
    datapath_cycles(stimulus, rng, tracker, 1000)
    stimulus.hold(2, rst_n=0, dp_en=1)
    stimulus.hold(1, rst_n=1, dp_en=1, dp_clear=0, win_req=1, win_write=0, win_addr=3)
    stimulus.hold(1, win_req=0)
    datapath_cycles(stimulus, rng, tracker, 1000, window_rate=0.05)
    stimulus.pulse(win_req=1, win_write=0, win_addr=7)
    stimulus.hold(1, rst_n=0)
    stimulus.hold(1, rst_n=1, cancel_en=0)
    stimulus.pulse(win_req=1, win_write=0, win_addr=9)
    stimulus.hold(6)
    return stimulus.rows


def neighbor_signal(rng, spacing, bits, latency, amplitude, freq, extra=0):
    """Raw samples of a lone neighbor and the tracker outputs that see it.

    The phase ramps over each bit by the ternary symbol, the pseudo-symbol
    k has its center at sample 40 + k * spacing, and its epoch is reported
    latency samples later.
    """
    quads = []
    signs = [rng.choice([-1, 1]) for _ in range(bits)]
    for index, sign in enumerate(signs):
        quads.append((index + (2 if sign < 0 else 0)) % 4)
    first = 40
    length = first + spacing * bits + latency + 8
    modulation = [None] * length
    for index in range(2, bits):
        previous = quads[index - 1]
        before = quads[index - 2]
        start = before if previous == (before + 1) % 4 else previous
        ternary = signs[index - 1] * (signs[index] + signs[index - 2]) // 2
        begin = first + (index - 1) * spacing - spacing // 2
        for offset in range(spacing):
            modulation[begin + offset] = (start * 0.25 + 0.125) + ternary * 0.25 * offset / spacing
    carrier0 = rng.random()
    samples = []
    rows = []
    for sample in range(length):
        carrier = (carrier0 + freq * sample / 65536.0) % 1.0
        if modulation[sample] is None:
            value = 0j
        else:
            value = amplitude * complex(math.cos(2 * math.pi * (carrier + modulation[sample])),
                                        math.sin(2 * math.pi * (carrier + modulation[sample])))
        samples.append((round(value.real) & 0xFFFF, round(value.imag) & 0xFFFF))
        row = dict(track_epoch=0, track_phase=round(carrier * 65536) & 0xFFFF,
                   track_freq=freq & 0xFFFF, track_amplitude=amplitude)
        index = sample - first - latency
        if index >= 0 and index % spacing == 0 and index // spacing < bits:
            k = index // spacing
            row.update(track_epoch=1, track_bit=int(signs[k] > 0), track_parity=k & 1,
                       track_value=(400 * signs[k]) & 0xFFF, track_soft=20)
        rows.append(row)
    return samples, rows


def test_cancel_regeneration(seed):
    rng = random.Random(seed)
    spacing, latency, amplitude, freq = 8, 21, 8000, 97
    delay = latency + spacing * 3 // 2 + 4
    stimulus, rng = canceller_base(seed, delay=delay, deviation=65536 // 4 // spacing)
    stimulus.hold(1, cancel_en=1, table_valid=1)
    samples, rows = neighbor_signal(rng, spacing, 400, latency, amplitude, freq)
    start = len(stimulus.rows)
    for (raw_i, raw_q), row in zip(samples, rows):
        if rng.random() < 0.3:
            stimulus.hold(1, dp_en=0, dp_clear=0)
        stimulus.hold(1, dp_en=1, dp_clear=0, raw_i=raw_i, raw_q=raw_q, **row)
    stimulus.hold(delay + 20, dp_en=1, raw_i=0, raw_q=0, track_epoch=0)
    return stimulus.rows, start, amplitude


def test_cancel_channel(seed):
    """A lone neighbor from the channel model, seen through the tracker model."""
    import channel
    import make_cases
    import tracker

    rate, carrier, amplitude = 29.2e6, 30e6, 4000
    delay, deviation = make_cases.canceller_settings(rate)
    source = channel.Channel(seed=seed)
    source.add(channel.Signal(bit_rate=rate, carrier=carrier, phase=0.3, delay=0.4,
                              amplitude=amplitude))
    sample_i, sample_q = source.samples(9000)
    neighbor = tracker.Tracker(tracker.suggested_config(rate, carrier, amplitude), own_slicer=True)
    stimulus, rng = canceller_base(seed, delay=delay, deviation=deviation)
    for address, word in enumerate(phase_table.table_words()):
        stimulus.pulse(win_req=1, win_write=1, win_addr=address, win_wdata=word)
    stimulus.hold(6)
    stimulus.hold(1, cancel_en=1, table_valid=1)
    start = len(stimulus.rows)
    for raw_i, raw_q in zip(sample_i, sample_q):
        state = neighbor.outputs()
        row = dict(raw_i=int(raw_i) & 0xFFFF, raw_q=int(raw_q) & 0xFFFF,
                   track_epoch=state["epoch"], track_value=state["mf_value"],
                   track_bit=state["slice_bit"], track_soft=state["slice_soft"],
                   track_parity=state["epoch_parity"], track_phase=state["carrier_phase"],
                   track_freq=state["carrier_freq"], track_amplitude=state["amplitude"])
        if rng.random() < 0.2:
            stimulus.hold(1, dp_en=0, dp_clear=0)
        stimulus.hold(1, dp_en=1, dp_clear=0, **row)
        neighbor.tick({"sample_i": row["raw_i"], "sample_q": row["raw_q"]})
    stimulus.hold(1, dp_en=0)
    return stimulus.rows, start + len(stimulus.rows[start:]) // 2, delay


def test_cancel_unlocked(seed):
    stimulus, rng = canceller_base(seed, delay=45, deviation=0x0B00, phase=0x1234)
    stimulus.hold(1, cancel_en=1, table_valid=1, track_lock=0)
    tracker = Tracker(rng, (4, 12))
    datapath_cycles(stimulus, rng, tracker, 6000, clear_rate=0.001)
    return stimulus.rows


def test_cancel_fill(seed):
    stimulus, rng = canceller_base(seed, delay=1023, deviation=0x0C00)
    stimulus.hold(1, cancel_en=1, table_valid=1, track_lock=0)
    tracker = Tracker(rng, (4, 10))
    for delay in (1023, 401, 94, 27, 1, 0):
        stimulus.hold(2, cfg_delay=delay)
        stimulus.pulse(dp_en=1, dp_clear=1)
        datapath_cycles(stimulus, rng, tracker, 2 * max(delay, 1) + 200)
    return stimulus.rows


def fill_figures(rows, model_trace):
    """Datapath cycles after each clear until clean_written rises, and the nonzero values in them.

    Returns (delay, count, nonzero) for every clear followed by the rise.
    """
    figures = []
    count = None
    nonzero = 0
    delay = None
    for row, out in zip(rows, model_trace):
        if not row.get("rst_n", 1) or not row.get("dp_en"):
            continue
        if row.get("dp_clear"):
            count, nonzero, delay = 0, 0, row["cfg_delay"]
            continue
        if count is None:
            continue
        if out["clean_written"]:
            figures.append((delay, count, nonzero))
            count = None
            continue
        count += 1
        nonzero += int(out["clean_i"] != 0 or out["clean_q"] != 0)
    return figures


def test_cancel_lock_change(seed):
    stimulus, rng = canceller_base(seed, delay=33, deviation=0x0C00)
    stimulus.hold(1, cancel_en=1, table_valid=1)
    tracker = Tracker(rng, (4, 10))
    countdown = rng.randrange(10, 300)
    for _ in range(12000):
        if rng.random() >= 0.75:
            # a stall, with a lock value that must be ignored
            stimulus.pulse(dp_en=0, dp_clear=0, track_lock=rng.randrange(2))
            continue
        changes = dict(dp_en=1, dp_clear=int(rng.random() < 0.001),
                       raw_i=rng.randrange(-12000, 12000) & 0xFFFF,
                       raw_q=rng.randrange(-12000, 12000) & 0xFFFF)
        changes.update(tracker.step())
        countdown -= 1
        if countdown <= 0 and (changes["track_epoch"] or rng.random() < 0.5):
            changes["track_lock"] = 1 - stimulus.state["track_lock"]
            countdown = rng.randrange(10, 300)
        stimulus.hold(1, **changes)
    stimulus.hold(1, dp_en=0, dp_clear=0)
    return stimulus.rows


def lock_figures(rows, model_trace):
    """Compare clean with the same stimulus and the canceller off.

    The lock flag of datapath cycle m decides clean of cycle m + 4, so every value whose flag
    was 0 must equal the canceller-off value. Returns the cycles that break this and the
    cycles with the flag at 1 in which something was subtracted, and the cycles checked with
    the flag at 0.
    """
    off_trace, _ = run_canceller_model([dict(row, cancel_en=0) for row in rows])
    steps = [index for index, row in enumerate(rows) if row.get("rst_n", 1) and row.get("dp_en")]
    broken = 0
    subtracted = 0
    checked = 0
    for first in range(len(steps) - 3):
        window = steps[first:first + 4]
        if any(rows[index].get("dp_clear") for index in window) or window[-1] + 1 >= len(rows):
            continue
        shown = window[-1] + 1
        same = all(model_trace[shown][port] == off_trace[shown][port] for port in ("clean_i", "clean_q"))
        if rows[window[0]]["track_lock"]:
            subtracted += int(not same)
        else:
            broken += int(not same)
            checked += 1
    return broken, subtracted, checked


CANCEL_TESTS = {
    "cancel_off": test_cancel_off,
    "cancel_on": test_cancel_on,
    "cancel_window": test_cancel_window,
    "cancel_fifo": test_cancel_fifo,
    "cancel_saturation": test_cancel_saturation,
    "cancel_reset": test_cancel_reset,
}


def residual_ratio(model_trace, rows, start, amplitude):
    """Residual power over neighbor power, in dB, over the settled middle."""
    values = [(canceller_model.signed(out["clean_i"], 16), canceller_model.signed(out["clean_q"], 16))
              for out, row in zip(model_trace[start:], rows[start:]) if row.get("dp_en")]
    middle = values[200:-200]
    power = sum(i * i + q * q for i, q in middle) / max(len(middle), 1)
    return 10 * math.log10(max(power, 1e-9) / amplitude ** 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "canceller" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run the tests whose names contain this text")
    args = parser.parse_args()
    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    binaries = {}
    for unit in ("sample_buffer", "canceller"):
        try:
            binaries[unit] = build(unit, build_dir)
        except (RuntimeError, OSError) as error:
            print(f"build of {unit} FAILED: {error}")
            failed += 1

    def run_one(name, unit, rows_and_check):
        nonlocal passed, failed
        if args.only and args.only not in name:
            return
        if unit not in binaries:
            print(f"{name}: FAILED (no simulator)")
            failed += 1
            return
        try:
            ok, note = rows_and_check(binaries[unit], build_dir, name)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            ok, note = False, str(error)
        if ok:
            passed += 1
            print(f"{name}: passed ({note})", flush=True)
        else:
            failed += 1
            print(f"{name}: FAILED ({note})", flush=True)

    def buffer_check(test):
        def check(binary, build_dir, name):
            rows = test(args.seed)
            rtl = simulate(binary, rows, SAMPLE_FIELDS, SAMPLE_OUTPUTS, build_dir, name)
            model = run_buffer_model(rows)
            enabled = sum(out["dp_en"] for out in model)
            return compare(name, rtl, model, SAMPLE_OUTPUTS), f"{len(rows)} cycles, {enabled} datapath"
        return check

    def canceller_check(test):
        def check(binary, build_dir, name):
            rows = test(args.seed)
            rtl = simulate(binary, rows, CANCEL_FIELDS, CANCEL_OUTPUTS, build_dir, name)
            model, _ = run_canceller_model(rows)
            epochs = sum(out["nbr_epoch"] for out in model)
            errors = sum(out["win_done"] and out["win_error"] for out in model)
            note = f"{len(rows)} cycles, {epochs} neighbor epochs out, {errors} window errors"
            return compare(name, rtl, model, CANCEL_OUTPUTS), note
        return check

    def regeneration_check(binary, build_dir, name):
        rows, start, amplitude = test_cancel_regeneration(args.seed)
        rtl = simulate(binary, rows, CANCEL_FIELDS, CANCEL_OUTPUTS, build_dir, name)
        model, _ = run_canceller_model(rows)
        ratio = residual_ratio(model, rows, start, amplitude)
        same = compare(name, rtl, model, CANCEL_OUTPUTS)
        if ratio > -30.0:
            print(f"  residual {ratio:.1f} dB is above -30 dB")
        return same and ratio <= -30.0, f"{len(rows)} cycles, residual {ratio:.1f} dB"

    def channel_check(binary, build_dir, name):
        rows, settled, delay = test_cancel_channel(args.seed)
        rtl = simulate(binary, rows, CANCEL_FIELDS, CANCEL_OUTPUTS, build_dir, name)
        model, _ = run_canceller_model(rows)
        same = compare(name, rtl, model, CANCEL_OUTPUTS)
        enabled = [index for index in range(settled, len(rows)) if rows[index].get("dp_en")]
        clean = [model[index + 1] for index in enabled[delay + 8:-1]]
        raw = [rows[index] for index in enabled[:len(clean)]]
        power_clean = sum(canceller_model.signed(out["clean_i"], 16) ** 2
                          + canceller_model.signed(out["clean_q"], 16) ** 2 for out in clean)
        power_raw = sum(canceller_model.signed(row["raw_i"], 16) ** 2
                        + canceller_model.signed(row["raw_q"], 16) ** 2 for row in raw)
        ratio = 10 * math.log10(max(power_clean, 1) / max(power_raw, 1))
        if ratio > -12.0:
            print(f"  residual {ratio:.1f} dB is above -12 dB")
        return same and ratio <= -12.0, f"{len(rows)} cycles, residual {ratio:.1f} dB"

    for name, test in BUFFER_TESTS.items():
        run_one(name, "sample_buffer", buffer_check(test))
    for name, test in CANCEL_TESTS.items():
        run_one(name, "canceller", canceller_check(test))
    def lock_check(test):
        def check(binary, build_dir, name):
            rows = test(args.seed)
            rtl = simulate(binary, rows, CANCEL_FIELDS, CANCEL_OUTPUTS, build_dir, name)
            model, _ = run_canceller_model(rows)
            same = compare(name, rtl, model, CANCEL_OUTPUTS)
            broken, subtracted, checked = lock_figures(rows, model)
            if broken:
                print(f"  {broken} cycles subtract while the lock was 0")
            locked = any(row.get("dp_en") and row.get("track_lock") and not row.get("dp_clear")
                         for row in rows)
            idle = locked and subtracted == 0
            if idle:
                print("  nothing was subtracted while the lock was 1")
            note = (f"{len(rows)} cycles, {subtracted} cycles subtracted while locked, "
                    f"{broken} of {checked} while unlocked")
            return same and broken == 0 and not idle, note
        return check

    run_one("cancel_regeneration", "canceller", regeneration_check)
    run_one("cancel_unlocked", "canceller", lock_check(test_cancel_unlocked))
    run_one("cancel_lock_change", "canceller", lock_check(test_cancel_lock_change))

    def fill_check(binary, build_dir, name):
        rows = test_cancel_fill(args.seed)
        rtl = simulate(binary, rows, CANCEL_FIELDS, CANCEL_OUTPUTS, build_dir, name)
        model, _ = run_canceller_model(rows)
        same = compare(name, rtl, model, CANCEL_OUTPUTS)

        # expect DELAY + 4 unwritten samples after each clear, all of them zero
        figures = fill_figures(rows, rtl)
        wrong = [(delay, count, nonzero) for delay, count, nonzero in figures
                 if count != canceller_model.effective_delay(delay) + 4 or nonzero]
        for delay, count, nonzero in wrong:
            print(f"  DELAY {delay}: {count} unwritten samples, {nonzero} of them not zero")
        complete = len(figures) == 6
        if not complete:
            print(f"  {len(figures)} of 6 clears reached a written sample")
        shown = ", ".join(f"{delay}: {count}" for delay, count, _ in figures)
        return same and not wrong and complete, f"{len(rows)} cycles, unwritten samples after a clear by DELAY {shown}"

    run_one("cancel_fill", "canceller", fill_check)
    run_one("cancel_channel", "canceller", channel_check)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
