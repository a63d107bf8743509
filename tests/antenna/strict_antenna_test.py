#!/usr/bin/env python3
"""Strict antenna check on two small layouts that this test draws.

Both hold one gate of 0.5 um2 (GatPoly over Activ) whose poly joins, through
Cont, Metal1 and Via1, a Metal2 plate of 200 um2: a ratio of 400 at Metal2.
In 'joined_high' a diffusion of 1 um2 joins the plate only through Via2 and
Metal3, which the kit's deck takes as a protection and the strict copy does
not, so the check must fail on rule Ant.b_Metal2. In 'joined_low' the same
diffusion joins the gate's Metal1, so the check must pass. In 'below_limit'
the plate is smaller, a ratio of 159 joined only by Metal3: the check must
pass, and list the gate when asked to list ratios from 100. The layouts are
written to build/antenna_test/ by KLayout each time the test runs.
"""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "strict_antenna.py")
DRAW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "draw_case.py")
WORK = os.path.join(ROOT, "build", "antenna_test")


def draw(case):
    out = os.path.join(WORK, f"{case}.gds")
    result = subprocess.run(["klayout", "-b", "-r", DRAW, "-rd", f"case={case}", "-rd", f"out={out}"],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=300)
    if result.returncode != 0 or not os.path.isfile(out):
        print(result.stdout + result.stderr)
        raise SystemExit(f"FAIL drawing {case}: exit {result.returncode}")
    return out


def check(gds, case, *extra):
    result = subprocess.run([sys.executable, CHECK, gds, "--top", "antenna_case", "--work",
                             os.path.join(WORK, case), "--threads", "1", "--timeout-min", "10", *extra],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=900)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def main():
    os.makedirs(WORK, exist_ok=True)
    failed = 0
    status, text = check(draw("joined_high"), "joined_high")
    if status == 0:
        print("FAIL joined_high: the check passed a gate that only Metal3 protects")
        failed += 1
    elif "Ant.b_Metal2     1 violations" not in text:
        print("FAIL joined_high: the check failed, but not with one marker of Ant.b_Metal2")
        failed += 1
    else:
        print("PASS joined_high: the check fails on Ant.b_Metal2")
    status, text = check(draw("joined_low"), "joined_low")
    if status != 0:
        print("FAIL joined_low: the check failed on a gate that Metal1 protects")
        failed += 1
    else:
        print("PASS joined_low: the check passes")
    gds = draw("below_limit")
    status, text = check(gds, "below_limit")
    if status != 0 or "listed below" in text:
        print("FAIL below_limit: the check failed or listed a ratio under the deck's own threshold")
        failed += 1
    else:
        print("PASS below_limit: the check passes")
    status, text = check(gds, "below_limit_listed", "--list-above", "100")
    if status != 0 or "Ant.b_Metal2     0 violations, 1 listed below 200" not in text:
        print("FAIL below_limit listed from 100: the check failed, or did not list the gate")
        failed += 1
    else:
        print("PASS below_limit listed from 100: the check passes and lists the gate")
    print(f"{4 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
