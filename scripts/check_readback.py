#!/usr/bin/env python3
# Read-back of the block's hand-off views

import argparse
import re
import sys

# Port interfaces and the clock of each budget
INTERFACES = [
    ("samples", "input", "clk", r"sample_valid|sample_data\[\d+\]"),
    ("dec_ready", "input", "clk", r"dec_ready"),
    ("decisions", "output", "clk", r"dec_valid|dec_data\[\d+\]"),
    ("AHB inputs", "input", "hclk",
     r"ahb_(sel|addr\[\d+\]|trans\[\d+\]|write|size\[\d+\]|burst\[\d+\]|prot\[\d+\]|wdata\[\d+\]|ready)"),
    ("AHB outputs", "output", "hclk", r"ahb_(readyout|resp|rdata\[\d+\])"),
    ("hresetn", "input", "hclk", r"hresetn"),
    ("scan inputs", "input", "clk", r"scan_in\[[0-6]\]"),
    ("scan inputs", "input", "hclk", r"scan_in\[7\]"),
    ("scan outputs", "output", "clk", r"scan_out\[[0-6]\]"),
    ("scan outputs", "output", "hclk", r"scan_out\[7\]"),
    ("clocks and static inputs", "input", "", r"clk|hclk|scan_en|test_mode"),
]

# Leave rst_n out of the timing comparison. Its one bound is a set_max_delay
# that ignores clock latency, which the model writer turns into a setup arc
# against clk that counts it.
NOT_COMPARED = {"rst_n": "a set_max_delay of one period that ignores clock latency"}

# Read-back slack minus flat slack, in ns. Without derates in either
# session the model must agree with the layout to NOMINAL_NS. With the
# sign-off derates the model reads inputs better and outputs worse, because
# its setup and hold constraints carry no derate while the flat timing
# derates the clock insertion on both sides. The bands bound that
# difference at each corner, and a top takes the upper figure off the input
# slack that it reads from the model.
NOMINAL_NS = 0.075
OCV_BANDS = {
    "slow": {"input": (-0.075, 0.45), "output": (-0.20, 0.075)},
    "typ": {"input": (-0.075, 0.30), "output": (-0.15, 0.075)},
    "fast": {"input": (-0.075, 0.20), "output": (-0.10, 0.075)},
}

# Pin and shape positions agree to half a database unit
GRID_UM = 0.0005


class ReadbackError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadbackError("%s: %s" % (path, error))


def interface_of(name):
    for label, direction, clock, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return label, direction, clock
    raise ReadbackError("port %s belongs to no known interface" % name)


# Timing

def read_slack(path):
    means = {}
    slack = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "mean_clock_arrival" and len(fields) == 3:
            means[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) == 6 and fields[1] in ("ocv", "nominal"):
            derate, direction, name = fields[1:4]
            values = tuple(None if value == "-" else float(value) for value in fields[4:6])
            slack[(derate, name)] = (direction, values)
        else:
            raise ReadbackError("%s:%d: unreadable line: %s" % (path, number, line))
    if set(means) != {"clk", "hclk"} or not slack:
        raise ReadbackError("%s: no mean clock arrivals or no port slack" % path)
    return means, slack


def compare_corner(corner, flat_path, readback_path):
    flat_means, flat = read_slack(flat_path)
    readback_means, readback = read_slack(readback_path)
    misses = []
    for clock, mean in flat_means.items():
        if abs(readback_means[clock] - mean) > 0.00005:
            misses.append("%s: the top's %s arrives at %.4f ns, not the flat mean %.4f ns"
                          % (corner, clock, readback_means[clock], mean))
    if set(flat) != set(readback):
        missing = sorted(set(flat).symmetric_difference(readback))
        misses.append("%s: ports differ between the flat and the read-back, first %s %s"
                      % (corner, missing[0][1], "(flat only)" if missing[0] in flat else "(read-back only)"))

    # Collect each interface's figures and hold each port to its band
    rows = {}
    notes = []
    for key in sorted(set(flat) & set(readback)):
        derate, name = key
        direction, flat_values = flat[key]
        if readback[key][0] != direction:
            misses.append("%s: %s is an %s in the flat session and an %s in the read-back"
                          % (corner, name, direction, readback[key][0]))
            continue
        if name in NOT_COMPARED:
            if derate == "ocv":
                notes.append("check_readback: %s %s not compared: flat %+.3f, read-back %+.3f ns setup"
                             % (corner, name, flat_values[0], readback[key][1][0]))
            continue
        label, expected, clock = interface_of(name)
        if direction != expected:
            misses.append("%s: %s is an %s, not an %s" % (corner, name, direction, expected))
            continue
        low, high = (-NOMINAL_NS, NOMINAL_NS) if derate == "nominal" else OCV_BANDS[corner][direction]
        for side, flat_slack, readback_slack in zip(("setup", "hold"), flat_values, readback[key][1]):
            if flat_slack is None and readback_slack is None:
                continue
            if flat_slack is None or readback_slack is None:
                misses.append("%s %s %s %s: timed in the %s only"
                              % (corner, derate, name, side, "flat session" if readback_slack is None else "read-back"))
                continue
            difference = readback_slack - flat_slack
            row = rows.setdefault((label, clock, derate, side), [])
            row.append((flat_slack, readback_slack, difference))
            if not low <= difference <= high:
                misses.append("%s %s %s %s: flat %+.3f, read-back %+.3f ns, difference %+.3f outside %+.3f to %+.3f ns"
                              % (corner, derate, name, side, flat_slack, readback_slack, difference, low, high))
    return flat_means, rows, notes, misses


