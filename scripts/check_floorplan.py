#!/usr/bin/env -S openroad -python -exit
# Floorplan and scan check

import argparse
import math
import os
import re
import sys

# run again inside OpenROAD, whose Python has the database module
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# plan targets
# A placed layout lies below the routed 56% because the clock tree and the
# timing repairs still add 15 to 20% of cell area.
ROUTED_BAND_PCT = (55.0, 57.0)
PLACED_BAND_PCT = (45.0, 56.0)
ASPECT_RANGE = (1.45, 1.55)
CORE_MARGIN_UM = 10.0
MACRO_GAP_UM = 5.0
HALO_UM = 5.0
TOP_SIGNAL_LAYER = "Metal5"
UNUSED_LAYER = "TopMetal2"
SCAN_CHAINS = 8
HCLK_CHAIN = 7
FIRST_STAGE = r"_sync\.meta\b"

# port groups by plan edge
PORT_EDGES = [
    ("samples", ["sample_valid", "sample_data*"], "west"),
    ("CLK clock and reset", ["clk", "rst_n"], "west"),
    ("test", ["scan_en", "test_mode", "scan_in*", "scan_out*"], "west"),
    ("decisions", ["dec_valid", "dec_data*", "dec_ready"], "east"),
    ("AHB-Lite", ["ahb_*"], "north"),
    ("HCLK clock and reset", ["hclk", "hresetn"], "north"),
]

# macro stacks from the north edge down to the south edge
BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SURVIVOR = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DELAY = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_COUNTS = {BANK: 8, TABLE: 1, SURVIVOR: 2, DELAY: 2}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in MACRO_COUNTS]

failures = []
open_items = []
PENDING_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
PENDING_PREFIX = "check_floorplan."


def read_pending():
    rows = {}
    if os.path.exists(PENDING_FILE):
        for line in open(PENDING_FILE):
            if line.startswith(PENDING_PREFIX):
                key, _, reason = line.rstrip("\n").partition(" ")
                rows[key[len(PENDING_PREFIX):]] = reason.strip()
    return rows


pending = read_pending()
pending_used = set()


def item_key(item):
    return re.sub(r"[^a-z0-9]+", "_", item.lower()).strip("_")


def report(item, passed, figure):
    listed = [key for key in pending if matches(item_key(item), [key])]
    if passed:
        word = "PASS"
    elif listed:
        # a miss listed in signoff/pending stays open, as in sign-off
        word = "OPEN"
        pending_used.update(listed)
        open_items.append(item)
    else:
        word = "FAIL"
        failures.append(item)
    print(f"{word} {item}: {figure}", flush=True)


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    epsilon = 1e-3
    return a[0] < b[2] - epsilon and a[2] > b[0] + epsilon and a[1] < b[3] - epsilon and a[3] > b[1] + epsilon


