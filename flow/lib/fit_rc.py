#!/usr/bin/env python3
# Wire RC fit against extraction
#
# Writes the flow's layer and wire RC (flow/etching_acd/rc.tcl) from a
# routed DEF and the SPEF that the flow's extraction gave for it, so that
# the placement and global-route estimates use the figures of the
# extraction that sign-off runs. Run it again when the kit's extraction
# rules change:
#
#   python3 flow/lib/fit_rc.py ROUTED.def ROUTED.spef TECH.lef > flow/etching_acd/rc.tcl

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def log(text):
    print(text, file=sys.stderr, flush=True)


def read_def(path):
    lengths = collections.defaultdict(lambda: numpy.zeros(len(LAYERS)))
    vias = collections.defaultdict(lambda: numpy.zeros(len(CUTS)))
    others = collections.Counter()
    clocks = set()
    dbu = None
    net = None
    in_nets = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                if "+ USE CLOCK" in text:
                    clocks.add(net)
                if text.startswith("- "):
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if not match or "RECT" in match.group(2) or "VIRTUAL" in match.group(2):
                    continue
                layer, rest = match.groups()
                points = POINT.findall(rest)
                if len(points) >= 2:
                    if layer not in LAYERS:
                        others[layer] += 1
                        continue
                    x, y = float(points[0][0]), float(points[0][1])
                    for point in points[1:]:
                        next_x = x if point[0] == "*" else float(point[0])
                        next_y = y if point[1] == "*" else float(point[1])
                        lengths[net][LAYERS.index(layer)] += abs(next_x - x) + abs(next_y - y)
                        x, y = next_x, next_y
                for word in POINT.sub("", rest).replace(";", "").split():
                    for index, cut in enumerate(CUTS):
                        if word == cut or word.startswith(cut + "_"):
                            vias[net][index] += 1
    if dbu is None or not lengths:
        sys.exit(f"FAIL {path}: no units or no routed nets")
    if others:
        sys.exit(f"FAIL {path}: signal wires on layers outside Metal2 to Metal5: {dict(others)}")
    return {net: value / dbu for net, value in lengths.items()}, vias, clocks


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = collections.defaultdict(float)
    c_unit = None
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    sys.exit(f"FAIL {path}: capacitance unit {words[2]}, expected PF")
                c_unit = float(words[1]) * 1000.0
            elif line.startswith("*R_UNIT") and line.split()[2] != "OHM":
                sys.exit(f"FAIL {path}: resistance unit is not OHM")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total) * c_unit
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif section == "map" and line.strip():
                section = None
            elif section == "res":
                words = line.split()
                if len(words) != 4:
                    sys.exit(f"FAIL {path}: unparsed resistor line: {line.strip()}")
                resistance[net] += float(words[3])
    if c_unit is None or not capacitance:
        sys.exit(f"FAIL {path}: no capacitance unit or no nets")
    return capacitance, resistance