def check_timing(args):
    misses = []
    for corner, flat_path, readback_path in args.corner:
        if corner not in OCV_BANDS:
            raise ReadbackError("no corner %s, only %s" % (corner, ", ".join(OCV_BANDS)))
        means, rows, notes, corner_misses = compare_corner(corner, flat_path, readback_path)
        misses.extend(corner_misses)
        print("check_readback: %s, mean clock arrival clk %.3f ns, hclk %.3f ns (%s)"
              % (corner, means["clk"], means["hclk"], flat_path))
        order = [(label, clock) for label, direction, clock, pattern in INTERFACES]
        for (label, clock, derate, side), values in sorted(
                rows.items(), key=lambda item: (item[0][2] != "ocv", order.index(item[0][:2]), item[0][3] != "setup")):
            differences = [value[2] for value in values]
            print("check_readback: %s %-7s %-13s %-4s %-5s %3d ports: flat %+7.3f, read-back %+7.3f ns, "
                  "difference %+.3f to %+.3f ns"
                  % (corner, derate, label, clock, side, len(values), min(value[0] for value in values),
                     min(value[1] for value in values), min(differences), max(differences)))
        for note in notes:
            print(note)
    print("check_readback: not compared, by reason: %s" % ", ".join("%s, %s" % item for item in NOT_COMPARED.items()))
    return misses


# Pins

def read_lef(path, top):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != top:
        raise ReadbackError("%s: no macro %s" % (path, top))
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*FOREIGN\s+\S+\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size or not origin:
        raise ReadbackError("%s: macro %s has no SIZE or FOREIGN origin" % (path, top))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        if not direction or not use:
            raise ReadbackError("%s: pin %s has no DIRECTION or USE" % (path, name))
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1).lower(),
                      "shapes": layer_rects(pin_body, path, name)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))),
            "pins": pins,
            "obstructions": layer_rects(obstruction.group(1), path, "OBS") if obstruction else []}


def layer_rects(body, path, owner):
    shapes = []
    layer = None
    tokens = body.replace(";", " ; ").split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            index = tokens.index(";", index) + 1
        elif token == "RECT":
            values = tokens[index + 1:index + 6]
            if layer is None or len(values) != 5 or values[4] != ";":
                raise ReadbackError("%s: %s has a RECT without a layer or four numbers" % (path, owner))
            shapes.append((layer,) + tuple(round(float(value), 3) for value in values[:4]))
            index += 6
        elif token in ("PORT", "END", ";"):
            index += 1
        elif token in ("DIRECTION", "USE", "SHAPE"):
            index = tokens.index(";", index) + 1
        else:
            raise ReadbackError("%s: %s has an unread statement %s" % (path, owner, token))
    return shapes


