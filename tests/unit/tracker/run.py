#!/usr/bin/env python3
"""Tracker unit test: RTL against the model, cycle by cycle, on channel-model signals."""

import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model.channel import Channel, Signal, SAMPLE_RATE, matched_filter_taps  # noqa: E402
from model import tracker as model  # noqa: E402

RTL = ["tracker.sv", "carrier_nco.sv", "sincos_table.sv", "derotator.sv", "timing_nco.sv",
       "timing_loop.sv", "interpolator.sv", "epoch_fifo.sv", "matched_filter.sv",
       "epoch_slicer.sv", "decision_delay.sv", "error_detector.sv", "phase_loop.sv",
       "amplitude_loop.sv", "lock_detector.sv", "clock_gate.sv"]

DESIRED_RATE = 29.2e6

# Cases: the desired tracker with detector-timed decisions, the neighbor with its slicer
CASES = [
    {"name": "desired_29M2", "own": False, "rate": DESIRED_RATE, "ppm": 50.0,
     "carrier": 80e3, "guess": 0.0, "ebn0": 6.0, "cycles": 160000, "other": None},
    {"name": "neighbor_0x25", "own": True, "rate": 0.25 * DESIRED_RATE, "ppm": -30.0,
     "carrier": None, "guess": 40e3, "ebn0": 8.0, "cycles": 300000, "other": DESIRED_RATE},
    {"name": "neighbor_0x5", "own": True, "rate": 0.5 * DESIRED_RATE, "ppm": 20.0,
     "carrier": None, "guess": -40e3, "ebn0": 8.0, "cycles": 200000, "other": DESIRED_RATE},
    {"name": "neighbor_0x98", "own": True, "rate": 0.98 * DESIRED_RATE, "ppm": -50.0,
     "carrier": None, "guess": 40e3, "ebn0": 8.0, "cycles": 160000, "other": DESIRED_RATE},
    {"name": "neighbor_23sps", "own": True, "rate": SAMPLE_RATE / 23.5, "ppm": 30.0,
     "carrier": None, "guess": 20e3, "ebn0": 8.0, "cycles": 360000, "other": 10e6},
    {"name": "neighbor_2x", "own": True, "rate": 20e6, "ppm": 40.0,
     "carrier": None, "guess": -40e3, "ebn0": 8.0, "cycles": 200000, "other": 10e6},
    {"name": "noise_only", "own": True, "rate": 0.5 * DESIRED_RATE, "ppm": 0.0,
     "carrier": 0.0, "guess": 0.0, "ebn0": None, "cycles": 60000, "other": None},
    {"name": "clamp", "own": False, "rate": DESIRED_RATE, "ppm": 0.0,
     "carrier": 0.0, "guess": 0.0, "ebn0": 12.0, "cycles": 40000, "other": None,
     "half_period": 1.5},
    {"name": "latency_8", "own": False, "rate": DESIRED_RATE, "ppm": 50.0,
     "carrier": 60e3, "guess": 0.0, "ebn0": 8.0, "cycles": 80000, "other": None,
     "latency": 8},
    {"name": "latency_1", "own": False, "rate": 0.5 * DESIRED_RATE, "ppm": -50.0,
     "carrier": -60e3, "guess": 0.0, "ebn0": 8.0, "cycles": 120000, "other": None,
     "latency": 1},
    {"name": "delay_fill", "own": False, "rate": DESIRED_RATE, "ppm": 50.0,
     "carrier": 80e3, "guess": 0.0, "ebn0": 8.0, "cycles": 60000, "other": None,
     "fill": 405},
]

AMPLITUDE = 5000.0
CLEAR_AT = 1500
ACQUIRE_BITS = 3000


