#!/usr/bin/env python3
"""Carrier pull-in and acquisition time of the desired decisions, on the top model."""

import argparse
import math
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import channel  # noqa: E402
import etching_acd  # noqa: E402
import make_cases  # noqa: E402
import phase_table  # noqa: E402
import tracker  # noqa: E402

# Desired signal alone: bit rates, carrier offsets from CARRIER_FREQ as a fraction of the bit
# rate (each taken with both signs), and seeds for the bits, phase and pulse delay
RATES = (0.92e6, 3.65e6, 7.3e6, 14.6e6, 29.2e6)
OFFSETS = (0.001, 0.002, 0.003, 0.005, 0.007, 0.01)
SEEDS = (1, 2, 3, 4)
CARRIER = 2e6
PPM = 30.0
AMPLITUDE = 5000.0
BITS = 2600

# Decisions must be right for this many bits in a row to count as acquired
CLEAN_BITS = 500

# Desired and neighbor pairs: (bit rate, ppm, carrier Hz, amplitude). The first four are those
# of make_cases.py and are run by default; the others are taken with --pairs.
PAIRS = {
    "29.2/29.2": ((29.2e6, 50.0, 7e6, 5000.0), (29.2e6, -30.0, -7e6, 5000.0)),
    "29.2/14.6": ((29.2e6, 50.0, 10e6, 5000.0), (14.6e6, -30.0, -10e6, 5000.0)),
    "14.4/29.3": ((14.4e6, 20.0, 11e6, 5000.0), (29.3e6, -40.0, -11e6, 4000.0)),
    "25.0/7.5": ((25.0e6, -20.0, 9e6, 5000.0), (7.5e6, 60.0, -9e6, 5000.0)),
    "20.0/10.0": ((20.0e6, 30.0, 7e6, 2500.0), (10.0e6, -30.0, -7e6, 5000.0)),
    "10.0/20.0": ((10.0e6, 30.0, 7e6, 2500.0), (20.0e6, -30.0, -7e6, 5000.0)),
}
DEFAULT_PAIRS = ("29.2/29.2", "29.2/14.6", "14.4/29.3", "25.0/7.5")
NEIGHBOR_SEEDS = (19, 20, 21, 22)
NEIGHBOR_BITS = 3000

# The neighbor either is there from the clear or arrives at this desired bit
ARRIVAL_BIT = 750


def to_words(sample_i, sample_q):
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(sample_i, sample_q)]


def desired_bits(words):
    """Desired hard bit of each main word."""
    return np.array([(word >> 13) & 1 for word in words if (word >> 7) & 63], dtype=int)


def line_up(decided, truth, span=200, tail=300):
    """Lag and polarity that fit the last decisions best, and each decision's verdict.

    The carrier phase is ambiguous by quarter cycles, which shifts the epochs or
    inverts the bits, so the fit is made where the loops have settled, at the end
    of the run. correct[i] tells whether decision i equals bit i + lag."""
    best = None
    first = max(0, len(decided) - tail)
    for lag in range(-span, span):
        if first + lag < 0 or len(decided) + lag > len(truth):
            continue
        for invert in (0, 1):
            fitted = truth[first + lag:len(decided) + lag] ^ invert
            errors = int(np.sum(fitted != decided[first:]))
            if best is None or errors < best[0]:
                best = (errors, lag, invert)
    _, lag, invert = best
    correct = np.zeros(len(decided), dtype=bool)
    for index in range(len(decided)):
        if 0 <= index + lag < len(truth):
            correct[index] = decided[index] == truth[index + lag] ^ invert
    return lag, correct


def first_clean(correct, lag, from_bit=0):
    """First transmitted bit at or after from_bit that starts CLEAN_BITS right decisions.

    Its main word is number bit - lag, since the words decided on the delay line's
    zeros after the clear come before bit 0."""
    ahead = np.zeros(len(correct) + 1, dtype=int)
    for index in range(len(correct) - 1, -1, -1):
        ahead[index] = ahead[index + 1] + 1 if correct[index] else 0
    for index in range(len(correct)):
        if ahead[index] >= CLEAN_BITS and index + lag >= from_bit:
            return index + lag
    return None


def last_start(decided):
    """About the last bit that a clean stretch of the run can start at."""
    return len(decided) - CLEAN_BITS


def configure_desired(top, rate, carrier, amplitude):
    config = tracker.suggested_config(rate, carrier, amplitude)
    for offset, word in sorted(tracker.register_words(config).items()):
        top.write(etching_acd.DESIRED_TRACKER + offset, word)