def read_gds_pins(path):
    found = {"outline": [], "pins": {}, "labels": [], "extents": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            if fields[0] == "outline" and len(fields) == 5:
                found["outline"].append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "pin" and len(fields) == 7:
                found["pins"].setdefault(fields[2], []).append(
                    (fields[1],) + tuple(round(float(value), 3) for value in fields[3:]))
            elif fields[0] == "label" and len(fields) == 5:
                found["labels"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "extent" and len(fields) == 6:
                found["extents"][fields[1]] = tuple(float(value) for value in fields[2:])
            else:
                raise ValueError
        except ValueError:
            raise ReadbackError("%s:%d: unreadable line: %s" % (path, number, line))
    if len(found["outline"]) != 1 or not found["pins"]:
        raise ReadbackError("%s: not one outline, or no pin shapes" % path)
    return found


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ReadbackError("unbalanced braces after offset %d" % start)


def read_liberty_pins(path):
    text = read_text(path)
    pins = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\].]+)\"?\s*\)", text):
        direction = re.search(r"direction\s*:\s*(\w+)", group_body(text, pin.end()))
        if not direction:
            raise ReadbackError("%s: pin %s has no direction" % (path, pin.group(1)))
        pins[pin.group(1)] = direction.group(1)
    supplies = {}
    for pin in re.finditer(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text):
        kind = re.search(r"pg_type\s*:\s*primary_(power|ground)\s*;", group_body(text, pin.end()))
        if not kind:
            raise ReadbackError("%s: supply pin %s is no primary power or ground" % (path, pin.group(1)))
        supplies[pin.group(1)] = kind.group(1)
    if not pins:
        raise ReadbackError("%s: no pins" % path)
    return pins, supplies


def inside(box, outer):
    return (box[0] >= outer[0] - GRID_UM and box[1] >= outer[1] - GRID_UM
            and box[2] <= outer[2] + GRID_UM and box[3] <= outer[3] + GRID_UM)


