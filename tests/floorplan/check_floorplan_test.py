#!/usr/bin/env python3
# Floorplan check on faulty layouts

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLACED = os.path.join(ROOT, "build", "flow", "place.def")
WORK = os.path.join(ROOT, "build", "constraints", "floorplan_faults")


def run_check(def_file):
    command = ["python3", CHECK, def_file]
    result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=1200)
    items = {}
    for line in result.stdout.splitlines():
        found = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if found:
            items[found.group(2)] = (found.group(1), found.group(3))
    return result.returncode, items


def component(text, master, orient=None, place=None):
    # change the first placed instance of a master
    pattern = re.compile(r"(- \S+ " + master + r" \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)")
    found = pattern.search(text)
    if not found:
        raise RuntimeError(f"no placed {master}")
    x, y = int(found.group(2)), int(found.group(3))
    if place:
        x, y = place(x, y)
    replaced = f"{found.group(1)}{x} {y}{found.group(4)}{orient or found.group(5)}{found.group(6)}"
    return text[:found.start()] + replaced + text[found.end():]


def move_pin_north(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)), int(die.group(2))
    pattern = re.compile(r"(- dec_valid \+ NET dec_valid .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.S)
    found = pattern.search(text)
    if not found:
        raise RuntimeError("no placed dec_valid pin")
    replaced = f"{found.group(1)}{width // 2} {height}{found.group(4)}S"
    return text[:found.start()] + replaced + text[found.end():]


def crowd_survivors(text):
    # put the second survivor macro 2 um from the first
    pattern = re.compile(r"- \S+ RM_IHPSG13_2P_256x32_c2_bm_bist \+ \w+ \( (-?\d+) (-?\d+) \)")
    first = [(int(m.group(1)), int(m.group(2))) for m in pattern.finditer(text)]
    if len(first) != 2:
        raise RuntimeError("expected two survivor macros")
    left = min(first)
    right = max(first)
    width = 702830
    second = pattern.sub(lambda m: m.group(0) if (int(m.group(1)), int(m.group(2))) != right
                         else m.group(0).replace(f"( {right[0]} ", f"( {left[0] + width + 2000} "), text)
    return second


FAULTS = [
    ("rotated bank", lambda text: component(text, "RM_IHPSG13_1P_512x32_c2_bm_bist", orient="S"),
     "macro orientation R0 or MX"),
    ("mirrored phase table", lambda text: component(text, "RM_IHPSG13_1P_256x32_c2_bm_bist", orient="FS"),
     "phase table (pins down) orientation"),
    ("decision pin on the north edge", move_pin_north, "pins decisions on east edge"),
    ("survivors 2 um apart", crowd_survivors, "macro spacing"),
    ("truncated file", lambda text: text[:len(text) // 2], "read"),
]


def main():
    placed = sys.argv[1] if len(sys.argv) > 1 else PLACED
    passed = 0
    failed = 0
    if not os.path.exists(placed):
        print(f"FAIL no placed layout at {placed}")
        print("0 passed, 1 failed")
        sys.exit(1)
    os.makedirs(WORK, exist_ok=True)

    # check the layout as placed
    print(f"checking {placed}", flush=True)
    _, clean = run_check(placed)
    with open(placed) as handle:
        text = handle.read()

    # check each faulty copy
    for name, edit, item in FAULTS:
        path = os.path.join(WORK, re.sub(r"\W+", "_", name) + ".def")
        with open(path, "w") as handle:
            handle.write(edit(text))
        code, items = run_check(path)

        # a fault counts as caught where its item fails and reads otherwise than as placed
        state, figure = items.get(item, ("absent", ""))
        clean_state, clean_figure = clean.get(item, ("PASS", "") if item == "read" else ("absent", ""))
        caught = code != 0 and state == "FAIL" and (clean_state == "PASS" or figure != clean_figure)
        print(f"{'PASS' if caught else 'FAIL'} {name}: exit {code}, {item} {state} {figure} "
              f"(as placed {clean_state} {clean_figure})", flush=True)
        if caught:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
