#!/usr/bin/env python3
# Corner order of the block's timing models
#
# Each Liberty model of the hand-off views is written in a session with
# only its own corner loaded. With several corners loaded, the model writer
# gives the fast model the slow clock-to-output times, which hides hold
# misses at the next level. This check reads the slow, typical and fast
# models and fails unless every clock-to-output arc of every output is
# present in all three and is faster at each faster corner, and unless each
# model's operating point is the one that its name gives.

import argparse
import re
import sys

# Library name suffix: (voltage, temperature)
POINTS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}


class ViewError(Exception):
    pass


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ViewError("unbalanced braces after offset %d" % start)


def read_model(path, suffix):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError("%s: %s" % (path, error))
    name = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not name:
        raise ViewError("%s: no library group" % path)
    if not name.group(1).endswith(suffix):
        raise ViewError("%s: library %s is not the %s model" % (path, name.group(1), suffix))
    voltage, temperature = POINTS[suffix]
    for key, want in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(r"^\s*%s\s*:\s*([-\d.]+)\s*;" % key, text, re.M)
        if not found:
            raise ViewError("%s: no %s" % (path, key))
        if abs(float(found.group(1)) - want) > 1e-6:
            raise ViewError("%s: %s %s, not %s" % (path, key, found.group(1), want))
    arcs = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\].]+)\"?\s*\)", text):
        body = group_body(text, pin.end())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ViewError("%s: pin %s has no direction" % (path, pin.group(1)))
        if direction.group(1) != "output":
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = group_body(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", arc)
            if not kind or not related:
                raise ViewError("%s: pin %s has an arc without type or related pin"
                                % (path, pin.group(1)))
            if kind.group(1) != "rising_edge":
                continue
            for table in ("cell_rise", "cell_fall"):
                found = re.search(r"\b%s\s*\(" % table, arc)
                if not found:
                    raise ViewError("%s: pin %s has no %s" % (path, pin.group(1), table))
                values = re.search(r"values\s*\(\s*\"([^\"]+)\"", group_body(arc, found.end()))
                if not values:
                    raise ViewError("%s: pin %s %s has no values" % (path, pin.group(1), table))
                try:
                    first = float(values.group(1).split(",")[0])
                except ValueError:
                    raise ViewError("%s: pin %s %s: unreadable values" % (path, pin.group(1), table))
                arcs[(pin.group(1), related.group(1), table)] = first
    if not arcs:
        raise ViewError("%s: no clock-to-output arc" % path)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()
    try:
        models = [
            ("slow", read_model(args.slow, "slow_1p08V_125C")),
            ("typ", read_model(args.typ, "typ_1p20V_25C")),
            ("fast", read_model(args.fast, "fast_1p32V_m40C")),
        ]
    except ViewError as error:
        print("check_views: FAIL: %s" % error)
        return 1
    misses = []
    keys = set(models[0][1])
    for corner, arcs in models[1:]:
        if set(arcs) != keys:
            missing = sorted(keys.symmetric_difference(arcs))
            misses.append("%s: arcs differ from slow's, first %s" % (corner, missing[0]))
    for key in sorted(keys):
        values = [arcs.get(key) for _, arcs in models]
        if None in values:
            continue
        slow, typ, fast = values
        if not slow > typ > fast:
            misses.append("%s %s from %s: slow %.5f, typ %.5f, fast %.5f ns"
                          % (key[0], key[2], key[1], slow, typ, fast))
    worst = {corner: max(arcs.values()) for corner, arcs in models}
    print("check_views: %d clock-to-output arcs; latest slow %.3f, typ %.3f, fast %.3f ns"
          % (len(keys), worst["slow"], worst["typ"], worst["fast"]))
    for miss in misses[:20]:
        print("check_views: miss: %s" % miss)
    if misses:
        print("check_views: FAIL: %d arcs out of corner order" % len(misses))
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
