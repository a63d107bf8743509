#!/usr/bin/env -S openroad -python -exit
"""Names the cells under the gates that a strict antenna report marks.

Reads the report of scripts/strict_antenna.py (antenna.lyrdb) and a
database, and prints for each marked gate, once, its largest cumulative
ratio, the instance that holds it and, for an SRAM, the signal pin nearest
to it along the macro's pin edge, with that pin's net. The pin is a guess
by place, since the gate lies inside the macro; the check itself does not
depend on this listing.

usage: antenna_places.py REPORT.lyrdb DATABASE.odb
"""

import os
import re
import sys
import xml.etree.ElementTree as ET

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


def markers(path):
    gates = {}
    root = ET.parse(path).getroot()
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category.startswith("Ant.b_"):
            continue
        center = None
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(?:polygon|box): \(([-\d.,;() ]+)\)", text)
            number = re.match(r"\[#(sum_m1_\w+|m1_ratio)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(v) for v in p.split(",")) for p in shape.group(1).split(";") if "," in p]
                center = (round((min(p[0] for p in points) + max(p[0] for p in points)) / 2, 3),
                          round((min(p[1] for p in points) + max(p[1] for p in points)) / 2, 3))
            elif number:
                ratio = max(ratio, float(number.group(2)))
        if center is None:
            raise SystemExit(f"a marker of {category} has no shape")
        gates[center] = max(gates.get(center, 0.0), ratio)
    return gates


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    gates = markers(sys.argv[1])
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = [(inst, inst.getBBox()) for inst in block.getInsts()]
    for (x, y), ratio in sorted(gates.items(), key=lambda e: -e[1]):
        px, py = int(round(x * dbu)), int(round(y * dbu))
        found = [inst for inst, box in insts
                 if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()
                 and not inst.getMaster().isFiller()]
        if not found:
            print(f"{ratio:8.1f}  ({x:.3f}, {y:.3f})  no cell")
            continue
        inst = found[0]
        text = f"{ratio:8.1f}  ({x:.3f}, {y:.3f})  {inst.getName()} ({inst.getMaster().getName()})"
        if inst.getMaster().isBlock():
            best = None
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL" or iterm.getNet() is None:
                    continue
                box = iterm.getBBox()
                distance = abs((box.xMin() + box.xMax()) / 2 - px)
                if best is None or distance < best[0]:
                    best = (distance, iterm)
            if best:
                iterm = best[1]
                text += (f", nearest pin {iterm.getMTerm().getName()} ({best[0] / dbu:.1f} um along the edge)"
                         f" on {iterm.getNet().getName()}")
        print(text)


if __name__ == "__main__":
    main()