def read_cut_resistance(path):
    cuts = {}
    layer = None
    is_cut = False
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer, is_cut = match.group(1), False
            elif re.match(r"\s*TYPE\s+CUT\s*;", line):
                is_cut = True
            elif is_cut and layer in CUTS:
                match = re.match(r"\s*RESISTANCE\s+(\S+)\s*;", line)
                if match:
                    cuts[layer] = float(match.group(1))
    missing = [cut for cut in CUTS if cut not in cuts]
    if missing:
        sys.exit(f"FAIL {path}: no resistance for {missing}")
    return numpy.array([cuts[cut] for cut in CUTS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--min-length", type=float, default=30.0,
                        help="shortest routed net that enters the fit, um")
    parser.add_argument("--long", type=float, default=200.0,
                        help="shortest net that sets the placement estimate, um")
    parser.add_argument("--longest", nargs=2, metavar=("COUNT", "FILE"),
                        help="also write the longest signal nets and their routed length")
    args = parser.parse_args()

    log(f"reading {args.def_file}")
    lengths, vias, clocks = read_def(args.def_file)
    if args.longest:
        count, path = args.longest
        signal = sorted((net for net in lengths if net not in clocks), key=lambda net: -lengths[net].sum())
        with open(path, "w") as file:
            for net in signal[:int(count)]:
                file.write(f"{net} {lengths[net].sum():.0f}\n")
        log(f"wrote the {count} longest signal nets to {path}")
    log(f"reading {args.spef_file}")
    capacitance, resistance = read_spef(args.spef_file)
    via_ohms = read_cut_resistance(args.tech_lef)

    # Nets routed in both files
    names = [net for net, value in lengths.items()
             if value.sum() >= args.min_length and net in capacitance]
    if len(names) < 1000:
        sys.exit(f"FAIL only {len(names)} nets of at least {args.min_length} um in both files")
    length = numpy.array([lengths[net] for net in names])
    cuts = numpy.array([vias[net] for net in names])
    cap = numpy.array([capacitance[net] for net in names])
    res = numpy.array([resistance[net] for net in names])
    log(f"fitting {len(names)} nets")

    # Capacitance per layer, with a constant for the pin-access stubs
    design = numpy.hstack([length, numpy.ones((len(names), 1))])
    cap_fit, *_ = numpy.linalg.lstsq(design, cap, rcond=None)
    cap_error = cap - design @ cap_fit
    cap_r2 = 1.0 - (cap_error ** 2).sum() / ((cap - cap.mean()) ** 2).sum()

    # Resistance per layer, with the vias at the technology LEF's figures
    res_fit, *_ = numpy.linalg.lstsq(length, res - cuts @ via_ohms, rcond=None)
    res_error = res - length @ res_fit - cuts @ via_ohms
    res_r2 = 1.0 - (res_error ** 2).sum() / ((res - res.mean()) ** 2).sum()
    log(f"capacitance fit R2 {cap_r2:.4f}, resistance fit R2 {res_r2:.4f}")
    if cap_r2 < 0.95 or res_r2 < 0.95 or (cap_fit[:-1] <= 0).any() or (res_fit <= 0).any():
        sys.exit("FAIL the fit does not describe the extraction: "
                 f"capacitance {cap_fit}, R2 {cap_r2:.3f}; resistance {res_fit}, R2 {res_r2:.3f}")

    # Placement estimate: the long nets' mix of layers, their vias spread
    # over their length
    long_nets = length.sum(axis=1) >= args.long
    long_length = length[long_nets].sum()
    share = length[long_nets].sum(axis=0) / long_length
    signal_cap = float(share @ cap_fit[:-1])
    signal_res = float(share @ res_fit + (cuts[long_nets] @ via_ohms).sum() / long_length)

    # Liberty units: kohm and pF per um
    print("# Wire RC from the extraction, generated by flow/lib/fit_rc.py")
    print(f"# from {len(names)} routed nets of at least {args.min_length:.0f} um; "
          f"fit R2 {cap_r2:.3f} (capacitance), {res_r2:.3f} (resistance)")
    print()
    print("# The slow and fast corners scale the capacitance as sign-off's corner")
    print("# parasitics do. A session with one corner sets rc_corner_scale first.")
    print("if {![info exists rc_corner_scale]} {")
    print("  set rc_corner_scale {slow 1.12 fast 0.88}")
    print("}")
    print("foreach {corner scale} $rc_corner_scale {")
    print("  # Signal layers")
    for index, layer in enumerate(LAYERS):
        print(f"  set_layer_rc -corner $corner -layer {layer} -resistance {res_fit[index] / 1000:.4e} "
              f"-capacitance [expr {{$scale * {cap_fit[index] / 1000:.4e}}}]")
    print()
    print("  # Vias, as the technology LEF gives them")
    for index, cut in enumerate(CUTS):
        print(f"  set_layer_rc -corner $corner -via {cut} -resistance {via_ohms[index] / 1000:.4e}")
    print()
    print(f"  # Placement estimate: the layer mix of the {int(long_nets.sum())} nets of at least "
          f"{args.long:.0f} um")
    print(f"  set_wire_rc -corner $corner -signal -resistance {signal_res / 1000:.4e} "
          f"-capacitance [expr {{$scale * {signal_cap / 1000:.4e}}}]")
    print("  set_wire_rc -corner $corner -clock -layers {Metal5 Metal4}")
    print("}")
    log("per layer (ohm/um, fF/um): " + ", ".join(
        f"{layer} {res_fit[index]:.3f} {cap_fit[index]:.4f}" for index, layer in enumerate(LAYERS)))
    log(f"signal {signal_res:.3f} ohm/um {signal_cap:.4f} fF/um; share "
        + ", ".join(f"{layer} {share[index]:.3f}" for index, layer in enumerate(LAYERS)))


if __name__ == "__main__":
    main()