def desired_alone(job):
    """Bits to acquire a clean desired signal with its carrier off CARRIER_FREQ."""
    rate, offset, seed, bits = job
    started = time.time()
    samples_per_bit = channel.SAMPLE_RATE / rate
    source = channel.Channel(seed=seed)
    generator = np.random.default_rng(seed)
    phase = float(generator.uniform(-math.pi, math.pi))
    delay = float(generator.uniform(0.0, 1.0))
    signal = source.add(channel.Signal(bit_rate=rate, ppm=PPM, carrier=CARRIER + offset * rate,
                                       phase=phase, delay=delay, amplitude=AMPLITUDE))
    samples = to_words(*source.samples(int(bits * samples_per_bit)))

    # set the desired tracker for the nominal carrier, keep the neighbor tracker unlocked
    top = etching_acd.EtchingAcd(4)
    configure_desired(top, rate, CARRIER, AMPLITUDE)
    top.write(make_cases.NEIGHBOR_LOCK_REGISTER, make_cases.NEIGHBOR_LOCK_DISABLED)
    top.run_live(samples)

    decided = desired_bits(top.produced)
    lag, correct = line_up(decided, signal.bits.astype(int))
    acquired = first_clean(correct, lag)
    return {"rate": rate, "offset": offset, "seed": seed, "phase": phase, "delay": delay,
            "acquired": acquired,
            "word": None if acquired is None else acquired - lag,
            "limit": last_start(decided), "seconds": time.time() - started}


def with_neighbor(job):
    """Desired bits from the rise of the neighbor lock flag until the decisions settle."""
    name, seed, arrives = job
    started = time.time()
    desired_case, neighbor_case = PAIRS[name]
    rate, ppm, carrier, amplitude = desired_case
    samples_per_bit = channel.SAMPLE_RATE / (rate * (1 + ppm * 1e-6))
    total = int(NEIGHBOR_BITS * samples_per_bit)
    arrival = int(ARRIVAL_BIT * samples_per_bit) if arrives else 0

    # make the desired signal and switch the neighbor on at its arrival
    source = channel.Channel(seed=seed)
    generator = np.random.default_rng(seed)
    desired = source.add(channel.Signal(bit_rate=rate, ppm=ppm, carrier=carrier,
                                        phase=float(generator.uniform(-math.pi, math.pi)),
                                        delay=float(generator.uniform(0.0, 1.0)),
                                        amplitude=amplitude))
    neighbor_rate, neighbor_ppm, neighbor_carrier, neighbor_amplitude = neighbor_case
    neighbor = source.add(channel.Signal(bit_rate=neighbor_rate, ppm=neighbor_ppm,
                                         carrier=neighbor_carrier,
                                         phase=float(generator.uniform(-math.pi, math.pi)),
                                         delay=float(generator.uniform(0.0, 1.0)),
                                         amplitude=neighbor_amplitude))
    pieces = []
    if arrival:
        source.signals = [desired]
        pieces.append(source.samples(arrival))
    source.signals = [desired, neighbor]
    pieces.append(source.samples(total - arrival))
    samples = to_words(np.concatenate([piece[0] for piece in pieces]),
                       np.concatenate([piece[1] for piece in pieces]))

    # set up both trackers, the canceller and its table as software does
    top = etching_acd.EtchingAcd(4)
    configure_desired(top, rate, carrier, amplitude)
    config = tracker.suggested_config(neighbor_rate, neighbor_carrier, neighbor_amplitude)
    for offset, word in sorted(tracker.register_words(config).items()):
        top.write(etching_acd.NEIGHBOR_TRACKER + offset, word)
    delay, deviation = make_cases.canceller_settings(neighbor_rate)
    top.write(etching_acd.CANCELLER, delay)
    top.write(etching_acd.CANCELLER + 4, deviation)
    top.load_table(phase_table.table_words())
    top.write(etching_acd.CTRL, 0xD)

    # run as run_live() does, and note the samples at which the lock flag rises
    for _ in range(8):
        top.clock()
    rises = []
    locked = 0
    for index, word in enumerate(samples):
        top.clock(1, word)
        if top.neighbor.lock and not locked:
            rises.append(index)
        locked = top.neighbor.lock
    for _ in range(4):
        top.clock()

    decided = desired_bits(top.produced)
    lag, correct = line_up(decided, desired.bits.astype(int))
    result = {"pair": name, "seed": seed, "arrives": arrives, "rise": None, "settle": None,
              "settle_last": None, "errors_before": None, "errors_after": None, "last_error": None,
              "rises": len(rises),
              "amplitude": top.neighbor.amp >> 8, "neighbor_amplitude": neighbor_amplitude,
              "seconds": time.time() - started}
    if not rises:
        return result

    # count in desired bits from the bit that peaks at the first and at the last rise
    first_bit, last_bit = (rise / samples_per_bit - desired.delay for rise in (rises[0], rises[-1]))
    arrival_bit = arrival / samples_per_bit - desired.delay if arrives else 0.0
    result["rise"] = first_bit - arrival_bit
    result["errors_before"] = int(sum(not correct[index] for index in range(len(correct))
                                      if arrival_bit <= index + lag < first_bit))
    wrong_after = [index + lag for index in range(len(correct))
                   if not correct[index] and index + lag >= first_bit]
    result["errors_after"] = len(wrong_after)
    if wrong_after:
        result["last_error"] = wrong_after[-1] - first_bit
    settle = first_clean(correct, lag, from_bit=int(math.ceil(first_bit)))
    if settle is not None:
        result["settle"] = settle - first_bit
        result["settle_last"] = max(0.0, settle - last_bit)
    return result