def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def build(own, latency, folder, jobs):
    """Compile the testbench for one OWN_SLICER and DECISION_LATENCY."""
    target = folder / ("obj_own%d_latency%d" % (own, latency))
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources += [str(HERE / "sg13g2_slgcp_1.sv"), str(HERE / "tracker_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "--top-module", "tracker_tb", "-GOWN_SLICER=%d" % own,
               "-GDECISION_LATENCY=%d" % latency,
               "--Mdir", str(target), "-o", "tracker_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise SystemExit("FAIL: verilator build (OWN_SLICER=%d, DECISION_LATENCY=%d)"
                         % (own, latency))
    return target / "tracker_tb"


def make_signals(case, seed):
    rate = case["rate"]
    if case["other"] is None:
        carrier = case["carrier"]
    else:
        carrier = 0.6 * (rate + case["other"])
    wanted = Signal(bit_rate=rate, ppm=case["ppm"], carrier=carrier, phase=0.9,
                    delay=0.37, amplitude=AMPLITUDE)
    signals = [wanted]
    if case["other"] is not None:
        signals.append(Signal(bit_rate=case["other"], ppm=50.0, carrier=0.0, phase=-0.4,
                              delay=0.81, amplitude=AMPLITUDE))
    return wanted, signals, carrier


def run_model(case, folder, seed):
    """Generate the stimulus, step the model and write the case files."""
    rnd = random.Random(seed)
    wanted, signals, carrier = make_signals(case, seed)
    channel = Channel(seed=seed)
    for signal in signals:
        channel.add(signal)
    if case["ebn0"] is None:
        channel.noise_rms = AMPLITUDE
        channel.signals = []
    else:
        channel.noise_rms = wanted.noise_rms_for_ebn0(case["ebn0"])

    config = model.suggested_config(case["rate"], carrier + case["guess"], AMPLITUDE)
    if "half_period" in case:
        config["cfg_half_period"] = int(case["half_period"] * model.ONE)
    latency = case.get("latency", model.DECISION_LATENCY)
    tracker = model.Tracker(config, own_slicer=case["own"], decision_latency=latency)

    cycles = case["cycles"]
    datapath_cycles = int(cycles * 0.93)
    sample_i, sample_q = channel.samples(datapath_cycles)
    stimulus = []
    expected = []
    epochs = []
    answers = {}
    datapath = 0
    last_clear = 0
    for cycle in range(cycles):
        out = tracker.outputs()
        expected.append((out["epoch"] << 69) | (out["mf_value"] << 57)
                        | (out["epoch_parity"] << 56) | (out["slice_bit"] << 55)
                        | (out["slice_soft"] << 49) | (out["lock"] << 48)
                        | (out["carrier_phase"] << 32) | (out["carrier_freq"] << 16)
                        | out["amplitude"])
        enable = datapath < datapath_cycles and rnd.random() > 0.06
        if not enable:
            garbage = rnd.getrandbits(36)
            stimulus.append(garbage)
            continue
        clear = datapath == CLEAR_AT
        inputs = {"sample_i": int(sample_i[datapath]) & 0xFFFF,
                  "sample_q": int(sample_q[datapath]) & 0xFFFF}

        # feed zeros from unwritten delay-line words after the clear
        if CLEAR_AT < datapath <= CLEAR_AT + case.get("fill", 0):
            inputs = {"sample_i": 0, "sample_q": 0, "sample_written": 0}
        if not case["own"]:
            answer = answers.pop(datapath, None)
            if answer is not None and rnd.random() > 0.01:
                inputs["decision_valid"] = 1
                inputs["decision_bit"] = answer
            elif rnd.random() < 0.01:
                inputs["decision_valid"] = 1
                inputs["decision_bit"] = rnd.getrandbits(1)
            if out["epoch"]:
                answers[datapath + latency] = out["slice_bit"]
        if out["epoch"]:
            epochs.append((datapath, signed(out["mf_value"], 12), out["lock"],
                           out["amplitude"], signed(out["carrier_freq"], 16)))
        word = ((1 << 39) | (int(clear) << 38) | (inputs.get("decision_valid", 0) << 37)
                | (inputs.get("decision_bit", 0) << 36) | (inputs.get("sample_written", 1) << 35)
                | (inputs["sample_i"] << 16) | inputs["sample_q"])
        stimulus.append(word)
        if clear:
            tracker.clear()
            answers = {}
            last_clear = datapath
            epochs = []
        else:
            tracker.tick(inputs)
        datapath += 1

    folder.mkdir(parents=True, exist_ok=True)
    words = model.register_words(config)
    (folder / "config.hex").write_text("".join("%08x\n" % words.get(4 * i, 0) for i in range(8)))
    (folder / "count.hex").write_text("%08x\n" % cycles)
    (folder / "stimulus.hex").write_text("".join("%010x\n" % w for w in stimulus))
    (folder / "expected.hex").write_text("".join("%018x\n" % w for w in expected))
    return {"wanted": wanted, "carrier": carrier, "epochs": epochs, "last_clear": last_clear,
            "amp_ref": config["cfg_amp_ref"]}


def run_rtl(binary, folder):
    result = subprocess.run([str(binary), "+case=" + str(folder)], capture_output=True,
                            text=True, timeout=1800)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("MISMATCH"):
            print("    " + line)
    for line in lines:
        if line.startswith("RESULT"):
            parts = line.split()
            return int(parts[2]), int(parts[4])
    print(result.stdout[-2000:])
    print(result.stderr[-2000:])
    return 0, -1


def bit_errors(epochs, bits, start):
    """Slicer errors after acquisition, over the best bit offset and sign.

    The first epoch after the clear lies near bit start, and the tracker may
    settle one or two epochs away from it (carrier phase ambiguity)."""
    values = np.array([e[1] for e in epochs[ACQUIRE_BITS:]])
    decided = np.where(values >= 0, 1, -1)
    truth = 2 * bits.astype(int) - 1
    best = None
    for offset in range(start - 12, start + 12):
        if offset + ACQUIRE_BITS < 0:
            continue
        segment = truth[offset + ACQUIRE_BITS:offset + ACQUIRE_BITS + len(decided)]
        if len(segment) < len(decided):
            continue
        agree = int(np.sum(segment * decided))
        if best is None or abs(agree) > abs(best):
            best = agree
    return (len(decided) - abs(best)) // 2, len(decided)


def functional_checks(case, record):
    """Acquisition, bit error rate, frequency and amplitude after acquisition."""
    checks = []
    epochs = record["epochs"]
    spacing = min(b[0] - a[0] for a, b in zip(epochs, epochs[1:])) if len(epochs) > 1 else 99
    checks.append(("epochs at least 4 datapath cycles apart (min %d)" % spacing, spacing >= 4))
    if case["ebn0"] is None:
        locked = sum(e[2] for e in epochs)
        checks.append(("no lock on noise (%d of %d epochs locked)" % (locked, len(epochs)),
                       locked == 0))
        return checks
    if "half_period" in case:
        return checks
    if "fill" in case:
        # A gain wound up on the zeros puts the first values near full scale
        # (median about 1,900 against 531 in the model when the loops run on)
        written = CLEAR_AT + case["fill"] + 40
        first = sorted(abs(e[1]) for e in [e for e in epochs if e[0] > written][:32])
        median = first[len(first) // 2]
        reference = record["amp_ref"]
        checks.append(("median |mf_value| %d over the first 32 epochs after the fill, AMP_REF %d"
                       % (median, reference), reference // 2 <= median <= 2 * reference))
    wanted = record["wanted"]
    start = int(round(record["last_clear"] / wanted.samples_per_bit))
    errors, total = bit_errors(epochs, wanted.bits, start)
    rate = errors / max(total, 1)
    theory = q_function(math.sqrt(2.0 * 10.0 ** (case["ebn0"] / 10.0)))
    limit = q_function(math.sqrt(2.0 * 10.0 ** ((case["ebn0"] - 1.0) / 10.0)))
    checks.append(("slicer BER %.2e (%d/%d) at Eb/N0 %.1f dB, theory %.2e, limit %.2e"
                   % (rate, errors, total, case["ebn0"], theory, limit), rate <= limit))
    tail = epochs[ACQUIRE_BITS:]
    locked = sum(e[2] for e in tail)
    first = next((i for i, e in enumerate(epochs) if e[2]), None)
    checks.append(("lock after acquisition (%d of %d epochs, first at epoch %s)"
                   % (locked, len(tail), first), locked >= 0.99 * len(tail)))
    expected = record["carrier"] / SAMPLE_RATE * 65536
    measured = np.mean([e[4] for e in tail])
    checks.append(("carrier_freq %.1f, signal %.1f (2^-16 cycle per sample)"
                   % (measured, expected), abs(measured - expected) < 2.0))
    amplitude = np.mean([e[3] for e in tail[-500:]])
    checks.append(("amplitude %.0f, signal %.0f" % (amplitude, AMPLITUDE),
                   abs(amplitude / AMPLITUDE - 1.0) < 0.05))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "tracker" / "unit"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="run only the cases whose name contains this")
    args = parser.parse_args()
    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # Check the typed-in taps against the pulse
    taps = matched_filter_taps()
    ok = tuple(taps[:3]) == model.MF_TAPS and taps == taps[::-1]
    print("%s: matched-filter taps %s" % ("PASS" if ok else "FAIL", taps))
    passed += ok
    failed += not ok

    binaries = {}
    for case_number, case in enumerate(CASES):
        if args.only and args.only not in case["name"]:
            continue
        own = int(case["own"])
        latency = case.get("latency", model.DECISION_LATENCY)
        if (own, latency) not in binaries:
            print("building testbench, OWN_SLICER=%d, DECISION_LATENCY=%d" % (own, latency))
            binaries[(own, latency)] = build(own, latency, folder, args.jobs)
        print("case %s: model" % case["name"])
        case_folder = folder / case["name"]
        record = run_model(case, case_folder, 11 + case_number)
        print("case %s: rtl, %d cycles" % (case["name"], case["cycles"]))
        cycles, mismatches = run_rtl(binaries[(own, latency)], case_folder)
        ok = mismatches == 0 and cycles == case["cycles"]
        print("%s: %s bit-exact over %d cycles (%d mismatches)"
              % ("PASS" if ok else "FAIL", case["name"], cycles, mismatches))
        passed += ok
        failed += not ok
        for text, ok in functional_checks(case, record):
            print("%s: %s %s" % ("PASS" if ok else "FAIL", case["name"], text))
            passed += ok
            failed += not ok

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
