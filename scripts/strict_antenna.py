#!/usr/bin/env python3
"""Strict antenna check of a GDS by a run-time copy of the kit's antenna deck.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
takes a net as protected at every metal once any diffusion joins it at any
metal, so a gate whose wire reaches its driver only through a higher metal
passes. The sign-off command's antenna check reads check_antennas, which sees
of an SRAM only what its LEF states. This check writes a copy of the kit's
deck in which each metal counts against the gates unless a diffusion of more
than 0.16 um2 joins them by that metal and those below it, and runs it on the
whole GDS, the SRAMs' own metal and gates included. Rule Ant.b then holds each
gate's cumulative metal area to 200 times its gate area (the technology LEF's
ANTENNACUMAREARATIO), with no diode allowance. The copy is made by the
substitutions that 'signoff help closing' gives for the kit (section
ihp-sg13g2); each must match the kit's deck, or the check fails.

With --list-above R the copy reports Ant.b at R instead of 200, so that the
gates between R and the limit are listed with their ratios; this check still
judges each of them against 200, by the cumulative ratio of the marker's own
metal, which the deck writes into the report. Every marker of another rule
fails.

The check fails when KLayout exits with an error or does not finish within
the time-out, when the report is missing, cannot be parsed, lacks a category
of rule Ant.b or holds a marker of Ant.b without its ratio, and when a marker
is a violation.

usage: strict_antenna.py GDS --top CELL --work DIR [--threads N] [--timeout-min M] [--list-above R]
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

LIMIT = 200.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# the deck's cumulative ratio of each metal
CUMULATIVE = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))

# (pattern, replacement, expected number of matches): the substitutions of
# 'signoff help closing', section ihp-sg13g2
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]


def fail(message):
    print(f"FAIL strict antenna: {message}")
    sys.exit(1)


def write_deck(kit_deck, deck_dir, out, list_above):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    substitutions = list(SUBSTITUTIONS)
    substitutions.append((r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", 1))
    if list_above is not None:
        substitutions.append((r"ant_b_ratio = drc_rules\['Ant_b'\]\.to_f", f"ant_b_ratio = {list_above:.6g}", 1))
    for pattern, replacement, expected in substitutions:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's deck has {count} matches of '{pattern}', where the copy expects {expected}")
    with open(out, "w") as file:
        file.write(text)


def read_report(path):
    """Categories of the report with their markers: {name: [(center, {key: value}), ...]}"""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    categories = {}

    def walk(element, prefix):
        for category in element.findall("category"):
            name = category.findtext("name")
            if name is None:
                fail("the report has a category without a name")
            categories.setdefault(prefix + name, [])
            inner = category.find("categories")
            if inner is not None:
                walk(inner, prefix + name + ".")

    tops = root.find("categories")
    items = root.find("items")
    if tops is None or items is None:
        fail("the report has no category or item list")
    walk(tops, "")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            fail(f"a marker names the unknown category '{category}'")
        center = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(?:polygon|box): \(([-\d.,;() ]+)\)", text)
            number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(v) for v in point.split(",")) for point in re.split(r";", shape.group(1))
                          if "," in point]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif number:
                try:
                    values[number.group(1)] = float(number.group(2))
                except ValueError:
                    fail(f"cannot read the value '{text}' of a marker of {category}")
        categories[category].append((center, values))
    return categories


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout-min", type=float, default=180.0)
    parser.add_argument("--list-above", type=float, default=None,
                        help="report Ant.b from this ratio, judging each marker against 200")
    parser.add_argument("--show", type=int, default=20, help="markers printed for each category")
    args = parser.parse_args()
    if args.list_above is not None and not 0 < args.list_above <= LIMIT:
        fail(f"--list-above must lie above 0 and at most {LIMIT:.0f}")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    write_deck(os.path.join(deck_dir, "antenna.drc"), deck_dir, deck, args.list_above)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout_min * 60).returncode
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish within {args.timeout_min:.0f} minutes (log {log})")
        except OSError as error:
            fail(f"cannot run KLayout: {error}")
    seconds = time.time() - start
    if status != 0:
        fail(f"KLayout exited with {status} after {seconds:.0f} s (log {log})")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report (log {log})")

    categories = read_report(report)
    missing = [f"Ant.b_{metal}" for metal in METALS if f"Ant.b_{metal}" not in categories]
    if missing:
        fail(f"the report lacks the categories {', '.join(missing)}")

    violations = 0
    listed = 0
    worst = []
    bad_gates = set()
    for name in sorted(categories):
        markers = categories[name]
        metal = name[len("Ant.b_"):] if name.startswith("Ant.b_") else None
        judged = []
        for center, values in markers:
            if metal is None:
                judged.append((True, None, center))
                continue
            key = CUMULATIVE[metal]
            if key not in values:
                fail(f"a marker of {name} at {center} has no ratio {key}")
            ratio = values[key]
            judged.append((ratio >= LIMIT, ratio, center))
            worst.append((ratio, name, center))
        bad = [entry for entry in judged if entry[0]]
        below = [entry for entry in judged if not entry[0]]
        bad_gates.update(entry[2] for entry in bad)
        violations += len(bad)
        listed += len(below)
        print(f"{name:16s} {len(bad)} violations" + (f", {len(below)} listed below {LIMIT:.0f}" if below else ""))
        for _, ratio, center in sorted(bad, key=lambda e: -(e[1] or 0))[:args.show]:
            where = f"at ({center[0]:.3f}, {center[1]:.3f}) um" if center else "without a shape"
            print(f"    violation {where}" + (f": ratio {ratio:.1f}" if ratio is not None else ""))
        if len(bad) > args.show:
            print(f"    ... {len(bad) - args.show} more violations")
    if worst:
        print("highest cumulative ratios reported (gate, metal):")
        seen = set()
        for ratio, name, center in sorted(worst, key=lambda e: -e[0]):
            if center in seen:
                continue
            seen.add(center)
            print(f"    {ratio:8.1f}  {name[6:]:10s} gate at ({center[0]:.3f}, {center[1]:.3f}) um")
            if len(seen) >= args.show:
                break
    threshold = f", Ant.b listed from {args.list_above:g}" if args.list_above is not None else ""
    print(f"strict antenna deck on {args.gds}: {len(categories)} categories{threshold}, "
          f"{violations} violations on {len(bad_gates)} gate shapes, {listed} markers below the limit, {seconds:.0f} s")
    if violations > 0:
        fail(f"{violations} violations on {len(bad_gates)} gate shapes")
    print("PASS strict antenna: no violation")


if __name__ == "__main__":
    main()
