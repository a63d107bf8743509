#!/usr/bin/env python3
"""Joint detector unit test: RTL against the model, cycle by cycle."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import joint_detector as model  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
RTL = ["joint_detector.sv", "branch_metric.sv", "acs_unit.sv", "best_state.sv", "traceback.sv",
       "clock_gate.sv", "sram_tp_256x32.sv"]
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
TAPS = ["cfg_desired_tap0", "cfg_desired_tap1", "cfg_desired_tap2", "cfg_desired_cross",
        "cfg_neighbor_tap0", "cfg_neighbor_tap1", "cfg_neighbor_tap2", "cfg_neighbor_cross"]
SIZES = (4, 8, 16)


# stimulus

def bipolar(bit):
    return 1 if bit else -1


def clamp12(value):
    return max(-2048, min(2047, int(value)))


class Channel:
    """Desired and neighbor bit streams through the detector's own expectation model."""

    def __init__(self, rnd, cfg, noise):
        self.rnd = rnd
        self.cfg = cfg
        self.noise = noise
        self.desired = [0, 0]
        self.neighbor = [0, 0]
        self.desired_sent = []
        self.neighbor_sent = []

    def tap(self, name):
        return model.signed(self.cfg[name], 12)

    def desired_value(self):
        bit = self.rnd.randrange(2)
        self.desired_sent.append(bit)
        self.desired = [bit] + self.desired[:2]
        d0, d1, d2 = self.desired
        expected = (self.tap("cfg_desired_tap0") * bipolar(d0) + self.tap("cfg_desired_tap1") * bipolar(d1)
                    + self.tap("cfg_desired_tap2") * bipolar(d2)
                    + self.tap("cfg_desired_cross") * bipolar(self.neighbor[0]))
        return clamp12(expected + self.rnd.gauss(0, self.noise))

    def neighbor_value(self):
        bit = self.rnd.randrange(2)
        self.neighbor_sent.append(bit)
        self.neighbor = [bit] + self.neighbor[:2]
        n0, n1, n2 = self.neighbor
        expected = (self.tap("cfg_neighbor_tap0") * bipolar(n0) + self.tap("cfg_neighbor_tap1") * bipolar(n1)
                    + self.tap("cfg_neighbor_tap2") * bipolar(n2)
                    + self.tap("cfg_neighbor_cross") * bipolar(self.desired[0]))
        return clamp12(expected + self.rnd.gauss(0, self.noise))