def describe_alone(result):
    acquired = result["acquired"]
    figure = ("bit %d, main word %d" % (acquired, result["word"]) if acquired is not None
              else "not acquired by bit %d" % result["limit"])
    start = "phase %+4.0f deg, delay %.2f bit" % (math.degrees(result["phase"]), result["delay"])
    return "%6.2f Mbit/s  offset %+.1f%%  seed %d (%s): %s (%.0f s)" % (
        result["rate"] / 1e6, result["offset"] * 100, result["seed"], start, figure,
        result["seconds"])


def describe_neighbor(result):
    start = "arrives at bit %d" % ARRIVAL_BIT if result["arrives"] else "from the clear"
    if result["rise"] is None:
        figure = "lock flag never rose"
    else:
        settle = ("%.0f bits" % result["settle"] if result["settle"] is not None
                  else "not settled")
        figure = ("flag rose %.0f bits after %s (%d rises), desired errors %d before and %d "
                  "after the rise (last %s bits after it), settled %s after the first rise "
                  "(%s after the last), neighbor amplitude %d of %d" % (
                      result["rise"], "its arrival" if result["arrives"] else "the clear",
                      result["rises"], result["errors_before"], result["errors_after"],
                      "-" if result["last_error"] is None else "%.0f" % result["last_error"],
                      settle,
                      "-" if result["settle_last"] is None else "%.0f" % result["settle_last"],
                      result["amplitude"], result["neighbor_amplitude"]))
    return "%s, neighbor %s, seed %d: %s (%.0f s)" % (
        result["pair"], start, result["seed"], figure, result["seconds"])


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return "%.0f" % low if round(low) == round(high) else "%.0f to %.0f" % (low, high)


def summarize_alone(results):
    offsets = sorted({abs(r["offset"]) for r in results})
    rates = [rate for rate in RATES if any(r["rate"] == rate for r in results)]
    for key, title in (("acquired", "Bits after the clear"), ("word", "Main words at the ports")):
        print("\n%s to the first of %d right decisions in a row, over seeds and both signs"
              % (title, CLEAN_BITS), flush=True)
        print("offset " + "".join("%26s" % ("%.2f Mbit/s" % (rate / 1e6)) for rate in rates))
        for offset in offsets:
            cells = []
            for rate in rates:
                group = [r for r in results if r["rate"] == rate and abs(r["offset"]) == offset]
                acquired = [r[key] for r in group if r[key] is not None]
                missed = len(group) - len(acquired)
                if not acquired:
                    cell = "none by bit %d" % min(r["limit"] for r in group)
                elif missed:
                    cell = "%s, %d of %d not" % (span(acquired), missed, len(group))
                else:
                    cell = "%s (median %.0f)" % (span(acquired), np.median(acquired))
                cells.append("%26s" % cell)
            print("%5.1f%% " % (offset * 100) + "".join(cells), flush=True)

    print("\nRuns acquired by bit 20 and by bit 100", flush=True)
    print("offset " + "".join("%26s" % ("%.2f Mbit/s" % (rate / 1e6)) for rate in rates))
    for offset in offsets:
        cells = []
        for rate in rates:
            group = [r["acquired"] for r in results
                     if r["rate"] == rate and abs(r["offset"]) == offset]
            early = [sum(bit is not None and bit <= limit for bit in group) for limit in (20, 100)]
            cells.append("%26s" % ("%d and %d of %d" % (early[0], early[1], len(group))))
        print("%5.1f%% " % (offset * 100) + "".join(cells), flush=True)

    print("\nBits after the clear to acquisition over all rates, seeds and both signs:"
          " share of starts acquired by then", flush=True)
    for offset in offsets:
        group = [r for r in results if abs(r["offset"]) == offset]
        acquired = sorted(r["acquired"] for r in group if r["acquired"] is not None)
        missed = len(group) - len(acquired)
        if not acquired:
            print("%5.1f%%  %d starts, none acquired" % (offset * 100, len(group)), flush=True)
            continue
        shares = []
        for share in (0.5, 0.9, 0.95, 0.99):
            needed = int(math.ceil(share * len(group)))
            shares.append("%.0f%% by %s" % (share * 100, "%d" % acquired[needed - 1]
                                             if needed <= len(acquired) else "-"))
        print("%5.1f%%  %d starts: %s, %s" % (
            offset * 100, len(group), ", ".join(shares),
            "all by %d" % acquired[-1] if not missed else
            "the acquired ones by %d, %d not acquired by bit %d" % (
                acquired[-1], missed, min(r["limit"] for r in group if r["acquired"] is None))),
            flush=True)


