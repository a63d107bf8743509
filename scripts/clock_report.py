#!/usr/bin/env python3
# Clock insertion and skew check

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
RC_SCRIPT = os.path.join(ROOT, "flow", "etching_acd", "rc.tcl")
# Wire capacitance of each corner against nominal, as in the extraction
SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}
MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

# One session a corner, as sign-off times them. Before routing, the clock
# wires are estimated on Metal4 and Metal5 with the flow's wire RC; a routed
# database is read with its extracted parasitics: STAGE.spef at typical,
# and STAGE.slow.spef and STAGE.fast.spef, which the flow writes beside it
# with the RC corners' capacitance, at slow and fast.
MEASURE = r"""
read_db {layout}
foreach lib {{{libraries}}} {{
  read_liberty $lib
}}
set rc_corner_scale {{default {scale}}}
source {rc_script}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{detour}
{parasitics}

foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {{
  set clocks [lmap clock [get_property $pin clocks] {{get_property $clock name}}]
  if {{"clk" in $clocks}} {{
    puts "FLOP [get_property $pin arrival_max_rise]"
  }}
}}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {{
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *_CLK"] {{
    if {{[string match *BIST* [get_property $pin lib_pin_name]]}} {{
      continue
    }}
    puts "SRAM [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }}
}}
"""

# Put the first CLK flop behind a chain of buffers, for the bad-input test
DETOUR = r"""
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {{
  if {{"clk" in [lmap clock [get_property $clock_pin clocks] {{get_property $clock name}}]}} {{
    set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    $pin disconnect
    for {{set index 0}} {{$index < {count}}} {{incr index}} {{
      set stage [odb::dbInst_create $block $buffer detour_$index]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect $net
      set net [odb::dbNet_create $block detour_net_$index]
      [$stage findITerm X] connect $net
    }}
    $pin connect $net
    puts "DETOUR [$inst getName] behind {count} buffers"
    break
  }}
}}
"""

PENDING_FILE = os.path.join(ROOT, "signoff", "pending")
PENDING_PREFIX = "clock_report."
results = []
open_items = []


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


def report(item, passed, figure, key=None):
    # a miss listed in signoff/pending stays open, as in sign-off
    if passed:
        word = "PASS"
    elif key in pending:
        word = "OPEN"
        pending_used.add(key)
        open_items.append(item)
        passed = True
    else:
        word = "FAIL"
    results.append(passed)
    print(f"{word} {item}: {figure}", flush=True)


def measure(layout, sdc, corner, spef, detour):
    cell_suffix, macro_suffix = CORNERS[corner]
    libraries = [os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{cell_suffix}.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_{macro_suffix}.lib") for name in MACROS]
    if spef and corner != "typical":
        # the slow and fast corners read the files with the capacitance of
        # their RC corner, written beside the nominal one by the flow
        spef = spef[:-len(".spef")] + f".{corner}.spef" if spef.endswith(".spef") else spef + f".{corner}"
    for path in libraries + [layout, sdc, RC_SCRIPT] + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise RuntimeError(f"missing {path}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE.format(layout=layout, sdc=sdc, rc_script=RC_SCRIPT, scale=SCALE[corner], libraries=" ".join(libraries),
                                    parasitics=f"read_spef {spef}" if spef else "estimate_parasitics -placement",
                                    detour=DETOUR.format(count=detour) if detour else ""))
    try:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", script.name],
                             capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    flops = []
    srams = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "FLOP":
            flops.append(float(fields[1]))
        elif fields and fields[0] == "SRAM":
            srams[fields[1]] = float(fields[2])
    if run.returncode != 0 or not flops:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-5:])
        raise RuntimeError(f"openroad exit {run.returncode}, {len(flops)} flops read:\n{tail}")
    return flops, srams


def main():
    parser = argparse.ArgumentParser(description="Measures CLK insertion, skew and the SRAM lead at every corner.")
    parser.add_argument("layout", help="OpenROAD database after the clock tree")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--insertion", type=float, default=3.0, help="largest CLK insertion in ns")
    parser.add_argument("--skew", type=float, default=0.6, help="largest skew over the CLK flops in ns")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--spef", help="extracted parasitics of a routed database (STAGE.spef; STAGE.slow.spef and STAGE.fast.spef must lie beside it)")
    parser.add_argument("--detour", type=int, default=0,
                        help="put one CLK flop behind this many extra buffers (a bad input, which must fail)")
    arguments = parser.parse_args()
    if arguments.detour:
        pending.clear()

    for corner in arguments.corners:
        print(f"measuring {corner} corner", flush=True)
        try:
            flops, srams = measure(os.path.abspath(arguments.layout), os.path.abspath(arguments.sdc), corner,
                                   os.path.abspath(arguments.spef) if arguments.spef else None, arguments.detour)
        except Exception as error:
            report(f"{corner} measurement", False, str(error))
            continue
        latest = max(flops)
        earliest = min(flops)
        mean = sum(flops) / len(flops)
        report(f"{corner} CLK insertion", latest <= arguments.insertion,
               f"{latest:.3f} ns largest, {mean:.3f} ns mean over {len(flops)} flops (at most {arguments.insertion})",
               "insertion")
        report(f"{corner} CLK skew", latest - earliest <= arguments.skew,
               f"{latest - earliest:.3f} ns ({earliest:.3f} to {latest:.3f}, at most {arguments.skew})", "skew")

        # SRAM clock pins lead on purpose and stay out of the skew figure
        if srams:
            leads = {pin: mean - arrival for pin, arrival in srams.items()}
            low = min(leads, key=leads.get)
            high = max(leads, key=leads.get)
            print(f"INFO {corner} SRAM lead over the mean flop arrival: {leads[low]:.3f} ns ({low}) to "
                  f"{leads[high]:.3f} ns ({high}), {len(leads)} clock pins", flush=True)
        else:
            report(f"{corner} SRAM clock pins", False, "none found")

    # a pending row under which nothing fails must be removed
    for key in sorted(set(pending) - pending_used):
        report(f"pending row {PENDING_PREFIX}{key}", False, "nothing under it fails")
    passed = sum(results)
    if open_items:
        print(f"clock report open: {len(open_items)} items listed in signoff/pending", flush=True)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if results and all(results) else 1)


main()