def gap_um(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def load(arguments):
    path = arguments.layout
    if not os.path.isfile(path):
        raise RuntimeError(f"missing layout {path}")
    db = odb.dbDatabase.create()
    if not path.endswith(".def"):
        print(f"reading {path}", flush=True)
        db = odb.read_db(db, path)
    else:
        for lef in LEFS + arguments.lef:
            if not os.path.exists(lef):
                raise RuntimeError(f"missing LEF {lef}")
            odb.read_lef(db, lef)
        print(f"reading {path}", flush=True)

        # refuse a cut file, on which the DEF reader aborts
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 200))
            if b"END DESIGN" not in handle.read():
                raise RuntimeError(f"{path} does not end with END DESIGN")
        odb.read_def(db.getTech(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError("no design in the database")
    return db.getChip().getBlock()


def is_fill(master):
    return master.isFiller() or master.getName().startswith("sg13g2_fill")


def check_outline(block, dbu, routed):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report("aspect ratio", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
           f"{aspect:.3f} ({width:.2f} x {height:.2f} um die, range {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    # check the margin, which snaps up to whole sites and rows
    site = block.getRows()[0].getSite() if block.getRows() else None
    steps = (site.getWidth() / dbu, site.getHeight() / dbu) if site else (0.0, 0.0)
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    limits = [steps[0], steps[1], steps[0], steps[1]]
    fits = all(CORE_MARGIN_UM - 0.01 <= m <= CORE_MARGIN_UM + step + 0.01 for m, step in zip(margins, limits))
    report("core margin", fits, "west, south, east, north " + ", ".join(f"{m:.2f}" for m in margins)
           + f" um (plan {CORE_MARGIN_UM}, rounded up to the site and row)")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not is_fill(master):
            cell_area += area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = ROUTED_BAND_PCT if routed else PLACED_BAND_PCT
    stage = "routed" if routed else "placed"
    report("utilization", low <= utilization <= high,
           f"{utilization:.2f}% ({cell_area:.0f} um2 of cells over {core_area:.0f} - {macro_area:.0f} um2, "
           f"{stage} range {low} to {high})")
    return die


def check_macros(block, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report("macro count", counts == MACRO_COUNTS,
           ", ".join(f"{counts.get(name, 0)} {name}" for name in MACRO_COUNTS))

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report("macros placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)} placed"
           + (f", unplaced {' '.join(unplaced)}" if unplaced else ""))

    # check keep-outs between macros
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    names = sorted(boxes)
    closest = (math.inf, "", "")
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            gap = gap_um(boxes[first], boxes[second])
            if gap < closest[0]:
                closest = (gap, first, second)
    if len(names) > 1:
        report("macro spacing", closest[0] >= MACRO_GAP_UM,
               f"closest {closest[0]:.2f} um between {closest[1]} and {closest[2]} (at least {MACRO_GAP_UM})")

    # check halos against rows and cells
    halos = {name: (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
             for name, box in boxes.items()}
    rows_inside = []
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        for name, halo in halos.items():
            if overlaps(box, halo):
                rows_inside.append(f"{row.getName()} in {name}")
                break
    report("rows outside halos", not rows_inside,
           f"{len(rows_inside)} rows inside a {HALO_UM} um macro halo" + (f", first {rows_inside[0]}" if rows_inside else ""))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, halo in halos.items():
            if overlaps(box, halo):
                intruders.append(f"{inst.getName()} in {name}")
                break
    report("cells outside halos", not intruders,
           f"{len(intruders)} standard cells inside a {HALO_UM} um macro halo" + (f", first {intruders[0]}" if intruders else ""))

    # check orientation by stack
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MX")]
    report("macro orientation R0 or MX", not wrong, f"{len(macros) - len(wrong)} of {len(macros)}"
           + (f", wrong {'; '.join(wrong[:4])}" if wrong else ""))
    check_stacks(macros, boxes, block, dbu)


def expect_orient(insts, orient, label):
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in insts if inst.getOrient() != orient]
    report(f"{label} orientation", bool(insts) and not wrong,
           f"{len(insts) - len(wrong)} of {len(insts)} {orient}" + (f", wrong {'; '.join(wrong)}" if wrong else ""))


def check_stacks(macros, boxes, block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    middle = (core[1] + core[3]) / 2
    by_master = {name: sorted((inst for inst in macros if inst.getMaster().getName() == name),
                              key=lambda inst: -boxes[inst.getName()][1]) for name in MACRO_COUNTS}

    # check north stack rows
    banks = by_master[BANK]
    north_row = banks[:4]
    second_row = banks[4:]
    expect_orient(north_row, "R0", "north bank row (pins down)")
    expect_orient(second_row, "MX", "second bank row (pins up)")
    if len(banks) == 8:
        rows_apart = min(boxes[i.getName()][1] for i in north_row) >= max(boxes[i.getName()][3] for i in second_row)
        report("north stack", rows_apart and min(boxes[i.getName()][1] for i in banks) > middle,
               f"bank rows in the north half, channel "
               f"{min(boxes[i.getName()][1] for i in north_row) - max(boxes[i.getName()][3] for i in second_row):.2f} um")

    # check phase table under the banks
    table = by_master[TABLE]
    expect_orient(table, "R0", "phase table (pins down)")
    if table and banks:
        below = boxes[table[0].getName()][3] <= min(boxes[i.getName()][1] for i in banks)
        report("phase table below the banks", below,
               f"top at {boxes[table[0].getName()][3]:.2f} um, banks from "
               f"{min(boxes[i.getName()][1] for i in banks):.2f} um")

    # check south stack rows
    survivors = by_master[SURVIVOR]
    delays = by_master[DELAY]
    expect_orient(survivors, "R0", "survivor row (pins down)")
    expect_orient(delays, "MX", "delay row on the south edge (pins up)")
    if survivors and delays:
        survivor_bottom = min(boxes[i.getName()][1] for i in survivors)
        delay_top = max(boxes[i.getName()][3] for i in delays)
        report("south stack", survivor_bottom >= delay_top and max(boxes[i.getName()][3] for i in survivors) < middle,
               f"rows in the south half, channel {survivor_bottom - delay_top:.2f} um")


def edge_of(box, die, tolerance):
    sides = []
    if box[0] - die[0] <= tolerance:
        sides.append("west")
    if die[2] - box[2] <= tolerance:
        sides.append("east")
    if box[1] - die[1] <= tolerance:
        sides.append("south")
    if die[3] - box[3] <= tolerance:
        sides.append("north")
    return sides


def check_pins(block, dbu, die, decision_edge):
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    seen = set()
    for label, patterns, edge in PORT_EDGES:
        if label == "decisions":
            edge = decision_edge
        members = [term for term in terms if matches(term.getName(), patterns)]
        wrong = []
        for term in members:
            seen.add(term.getName())
            pins = list(term.getBPins())
            if not pins:
                wrong.append(f"{term.getName()} unplaced")
                continue
            for pin in pins:
                for shape in pin.getBoxes():
                    sides = edge_of(box_um(shape, dbu), die, 1.0)
                    if edge not in sides:
                        wrong.append(f"{term.getName()} {'/'.join(sides) or 'inside'}")
        report(f"pins {label} on {edge} edge", bool(members) and not wrong,
               f"{len(members) - len(wrong)} of {len(members)}" + (f", off {'; '.join(wrong[:4])}" if wrong else ""))
    stray = sorted(term.getName() for term in terms if term.getName() not in seen)
    report("pins in a plan group", not stray, f"{len(terms) - len(stray)} of {len(terms)}"
           + (f", not in one {' '.join(stray[:6])}" if stray else ""))


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT, odb.dbWireDecoder.VIA,
                    odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    return layers


def read_settings(folder):
    if not os.path.isdir(folder):
        raise RuntimeError(f"missing flow folder {folder}")
    text = ""
    for path, _, names in os.walk(folder):
        for name in sorted(names):
            if name.endswith(".tcl"):
                with open(os.path.join(path, name)) as handle:
                    text += handle.read() + "\n"
    return {
        "signal_layers": re.findall(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text),
        "max_chains": re.findall(r"set_dft_config\b[^\n]*-max_chains\s+(\d+)", text),
        "clock_mixing": re.findall(r"set_dft_config\b[^\n]*-clock_mixing\s+(\S+)", text),
    }


def check_scan_settings(settings):
    chains = settings["max_chains"]
    mixing = settings["clock_mixing"]
    report("scan setting", chains == [str(SCAN_CHAINS)] and mixing == ["no_mix"],
           f"max_chains {' '.join(chains) or 'unset'}, clock_mixing {' '.join(mixing) or 'unset'} "
           f"(plan {SCAN_CHAINS} chains, each within one domain)")


def check_layers(block, settings):
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    unused = tech.findLayer(UNUSED_LAYER)

    # check the routing layer setting, in the database or else in the flow
    highest = block.getMaxRoutingLayer()
    if highest > 0:
        name = next(layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() == highest)
        report("routing layer setting", highest <= top, f"signals up to {name} in the database (at most {TOP_SIGNAL_LAYER})")
    elif settings["signal_layers"]:
        names = [spec.split("-")[-1] for spec in settings["signal_layers"]]
        levels = [tech.findLayer(name).getRoutingLevel() if tech.findLayer(name) else 99 for name in names]
        report("routing layer setting", max(levels) <= top,
               f"signals up to {', '.join(names)} in the flow (at most {TOP_SIGNAL_LAYER})")
    else:
        report("routing layer setting", False, "neither the database nor the flow sets the signal layers")

    # check signal wires and port pins
    high = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net)
        if layers:
            routed += 1
        for name in layers:
            layer = tech.findLayer(name)
            if layer.getRoutingLevel() > top:
                high.append(f"{net.getName()} {name}")
                break
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.append(f"pin {term.getName()} {layer.getName()}")
    report("signals at most on " + TOP_SIGNAL_LAYER, not high,
           f"{routed} routed nets and every port pin checked" + (f", above it {'; '.join(high[:4])}" if high else ""))

    # check that nothing uses the top's layer
    used = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() == unused:
                    used.append(net.getName())
                    break
        if net.getName() not in used and UNUSED_LAYER in wire_layers(net):
            used.append(net.getName())
    for term in block.getBTerms():
        for pin in term.getBPins():
            if any(shape.getTechLayer() == unused for shape in pin.getBoxes()):
                used.append(f"pin {term.getName()}")
    report(f"{UNUSED_LAYER} unused", not used, f"{len(used)} nets or pins on it" + (f": {' '.join(used[:4])}" if used else ""))
    return routed > 0


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_flop(master):
    # clock gates are sequential too, but drive GCLK
    return (master.isSequential() and not master.isBlock() and master.findMTerm("CLK") is not None
            and master.findMTerm("GCLK") is None)


def is_scan_flop(master):
    return is_flop(master) and master.findMTerm("SCD") is not None


def is_repeater(inst):
    # one signal input and one output, with no clock: buffers, inverters and delay cells
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def loads_through_repeaters(net):
    # scan inputs and ports that the net reaches through buffers and inverters
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                found.append(term)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif is_repeater(inst):
                pending.append(inst.getFirstOutput().getNet())
    return found


def clock_root(inst):
    # port that clocks an instance, through the tree and the clock gates
    iterm = inst.findITerm("CLK")
    for _ in range(200):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        for term in net.getBTerms():
            return term.getName()
        source = driver_of(net)
        if source is None:
            return None
        cell = source.getInst()
        if cell.getMaster().findMTerm("GCLK") is not None:
            iterm = cell.findITerm("CLK")
        elif is_repeater(cell):
            iterm = next(i for i in cell.getITerms() if i.isInputSignal())
        else:
            return None
    return None


def check_chains(block, before_scan):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
    report("every flop a scan flop", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)}"
           + (f", plain {' '.join(plain[:4])}" if plain else ""))

    inputs = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())),
                    key=lambda term: int(re.search(r"\d+", term.getName()).group()))
    stitched = [term for term in inputs if term.getNet() is not None and loads_through_repeaters(term.getNet())]
    if not stitched:
        # the scan stage stitches the chains after placement: a database from
        # before it passes only when it says so, and only with no chain at all
        report("scan chains", before_scan,
               f"not stitched (no scan_in of {len(inputs)} reaches a scan flop)"
               + (", as expected before the scan stage" if before_scan else ""))
        return
    if before_scan:
        report("scan chains", False, f"{len(stitched)} scan inputs reach a flop in a database said to be from "
               "before the scan stage")
        return
    report("scan chain count", len(inputs) == SCAN_CHAINS and len(stitched) == SCAN_CHAINS,
           f"{len(stitched)} stitched of {len(inputs)} scan inputs (plan {SCAN_CHAINS})")

    on_chain = set()
    lengths = []
    for term in inputs:
        index = int(re.search(r"\d+", term.getName()).group())
        problems = []
        length = 0
        clocks = set()
        loads = loads_through_repeaters(term.getNet()) if term.getNet() is not None else []
        end = None
        last = None
        while True:
            if len(loads) != 1:
                problems.append(f"{len(loads)} scan loads after {length} flops")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                end = load.getName()
                break
            inst = load.getInst()
            if inst.getName() in on_chain:
                problems.append(f"{inst.getName()} twice")
                break
            on_chain.add(inst.getName())
            last = inst.getName()
            length += 1
            clocks.add(clock_root(inst))
            loads = []
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    loads += loads_through_repeaters(output.getNet())
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end or 'nothing'}")
        if last is not None and re.search(FIRST_STAGE, last):
            problems.append(f"ends on the synchronizer stage {last}")
        wanted = "hclk" if index == HCLK_CHAIN else "clk"
        if clocks != {wanted}:
            problems.append(f"clocked by {' '.join(sorted(str(c) for c in clocks))}, plan {wanted}")
        lengths.append(length)
        report(f"scan chain {index}", not problems, f"{length} flops on {wanted}"
               + (f", {'; '.join(problems)}" if problems else ""))
    left = len(flops) - len(on_chain)
    report("every flop on a chain", left == 0, f"{len(on_chain)} of {len(flops)} on chains, longest {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed Etching-ACD database to its floorplan.")
    parser.add_argument("layout", help="an OpenROAD database, or a DEF read with the kit's LEF files")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for a DEF")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"),
                        help="the flow folder whose settings are checked")
    parser.add_argument("--decision-edge", default="east", choices=["east", "south"])
    parser.add_argument("--before-scan", action="store_true",
                        help="the database is from before the scan stage, so no chain may be stitched yet")
    arguments = parser.parse_args()

    try:
        block = load(arguments)
        dbu = block.getDbUnitsPerMicron()
        print(f"design {block.getName()}, {len(block.getInsts())} instances", flush=True)
        settings = read_settings(arguments.flow)
        check_scan_settings(settings)
        routed = check_layers(block, settings)
        die = check_outline(block, dbu, routed)
        check_macros(block, dbu)
        check_pins(block, dbu, die, arguments.decision_edge)
        check_chains(block, arguments.before_scan)
    except Exception as error:
        report("read", False, f"{type(error).__name__}: {error}")

    # a pending row under which nothing fails must be removed
    for key in sorted(set(pending) - pending_used):
        report(f"pending row {PENDING_PREFIX}{key}", False, "nothing under it fails")

    if failures:
        print(f"{len(failures)} failed, {len(open_items)} open", flush=True)
    elif open_items:
        print(f"floorplan check open: {len(open_items)} items listed in signoff/pending", flush=True)
    else:
        print("floorplan check passed", flush=True)
    sys.exit(1 if failures else 0)


main()