def summarize_neighbor(results):
    print("\nDesired bits from the neighbor lock flag's rise to %d right decisions in a row"
          % CLEAN_BITS, flush=True)
    names = [name for name in PAIRS if any(r["pair"] == name for r in results)]
    for arrives in (False, True):
        for name in names:
            group = [r for r in results if r["pair"] == name and r["arrives"] == arrives]
            rises = [r["rise"] for r in group if r["rise"] is not None]
            counts = [r["rises"] for r in group]
            settles = [r["settle"] for r in group if r["settle"] is not None]
            last = [r["settle_last"] for r in group if r["settle_last"] is not None]
            before = [r["errors_before"] for r in group if r["errors_before"] is not None]
            after = [r["errors_after"] for r in group if r["errors_after"] is not None]
            last_error = [r["last_error"] for r in group if r["last_error"] is not None]
            missed = sum(r["settle"] is None for r in group)
            print("%-10s %-15s flag after %s bits (%s rises), desired errors %s before and %s "
                  "after it (last %s bits after it), settled %s bits after the first rise "
                  "(%s after the last)%s"
                  % (name, "arrives" if arrives else "from the clear", span(rises), span(counts),
                     span(before), span(after), span(last_error), span(settles), span(last),
                     ", %d of %d not settled" % (missed, len(group)) if missed else ""),
                  flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", choices=("alone", "neighbor"))
    parser.add_argument("--seeds", type=int, default=len(SEEDS),
                        help="seeds a point: 1 to N alone, 19 to 18 + N with a neighbor")
    parser.add_argument("--offsets", default=",".join("%g" % (o * 100) for o in OFFSETS),
                        help="carrier offsets alone, in percent of the bit rate")
    parser.add_argument("--rates", default=",".join("%g" % (r / 1e6) for r in RATES),
                        help="bit rates alone, in Mbit/s, of: "
                        + ", ".join("%g" % (r / 1e6) for r in RATES))
    parser.add_argument("--bits", type=int, default=BITS, help="desired bits a run alone")
    parser.add_argument("--pairs", default=",".join(DEFAULT_PAIRS),
                        help="rate pairs with a neighbor, of: " + ", ".join(PAIRS))
    args = parser.parse_args()
    offsets = [float(text) / 100 for text in args.offsets.split(",")]
    rates = [rate for rate in RATES if "%g" % (rate / 1e6) in args.rates.split(",")]
    pairs = args.pairs.split(",")
    unknown = [name for name in pairs if name not in PAIRS]
    if len(rates) != len(args.rates.split(",")):
        parser.error("--rates takes only: " + ", ".join("%g" % (r / 1e6) for r in RATES))
    if unknown or args.seeds < 1:
        parser.error("unknown pair %s" % ", ".join(unknown) if unknown else "--seeds below 1")
    started = time.time()

    # longest runs first, so that the pool ends together
    alone = [(rate, sign * offset, seed, args.bits) for rate in rates for offset in offsets
             for sign in (1, -1) for seed in range(1, args.seeds + 1)]
    neighbor = [(name, seed, arrives) for name in pairs
                for seed in range(NEIGHBOR_SEEDS[0], NEIGHBOR_SEEDS[0] + args.seeds)
                for arrives in (False, True)]
    jobs = []
    if args.only != "neighbor":
        jobs += [(desired_alone, job) for job in sorted(alone, key=lambda job: job[0])]
    if args.only != "alone":
        jobs += [(with_neighbor, job) for job in neighbor]
    print("acquisition: %d runs on %d processes" % (len(jobs), args.jobs), flush=True)

    alone_results = []
    neighbor_results = []
    with multiprocessing.Pool(args.jobs) as pool:
        for count, (kind, result) in enumerate(pool.imap_unordered(run_job, jobs), 1):
            if kind == "alone":
                alone_results.append(result)
                line = describe_alone(result)
            else:
                neighbor_results.append(result)
                line = describe_neighbor(result)
            print("[%d/%d] %s" % (count, len(jobs), line), flush=True)

    if alone_results:
        summarize_alone(alone_results)
    if neighbor_results:
        summarize_neighbor(neighbor_results)
    print("\nacquisition: done in %.0f s" % (time.time() - started), flush=True)


def run_job(job):
    function, arguments = job
    return ("alone" if function is desired_alone else "neighbor"), function(arguments)


if __name__ == "__main__":
    main()