def centre(rect):
    return ((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2)


def edges_of(rect, width, height):
    touched = []
    if rect[1] <= GRID_UM:
        touched.append("west")
    if rect[3] >= width - GRID_UM:
        touched.append("east")
    if rect[2] <= GRID_UM:
        touched.append("south")
    if rect[4] >= height - GRID_UM:
        touched.append("north")
    return touched


def check_pins(args):
    lef = read_lef(args.lef, args.top)
    gds = read_gds_pins(args.gds_pins)
    misses = []
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}

    # Compare the outline and origin
    outline = gds["outline"][0]
    if lef["origin"] != (0.0, 0.0) or not all(abs(a - b) <= GRID_UM for a, b in zip(outline, (0, 0, width, height))):
        misses.append("outline: LEF %.3f x %.3f um at %s, GDS %s" % (width, height, lef["origin"], outline))
    print("check_readback: outline %.3f x %.3f um in the LEF and the GDS" % (width, height))

    # Name each GDS pin shape by the label on it, or else by its net, since
    # a port joined to its driver by an assignment keeps the driver's net
    named = {}
    renamed = []
    labelled = set()
    for net, rects in gds["pins"].items():
        for rect in rects:
            labels = sorted({name for layer, name, x, y in gds["labels"]
                             if layer == rect[0] and inside((x, y, x, y), rect[1:])})
            if len(labels) > 1:
                misses.append("GDS pin shape %s of net %s carries labels %s" % (rect, net, ", ".join(labels)))
                continue
            name = labels[0] if labels else net
            if name != net:
                renamed.append("%s (net %s)" % (name, net))
            named.setdefault(name, []).append(rect)
            labelled.update(labels)
    for layer, name, x, y in gds["labels"]:
        if name not in named or not any(rect[0] == layer and inside((x, y, x, y), rect[1:]) for rect in named[name]):
            misses.append("GDS label %s on %s at (%.3f, %.3f) lies on no pin shape" % (name, layer, x, y))
    for name in sorted(set(lef["pins"]) - labelled):
        misses.append("pin %s has no GDS label on its shapes" % name)
    if renamed:
        print("check_readback: %d GDS pin shapes carry another net than their label: %s"
              % (len(renamed), ", ".join(sorted(renamed))))

    # Pin shapes by name and layer
    for name in sorted(set(lef["pins"]) | set(named)):
        lef_shapes = sorted(lef["pins"].get(name, {"shapes": []})["shapes"])
        gds_shapes = sorted(named.get(name, []))
        if lef_shapes != gds_shapes:
            only_lef = sorted(set(lef_shapes) - set(gds_shapes))
            only_gds = sorted(set(gds_shapes) - set(lef_shapes))
            misses.append("pin %s: %d LEF shapes and %d GDS shapes differ (LEF only %s, GDS only %s)"
                          % (name, len(lef_shapes), len(gds_shapes), only_lef[:2], only_gds[:2]))
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    print("check_readback: %d pins with %d shapes in the LEF, %d with %d shapes in the GDS, %d of them labelled"
          % (len(lef["pins"]), shapes, len(named), sum(len(items) for items in named.values()), len(labelled)))

    # Hold each routing layer's shapes under that layer's obstruction
    obstructions = {}
    for rect in lef["obstructions"]:
        obstructions.setdefault(rect[0], []).append(rect[1:])
    for layer, extent in sorted(gds["extents"].items()):
        if not any(inside(extent, rect) for rect in obstructions.get(layer, [])):
            misses.append("%s shapes reach (%.3f, %.3f) to (%.3f, %.3f) um, outside the LEF obstruction %s"
                          % ((layer,) + extent + (obstructions.get(layer, "none"),)))
        else:
            print("check_readback: %s shapes (%.3f, %.3f) to (%.3f, %.3f) um lie under the obstruction"
                  % ((layer,) + extent))

    # Compare the models with the abstract, by name and direction
    for path in args.liberty:
        model, supplies = read_liberty_pins(path)
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] in ("power", "ground") and name not in model and supplies.get(name) != pin["use"]:
                misses.append("pin %s is a %s pin in the LEF and %s in the Liberty model %s"
                              % (name, pin["use"], "a " + supplies[name] + " pin" if name in supplies else "missing", path))
        wanted = {name: pin["direction"] for name, pin in signals.items()}
        for name in sorted(set(model) | set(wanted)):
            if model.get(name) == wanted.get(name):
                continue
            if name in lef["pins"] and name not in signals:
                role = "a %s pin" % lef["pins"][name]["use"]
            else:
                role = "an %s" % wanted[name] if name in wanted else "missing"
            misses.append("pin %s is %s in the LEF and %s in the Liberty model %s"
                          % (name, role, "an " + model[name] if name in model else "missing", path))
        print("check_readback: %d pins and %d supply pins of %s against the LEF" % (len(model), len(supplies), path))

    # Check the edge, direction, layer and centre of every listed pin
    if args.pin_list:
        listed = set()
        for line in read_text(args.pin_list).splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ReadbackError("%s: unreadable line: %s" % (args.pin_list, line))
            edge, name, direction, layer, x, y = fields
            listed.add(name)
            pin = signals.get(name)
            rects = [rect for rect in (pin["shapes"] if pin else []) if rect[0] == layer]
            if (not pin or pin["direction"] != direction or len(rects) != 1
                    or max(abs(a - float(b)) for a, b in zip(centre(rects[0]), (x, y))) > GRID_UM + 0.005
                    or edge not in edges_of(rects[0], width, height)):
                misses.append("pin list: %s, %s %s on %s at (%s, %s), does not match the LEF" % (name, edge, direction, layer, x, y))
        for name in sorted(set(signals) - listed):
            misses.append("pin list: %s is missing" % name)
        print("check_readback: %d pins of %s against the LEF" % (len(listed), args.pin_list))

    # Check each ordered pin's place on its edge, and the order along it
    if args.pin_order:
        order = []
        for line in read_text(args.pin_order).splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ReadbackError("%s: unreadable line: %s" % (args.pin_order, line))
            name, direction, layer, x, y = fields
            order.append(name)
            pin = signals.get(name)
            rects = [rect for rect in (pin["shapes"] if pin else []) if rect[0] == layer]
            if not pin or pin["direction"] != direction or len(rects) != 1:
                misses.append("pin order: %s is no single %s %s shape in the LEF" % (name, direction, layer))
                continue
            place = centre(rects[0])
            if max(abs(place[0] - float(x)), abs(place[1] - float(y))) > GRID_UM:
                misses.append("pin order: %s is at (%.3f, %.3f) um in the LEF, not (%s, %s)" % ((name,) + place + (x, y)))
            if args.order_edge not in edges_of(rects[0], width, height):
                misses.append("pin order: %s is not on the %s edge" % (name, args.order_edge))
        along = 0 if args.order_edge in ("south", "north") else 1
        found = sorted((name for name in order if name in signals),
                       key=lambda name: centre(signals[name]["shapes"][0])[along])
        if found != order:
            first = next(index for index, (a, b) in enumerate(zip(found, order)) if a != b)
            misses.append("pin order: the LEF has %s at place %d of the %s edge, the order file %s"
                          % (found[first], first + 1, args.order_edge, order[first]))
        stray = sorted(name for name in signals if re.fullmatch(args.order_pins, name) and name not in order)
        if stray:
            misses.append("pin order: %s not in the order file" % ", ".join(stray))
        print("check_readback: %d pins of %s on the %s edge, west or south end first"
              % (len(order), args.pin_order, args.order_edge))
    return misses


# Bad inputs