def channel_config(rnd):
    cfg = dict(model.CONFIG_RESET)
    main = rnd.randrange(300, 900)
    cfg["cfg_desired_tap0"] = main
    cfg["cfg_neighbor_tap0"] = rnd.randrange(300, 900)
    for name in ("cfg_desired_tap1", "cfg_desired_tap2", "cfg_desired_cross", "cfg_neighbor_tap1",
                 "cfg_neighbor_tap2", "cfg_neighbor_cross"):
        cfg[name] = rnd.randrange(-main // 3, main // 3) & 0xFFF
    cfg["cfg_metric_shift"] = rnd.randrange(0, 4)
    cfg["cfg_soft_shift"] = rnd.randrange(0, 6)
    return cfg


def random_config(rnd):
    cfg = {name: rnd.randrange(4096) for name in TAPS}
    cfg["cfg_metric_shift"] = rnd.randrange(8)
    cfg["cfg_soft_shift"] = rnd.randrange(8)
    return cfg


def schedule(rnd, cycles, bit_cycles, jitter, minimum):
    """Strobe cycles at a mean spacing, with uniform jitter and a minimum spacing."""
    times = set()
    position = rnd.uniform(0, bit_cycles)
    last = -minimum
    while position < cycles:
        cycle = max(int(position), last + minimum)
        times.add(cycle)
        last = cycle
        position += bit_cycles + rnd.uniform(-jitter, jitter)
    return times


def build_rows(rnd, cycles, cfg, desired_times, neighbor_times, channel=None, enable=1.0,
               clear_times=(), reset_times=(), config_changes=None):
    rows = []
    for cycle in range(cycles):
        row = dict(cfg)
        if config_changes and cycle in config_changes:
            cfg = config_changes[cycle]
            row = dict(cfg)
        row.update(rst_n=0 if cycle < 3 or cycle in reset_times else 1, dp_en=1, dp_clear=0,
                   epoch=0, mf_value=rnd.randrange(4096), nbr_epoch=0, nbr_value=rnd.randrange(4096),
                   nbr_bit=rnd.randrange(2), nbr_soft=rnd.randrange(64), nbr_lock=1)
        if cycle in clear_times:
            row["dp_clear"] = 1
        elif rnd.random() > enable:
            row["dp_en"] = 0
        if channel and not row["rst_n"]:
            rows.append(row)
            continue
        if cycle in neighbor_times:
            row["nbr_epoch"] = 1
            if channel:
                value = channel.neighbor_value()
                row["nbr_value"] = value & 0xFFF
                row["nbr_bit"] = int(value > 0)
                row["nbr_soft"] = max(1, min(63, abs(value) >> 4))
        if cycle in desired_times:
            row["epoch"] = 1
            if channel:
                row["mf_value"] = channel.desired_value() & 0xFFF
        rows.append(row)
    return rows


# cases

def case_typical(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 60)
    bit = rnd.uniform(4.3, 6.0)
    desired = schedule(rnd, cycles, bit, 0.3, 4)
    neighbor = schedule(rnd, cycles, bit / rnd.uniform(0.5, 1.5), 0.3, 4)
    return build_rows(rnd, cycles, cfg, desired, neighbor, channel), channel


def case_random(rnd, cycles):
    cfg = random_config(rnd)
    desired = schedule(rnd, cycles, 6.0, 2.0, 4)
    neighbor = {cycle for cycle in range(cycles) if rnd.random() < 0.3}
    return build_rows(rnd, cycles, cfg, desired, neighbor), None


def case_stalls(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 120)
    desired = schedule(rnd, cycles, 4.6, 0.5, 4)
    neighbor = schedule(rnd, cycles, 4.6 / 1.9, 0.5, 2)
    return build_rows(rnd, cycles, cfg, desired, neighbor, channel, enable=0.6), channel


def case_clears(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 80)
    desired = schedule(rnd, cycles, 4.2, 0.2, 4)
    neighbor = schedule(rnd, cycles, 4.2 / 1.3, 0.5, 2)
    clears = set()
    position = 40
    while position < cycles:
        clears.add(position)
        position += rnd.choice([5, 37, 150, 301, 600, 1400])
    resets = {rnd.randrange(cycles // 2, cycles)}
    clears |= {cycle for cycle in desired if rnd.random() < 0.02}
    return build_rows(rnd, cycles, cfg, desired, neighbor, channel, enable=0.9, clear_times=clears,
                      reset_times=resets), None


def case_silent(rnd, cycles):
    cfg = {name: (2047 if index % 2 == 0 else -2048) & 0xFFF for index, name in enumerate(TAPS)}
    cfg["cfg_metric_shift"] = 0
    cfg["cfg_soft_shift"] = 0
    desired = schedule(rnd, cycles, 4.0, 0.0, 4)
    neighbor = {cycle for cycle in range(cycles) if (cycle // 3000) % 2 == 1 and rnd.random() < 0.1}
    rows = build_rows(rnd, cycles, cfg, desired, neighbor)
    for row in rows:
        row["mf_value"] = rnd.choice([0x7FF, 0x800, 0x000, rnd.randrange(4096)])
        row["nbr_value"] = rnd.choice([0x7FF, 0x800, rnd.randrange(4096)])
    return rows, None


def case_dense(rnd, cycles):
    cfg = random_config(rnd)
    desired = set(range(10, cycles, 4))
    neighbor = {cycle for cycle in range(cycles) if rnd.random() < 0.85}
    return build_rows(rnd, cycles, cfg, desired, neighbor), None


def case_fast(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 40)
    desired = set(range(7, cycles, 4))
    neighbor = schedule(rnd, cycles, 4.0 / 1.95, 0.4, 2)
    return build_rows(rnd, cycles, cfg, desired, neighbor, channel), channel


def case_extremes(rnd, cycles):
    cfg = {name: rnd.choice([0x7FF, 0x800, 0x001, 0xFFF]) for name in TAPS}
    cfg["cfg_metric_shift"] = rnd.choice([0, 7])
    cfg["cfg_soft_shift"] = rnd.choice([0, 7])
    desired = schedule(rnd, cycles, 5.0, 1.0, 4)
    neighbor = schedule(rnd, cycles, 4.0, 2.0, 1)
    rows = build_rows(rnd, cycles, cfg, desired, neighbor)
    for row in rows:
        row["mf_value"] = rnd.choice([0x7FF, 0x800, 0x7FE, 0x801])
        row["nbr_value"] = rnd.choice([0x7FF, 0x800])
    return rows, None


def case_config(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 60)
    desired = schedule(rnd, cycles, 4.5, 0.4, 4)
    neighbor = schedule(rnd, cycles, 5.5, 0.4, 4)
    changes = {cycle: random_config(rnd) for cycle in range(500, cycles, rnd.randrange(300, 900))}
    return build_rows(rnd, cycles, cfg, desired, neighbor, channel, config_changes=changes), None


def case_clean(rnd, cycles, ratio=(0.3, 0.9)):
    cfg = dict(model.CONFIG_RESET)
    cfg.update(cfg_desired_tap0=600, cfg_desired_tap1=rnd.randrange(-150, 150) & 0xFFF,
               cfg_desired_cross=rnd.randrange(-40, 40) & 0xFFF, cfg_neighbor_tap0=500,
               cfg_neighbor_tap1=rnd.randrange(-120, 120) & 0xFFF)
    channel = Channel(rnd, cfg, 25)
    bit = rnd.uniform(4.1, 4.6)
    desired = schedule(rnd, cycles, bit, 0.4, 4)
    neighbor = schedule(rnd, cycles, bit / rnd.uniform(*ratio), 0.4, 2)
    return build_rows(rnd, cycles, cfg, desired, neighbor, channel), channel


def case_crowded(rnd, cycles):
    return case_clean(rnd, cycles, ratio=(1.5, 1.95))


def case_absent(rnd, cycles):
    cfg = channel_config(rnd)
    desired = schedule(rnd, cycles, 23.5, 1.0, 4)
    neighbor = schedule(rnd, cycles, 4.6, 0.8, 4)
    clears = {rnd.randrange(cycles // 4, cycles) for _ in range(3)}
    clears |= {cycle for cycle in desired if rnd.random() < 0.01}
    return build_rows(rnd, cycles, cfg, desired, neighbor, enable=0.85, clear_times=clears), None


def case_unlocked(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 60)
    bit = rnd.uniform(4.3, 6.0)
    desired = schedule(rnd, cycles, bit, 0.3, 4)
    neighbor = schedule(rnd, cycles, bit / rnd.uniform(0.5, 1.9), 0.5, 2)
    clears = {rnd.randrange(cycles // 4, cycles) for _ in range(2)}
    rows = build_rows(rnd, cycles, cfg, desired, neighbor, channel, clear_times=clears)
    for row in rows:
        row["nbr_lock"] = 0
    return insert_stalls(rnd, rows, 0.1), None


def case_lock_change(rnd, cycles):
    cfg = channel_config(rnd)
    channel = Channel(rnd, cfg, 60)
    bit = rnd.uniform(4.3, 6.0)
    desired = schedule(rnd, cycles, bit, 0.3, 4)
    neighbor = schedule(rnd, cycles, bit / rnd.uniform(1.2, 1.9), 0.5, 2)
    clears = {rnd.randrange(cycles // 4, cycles) for _ in range(3)}
    rows = build_rows(rnd, cycles, cfg, desired, neighbor, channel, clear_times=clears)

    # change the lock at random, some changes just before or on an epoch
    epochs = sorted(desired)
    lock = 0
    change = rnd.randrange(20, 400)
    for cycle, row in enumerate(rows):
        if cycle == change:
            lock = 1 - lock
            change = cycle + rnd.randrange(20, 400)
            if rnd.random() < 0.4:
                later = [epoch for epoch in epochs if epoch > change]
                if later:
                    change = later[0] - rnd.randrange(2)
        row["nbr_lock"] = lock
    return insert_stalls(rnd, rows, 0.2), None


def insert_stalls(rnd, rows, rate):
    """Add cycles with dp_en at 0 between the rows, with inputs that must be ignored."""
    stalled = []
    for row in rows:
        while row["rst_n"] and rnd.random() < rate:
            stalled.append(dict(row, dp_en=0, dp_clear=0, epoch=rnd.randrange(2),
                                nbr_epoch=rnd.randrange(2), nbr_lock=rnd.randrange(2)))
        stalled.append(row)
    return stalled


CASES = {
    "clean": case_clean, "crowded": case_crowded, "typical": case_typical, "random": case_random, "stalls": case_stalls, "clears": case_clears,
    "silent": case_silent, "dense": case_dense, "fast": case_fast, "extremes": case_extremes,
    "config": case_config, "absent": case_absent, "unlocked": case_unlocked,
    "lock_change": case_lock_change,
}


# expected outputs

def spread_limit(num_states):
    return {4: 2, 8: 3, 16: 4}[num_states] * 510


def check_spread(detector, limit):
    width = detector.metric_width
    metrics = detector.path_metric
    reference = metrics[0]
    offsets = [model.signed(value - reference, width) for value in metrics]
    low = min(offsets)
    return max(offset - low for offset in offsets) <= limit


def expected_rows(rows, num_states):
    detector = model.JointDetector(num_states)
    limit = spread_limit(num_states)
    expected = []
    words = 0
    extra = 0
    dropped = 0
    spread_ok = True
    for row in rows:
        if not row["rst_n"] or (row["dp_en"] and row["dp_clear"]):
            detector.clear()
        elif row["dp_en"]:
            detector.tick(row)
            spread_ok = spread_ok and check_spread(detector, limit)
            dropped += detector.outputs()["nbr_dropped"]
        out = detector.outputs()
        expected.append(out)
        if out["word_valid"] and (row["dp_en"] and row["rst_n"]):
            words += 1
            extra += int(out["word_dsoft"] == 0)
    return expected, words, extra, dropped, spread_ok


def count_dropped(rows):
    """Neighbor strobes beyond the newest three of their step, counted from the stimulus."""
    dropped = 0
    strobes = 0
    for row in rows:
        if not row["rst_n"] or (row["dp_en"] and row["dp_clear"]):
            strobes = 0
        elif row["dp_en"]:
            strobes += row["nbr_epoch"]
            dropped += int(row["nbr_epoch"] and strobes > 3)
            if row["epoch"]:
                strobes = 0
    return dropped


def check_latency(rows, expected):
    """Count tentative decisions not exactly 6 datapath cycles after their epoch."""
    history = []
    errors = 0
    for row, out in zip(rows, expected):
        if not row["rst_n"]:
            history = []
        elif row["dp_en"]:
            history.append(0 if row["dp_clear"] else row["epoch"])
            if row["dp_clear"]:
                history = [0] * len(history)
            due = len(history) >= 6 and history[-6] == 1
            errors += int(bool(out["tentative_valid"]) != due)
    return errors


def sent_in_locked_steps(rows, channel):
    """The sent neighbor bits whose step sampled the lock at 1, in order."""
    kept = []
    pending = []
    locked = 0
    strobe = 0
    for row in rows:
        if not row["rst_n"] or not row["dp_en"]:
            continue
        if row["nbr_epoch"]:
            pending.append(channel.neighbor_sent[strobe])
            strobe += 1
        if row["epoch"]:
            if locked:
                kept += pending
            pending = []
        locked = row["nbr_lock"]
    return kept


def check_decisions(rows, expected, channel):
    """Count decided bits that differ from the sent bits of a clean channel."""
    desired = []
    neighbor = []
    for row, out in zip(rows, expected):
        if out["word_valid"] and row["dp_en"] and row["rst_n"]:
            if out["word_dsoft"]:
                desired.append(out["word_dbit"])
            if out["word_nsoft"]:
                neighbor.append(out["word_nbit"])
    neighbor_sent = sent_in_locked_steps(rows, channel)
    errors = sum(a != b for a, b in zip(desired, channel.desired_sent))
    errors += sum(a != b for a, b in zip(neighbor, neighbor_sent))
    short = len(desired) < len(channel.desired_sent) - 40 or len(neighbor) < len(neighbor_sent) - 80
    return errors + int(short)


def check_steps(rows, expected):
    """Count steps whose words break the lock rule, from the stimulus alone.

    A step sampled unlocked leaves one main word with a neighbor soft value of 0 and no extra
    word. Any other step with k neighbor epochs leaves min(k, 3) - 1 extra words, then a main
    word whose neighbor soft value is 0 only for k = 0. Stretches between clears in which two
    epochs come closer than 4 datapath cycles are skipped, because their steps are undefined.
    """
    errors = 0
    checked = 0
    steps = []
    words = []
    crowded = False

    def settle():
        nonlocal errors, checked
        if crowded:
            return
        position = 0
        for sampled, count in steps:
            extra = min(count, 3) - 1 if sampled and count >= 2 else 0
            group = words[position:position + extra + 1]
            if len(group) < extra + 1:
                # a clear may cut a step after some of its extra words
                errors += int(any(word["word_dsoft"] != 0 for word in group))
                position += len(group)
                break
            position += extra + 1
            main = group[-1]
            extras_ok = all(word["word_dsoft"] == 0 for word in group[:-1])
            main_ok = main["word_dsoft"] != 0 and (main["word_nsoft"] == 0) == (not sampled or count == 0)
            errors += int(not (extras_ok and main_ok))
            checked += 1
        errors += int(position != len(words))

    locked = 0
    strobes = 0
    since_epoch = 4
    for row, out in zip(rows, expected):
        if not row["rst_n"] or (row["dp_en"] and row["dp_clear"]):
            settle()
            steps, words, crowded = [], [], False
            locked = 0
            strobes = 0
            since_epoch = 4
            continue
        if not row["dp_en"]:
            continue
        since_epoch += 1
        strobes += row["nbr_epoch"]
        if row["epoch"]:
            crowded = crowded or since_epoch < 4
            since_epoch = 0
            steps.append((locked, strobes))
            strobes = 0
        locked = row["nbr_lock"]
        if out["word_valid"]:
            words.append(out)
    settle()
    return errors, checked


def check_unlocked(rows, expected, num_states):
    """Count cycles that differ from the same stimulus without neighbor strobes."""
    silent = [dict(row, nbr_epoch=0) for row in rows]
    reference = expected_rows(silent, num_states)[0]
    return sum(any(out[name] != other[name] for name in out if name != "nbr_dropped")
               for out, other in zip(expected, reference))


def pack_stimulus(row):
    value = 0
    for name, width in (("rst_n", 1), ("dp_en", 1), ("dp_clear", 1), ("epoch", 1), ("mf_value", 12),
                        ("nbr_epoch", 1), ("nbr_value", 12), ("nbr_bit", 1), ("nbr_soft", 6)):
        value = value << width | (row[name] & ((1 << width) - 1))
    for name in TAPS:
        value = value << 12 | (row[name] & 0xFFF)
    value = value << 3 | (row["cfg_metric_shift"] & 7)
    value = value << 3 | (row["cfg_soft_shift"] & 7)
    value = value << 1 | (row["nbr_lock"] & 1)
    return value << 21


def pack_expected(out):
    value = 0
    for name, width in (("nbr_dropped", 1), ("tentative_valid", 1), ("tentative_bit", 1), ("word_valid", 1),
                        ("word_dbit", 1), ("word_dsoft", 6), ("word_nbit", 1), ("word_nsoft", 6)):
        value = value << width | out[name]
    return value


def write_case(folder, rows, expected):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "meta.hex").write_text(f"{len(rows):08x}\n")
    (folder / "stimulus.hex").write_text("".join(f"{pack_stimulus(row):040x}\n" for row in rows))
    (folder / "expected.hex").write_text("".join(f"{pack_expected(out):05x}\n" for out in expected))


# simulation

def build_bench(num_states, work):
    target = work / f"obj_{num_states}"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               "--top-module", "joint_detector_tb", f"-GNUM_STATES={num_states}", "-Mdir", str(target),
               "-o", "bench", str(HERE / "joint_detector_tb.sv"), str(HERE / "sg13g2_slgcp_1.sv")]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    command += [str(KIT / name) for name in MACROS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise SystemExit(f"bench build for {num_states} states failed")
    return target / "bench"


def build_icarus(num_states, work):
    target = work / f"icarus_{num_states}"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-P", f"joint_detector_tb.NUM_STATES={num_states}",
               "-o", str(target), str(HERE / "joint_detector_tb.sv"), str(HERE / "sg13g2_slgcp_1.sv")]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    command += [str(KIT / name) for name in MACROS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise SystemExit(f"Icarus build for {num_states} states failed")
    return target


def run_bench(bench, folder, seed, icarus=False):
    if icarus:
        command = ["vvp", "-n", str(bench), f"+case={folder}"]
    else:
        command = [str(bench), f"+case={folder}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("mismatch"):
            print("    " + line)
    summary = [line for line in lines if line.startswith("RESULT")]
    if result.returncode != 0 or not summary:
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        return None
    fields = summary[-1].split()
    return int(fields[1]), int(fields[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "detector" / "unit"))
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sizes", default="4,8,16")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--icarus", action="store_true", help="run the four-state simulator instead")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for num_states in (int(size) for size in args.sizes.split(",")):
        print(f"building bench for {num_states} states", flush=True)
        bench = build_icarus(num_states, work) if args.icarus else build_bench(num_states, work)
        for index, name in enumerate(args.cases.split(",")):
            seed = args.seed * 1000 + num_states * 10 + index
            rnd = random.Random(seed)
            rows, channel = CASES[name](rnd, args.cycles)
            expected, words, extra, dropped, spread_ok = expected_rows(rows, num_states)
            miscounted = abs(dropped - count_dropped(rows))
            late = check_latency(rows, expected)
            wrong = check_decisions(rows, expected, channel) if channel and name in ("clean", "crowded") else 0
            broken, steps = check_steps(rows, expected)
            differ = check_unlocked(rows, expected, num_states) if name == "unlocked" else 0
            folder = work / f"{name}_{num_states}"
            write_case(folder, rows, expected)
            result = run_bench(bench, folder, seed, args.icarus)
            ok = (result is not None and result[1] == 0 and result[0] == len(rows) and spread_ok
                  and late == 0 and wrong == 0 and miscounted == 0 and broken == 0 and differ == 0)
            passed += int(ok)
            failed += int(not ok)
            status = "passed" if ok else "FAILED"
            detail = "no result" if result is None else f"{result[1]} mismatches"
            spread = "" if spread_ok else ", metric spread over its bound"
            spread += f", {late} late tentative decisions" if late else ""
            spread += f", {wrong} wrong decisions" if wrong else ""
            spread += f", {miscounted} neighbor drops miscounted" if miscounted else ""
            spread += f", {broken} steps against the lock rule" if broken else ""
            spread += f", {differ} cycles unlike the run without strobes" if differ else ""
            print(f"{name} at {num_states} states: {len(rows)} cycles, {words} words ({extra} extra, "
                  f"{dropped} neighbor bits dropped), {steps} steps checked for the lock rule, "
                  f"{detail}{spread}: {status}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
