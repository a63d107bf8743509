#!/usr/bin/env python3
"""Control unit tests: SRAM wrappers and clock gate, register path, output formatter."""

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")

REGS_TESTS = ["reset_values", "read_write", "wait_states", "errors", "window", "config",
              "clk_reset", "hclk_reset"]
FORMATTER_CASES = ["live_backpressure", "top_rate_stall", "block_stall", "replay", "signature",
                   "replay_no_words", "count_saturation"]


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    stdcell = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    macros = [os.path.join(srams, name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_512x32_c2_bm_bist.v")]
    for path in stdcell + macros:
        if not os.path.isfile(path):
            sys.exit("missing kit file " + path)
    return stdcell, macros


def rtl(folder, *names):
    return [os.path.join(folder, name + ".sv") for name in names]


def build(work, top, sources):
    print("build %s" % top, flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-DFUNCTIONAL", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", top, "--Mdir", os.path.join(work, "obj_" + top), "-o", top] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("build of %s failed" % top)
    return os.path.join(work, "obj_" + top, top)


def run(binary, args, timeout=120):
    try:
        result = subprocess.run([binary] + args, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, ["time-out"]
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and "TEST PASS" in lines and "TEST FAIL" not in lines
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "control", "unit"))
    parser.add_argument("--rtl", default=RTL, help="folder of the RTL under test")
    args = parser.parse_args()

    source = os.path.abspath(args.rtl)
    for tool in ("verilator", "python3"):
        if shutil.which(tool) is None:
            sys.exit("missing tool " + tool)
    os.makedirs(args.work, exist_ok=True)
    stdcell, macros = kit_files()

    # write the formatter vectors from the model
    vectors = os.path.join(args.work, "vectors")
    subprocess.run([sys.executable, os.path.join(HERE, "formatter_vectors.py"), vectors], check=True)

    # build the benches
    wrappers = build(args.work, "wrappers_tb",
                     rtl(source, "clock_gate", "sram_sp_512x32", "sram_sp_256x32", "sram_tp_256x32",
                         "sram_tp_512x32") + macros + stdcell + [os.path.join(HERE, "wrappers_tb.sv")])
    regs = build(args.work, "regs_tb",
                 rtl(source, "sync_2ff", "reset_sync", "ahb_slave", "cdc_bridge", "reg_block", "tracker_regs")
                 + [os.path.join(HERE, "regs_tb.sv")])
    formatter = build(args.work, "formatter_tb",
                      rtl(source, "output_formatter", "misr32", "clock_gate") + stdcell
                      + [os.path.join(HERE, "formatter_tb.sv")])

    tests = [("wrappers", wrappers, [])]
    tests += [("regs " + name, regs, ["+test=" + name]) for name in REGS_TESTS]
    tests += [("formatter " + name, formatter, ["+case=" + name, "+vectors=" + vectors])
              for name in FORMATTER_CASES]

    passed = 0
    failed = 0
    for index, (name, binary, plusargs) in enumerate(tests, 1):
        ok, lines = run(binary, plusargs)
        notes = [line for line in lines if not line.startswith("TEST ")]
        print("[%d/%d] %-30s %s" % (index, len(tests), name, "PASS" if ok else "FAIL"), flush=True)
        for line in notes[-6:] if not ok else [line for line in notes if ":" in line][-2:]:
            print("        " + line)
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