def write_bad(args):
    text = read_text(args.source)
    if args.kind == "shift-arc":
        pin = re.search(r"\bpin\s*\(\s*\"%s\"\s*\)\s*\{" % re.escape(args.pin), text)
        if not pin:
            raise ReadbackError("%s: no pin %s" % (args.source, args.pin))
        end = text.index("\n    }", pin.end())

        def shift(match):
            values = ",".join("%.5f" % (float(value) + args.amount) for value in match.group(2).split(","))
            return match.group(1) + values + match.group(3)
        body, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\")([^\"]+)(\")",
                              shift, text[pin.end():end])
        text = text[:pin.end()] + body + text[end:]
    elif args.kind == "rename-pin":
        text, count = re.subn(r"\bpin\s*\(\s*\"%s\"\s*\)" % re.escape(args.pin), 'pin("%s_renamed")' % args.pin, text)
    elif args.kind == "move-pin":
        pin = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(args.pin), re.escape(args.pin)), text, re.M | re.S)
        if not pin:
            raise ReadbackError("%s: no pin %s" % (args.source, args.pin))

        def move(match):
            x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
            return "RECT  %g %g %g %g ;" % (x0, y0 + args.amount, x1, y1 + args.amount)
        body, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", move, pin.group(1))
        text = text[:pin.start(1)] + body + text[pin.end(1):]
    elif args.kind == "trim-obstruction":
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
        if not obstruction:
            raise ReadbackError("%s: no obstruction" % args.source)

        def trim(match):
            x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
            return "%sRECT  %g %g %g %g ;" % (match.group(1), x0 + args.amount, y0 + args.amount,
                                              x1 - args.amount, y1 - args.amount)
        body, count = re.subn(r"(LAYER\s+%s\s*;\s*)RECT\s+([-\d.\s]+?)\s*;" % re.escape(args.pin), trim,
                              obstruction.group(1))
        text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]
    elif args.kind == "resize":
        def grow(match):
            return "SIZE %g BY %g ;" % (float(match.group(1)) + args.amount, float(match.group(2)))
        text, count = re.subn(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", grow, text, count=1)
    elif args.kind == "swap-order":
        first, second = args.pin.split(",")
        lines = text.splitlines(True)
        places = [index for index, line in enumerate(lines) if line.split()[:1] in ([first], [second])]
        count = len(places)
        if count == 2:
            a, b = places
            names = (lines[a].split()[0], lines[b].split()[0])
            lines[a] = lines[a].replace(names[0], names[1], 1)
            lines[b] = lines[b].replace(names[1], names[0], 1)
        text = "".join(lines)
    if count == 0 or (args.kind == "swap-order" and count != 2):
        raise ReadbackError("%s: nothing to change for %s %s" % (args.source, args.kind, args.pin))
    with open(args.target, "w") as handle:
        handle.write(text)
    print("check_readback: wrote %s, %s %s %s" % (args.target, args.kind, args.pin, args.amount if args.amount else ""))
    return []


def main():
    parser = argparse.ArgumentParser(description="Read-back of the block's hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="port slack of the read-back top against the flat timing")
    timing.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "FLAT", "READBACK"))
    pins = commands.add_parser("pins", help="LEF pins against the GDS, the models, the pin list and the pin order")
    pins.add_argument("--top", default="etching_acd")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--gds-pins", required=True)
    pins.add_argument("--liberty", action="append", default=[])
    pins.add_argument("--pin-list")
    pins.add_argument("--pin-order")
    pins.add_argument("--order-edge", default="south", choices=("west", "east", "south", "north"))
    pins.add_argument("--order-pins", default=r"dec_\w+(\[\d+\])?")
    bad = commands.add_parser("bad", help="write a bad copy of a view to see the check fail")
    bad.add_argument("kind", choices=("shift-arc", "rename-pin", "move-pin", "trim-obstruction", "resize", "swap-order"))
    bad.add_argument("pin", help="pin, layer for trim-obstruction, macro for resize, or two pins for swap-order")
    bad.add_argument("source")
    bad.add_argument("target")
    bad.add_argument("--amount", type=float, default=0.0, help="ns for shift-arc, um for move-pin, trim-obstruction and resize")
    args = parser.parse_args()
    try:
        misses = {"timing": check_timing, "pins": check_pins, "bad": write_bad}[args.command](args)
    except ReadbackError as error:
        print("check_readback: FAIL: %s" % error)
        return 1
    if args.command == "bad":
        return 0
    for miss in misses[:30]:
        print("check_readback: miss: %s" % miss)
    if misses:
        print("check_readback: FAIL: %d %s misses" % (len(misses), args.command))
        return 1
    print("check_readback: PASS %s" % args.command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
