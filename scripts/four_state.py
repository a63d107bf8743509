#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tests", "four_state", "four_state_tb.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]

# Outputs that the logic outside acts on in every cycle, never unknown after reset
CONTROL = {
    "dec_valid": "the frame synchronizer takes a word when it and dec_ready are 1",
    "ahb_readyout": "ends every AHB data phase",
    "ahb_resp": "OKAY or ERROR, sampled by the master with ahb_readyout",
}

# Outputs that are read only when qualified, unknown elsewhere is only reported
DATA = {
    "dec_data": "read only while dec_valid is 1",
    "ahb_rdata": "read only at the end of an OKAY read",
    "scan_out": "used in shift mode only",
}

# Cases of the bench: idle after both resets, then rst_n alone and hresetn
# alone, each while the datapath runs and a replay is busy
CASES = ["idle", "clk_reset", "hclk_reset"]

# Reads that the bench makes in each case, each must end OKAY with known data.
# STATUS is read before the reset and must show the replay busy.
READS = {
    "idle": ["ID", "CTRL"],
    "clk_reset": ["STATUS", "ID", "CTRL"],
    "hclk_reset": ["STATUS", "ID", "CTRL"],
}

OUTPUT_LINE = re.compile(r"OUTPUT (\w+) (\w+) samples (\d+) unknown (\d+) first (-?[\d.]+) "
                         r"qualified (\d+) qualified_unknown (\d+)$")
READ_LINE = re.compile(r"READ (\w+) (\w+) address ([0-9a-f]{3}) cycles (\d+) readyout (\S) resp (\S) "
                       r"data (\S{8})$")
WRITE_LINE = re.compile(r"WRITE (\w+) address ([0-9a-f]{3}) cycles (\d+) readyout (\S) resp (\S)$")

results = []


def report(item, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {figure}", flush=True)


def judge_output(case, name, samples, unknown, first, qualified, qualified_unknown):
    item = f"{case} {name}"
    figure = f"{unknown} of {samples} samples unknown"
    if unknown:
        figure += f", first at {first:.3f} ns"
    if name in CONTROL:
        report(item, samples > 0 and unknown == 0, figure)
    elif name == "scan_out":
        report(item, True, figure + " (" + DATA[name] + ")")
    else:
        figure += f", {qualified_unknown} of {qualified} qualified samples unknown"
        report(item, qualified_unknown == 0, figure)


def judge_read(case, label, cycles, readyout, resp, data):
    figure = f"readyout {readyout} resp {resp} data 0x{data} after {cycles} hclk cycles"
    passed = readyout == "1" and resp == "0" and re.fullmatch(r"[0-9a-f]{8}", data) is not None
    if passed and label == "STATUS":
        passed = int(data, 16) & 1 == 1
        figure += ", replay busy" if passed else ", replay not busy"
    report(f"{case} read {label}", passed, figure)


def main():
    parser = argparse.ArgumentParser(description="Checks that no control output of the top is unknown after reset.")
    parser.add_argument("--source", default=ROOT, help="folder with design.json and the RTL it lists")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "four_state", "run"))
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each of compile and simulation")
    arguments = parser.parse_args()

    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)
    seen = set()
    try:
        # collect the sources
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RuntimeError(f"missing {tool}")
        with open(os.path.join(source, "design.json")) as handle:
            design = json.load(handle)
        files = [os.path.join(source, name) for name in design["files"]]
        files += [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
        files += [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in CELL_MODELS]
        for path in [BENCH] + files:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}")
        os.makedirs(work, exist_ok=True)

        # Compile with the kit models. FUNCTIONAL selects the SRAM models
        # without timing, and -gspecify connects the delayed inputs of the
        # clock gate's timing checks, which would otherwise float.
        print(f"compiling {design['top']} from {source} ({len(design['files'])} files) ...", flush=True)
        simulation = os.path.join(work, "four_state.vvp")
        command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", simulation,
                   BENCH] + files
        compile_log = os.path.join(work, "compile.log")
        with open(compile_log, "w") as handle:
            status = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        if status.returncode != 0:
            with open(compile_log) as handle:
                errors = [line.strip() for line in handle if "error" in line.lower()]
            raise RuntimeError(f"iverilog exit {status.returncode}, see {compile_log}: " + " | ".join(errors[:3]))

        # simulate, reading the log as it comes
        print("simulating ...", flush=True)
        log = os.path.join(work, "simulation.log")
        process = subprocess.Popen(["vvp", "-n", simulation], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.daemon = True
        timer.start()
        done = False
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                line = line.strip()
                output = OUTPUT_LINE.match(line)
                read = READ_LINE.match(line)
                write = WRITE_LINE.match(line)
                if line.startswith("PROGRESS "):
                    print("  " + line[len("PROGRESS "):], flush=True)
                elif (output and output.group(1) in CASES and output.group(2) in CONTROL.keys() | DATA.keys()
                      and " ".join(output.group(1, 2)) not in seen):
                    seen.add(" ".join(output.group(1, 2)))
                    judge_output(output.group(1), output.group(2), int(output.group(3)), int(output.group(4)),
                                 float(output.group(5)), int(output.group(6)), int(output.group(7)))
                elif (read and read.group(2) in READS.get(read.group(1), [])
                      and f"{read.group(1)} read {read.group(2)}" not in seen):
                    seen.add(f"{read.group(1)} read {read.group(2)}")
                    judge_read(*read.group(1, 2, 4, 5, 6, 7))
                elif write:
                    report(f"{write.group(1)} write {write.group(2)}", False,
                           f"readyout {write.group(4)} resp {write.group(5)} after {write.group(3)} hclk cycles")
                elif line.startswith("DONE "):
                    done = True
                elif line.startswith("TIMEOUT "):
                    report("simulation", False, "bench stopped by its own time-out " + line[len("TIMEOUT "):])
                elif line:
                    report("simulation log", False, f"unexpected line '{line}'")
        status = process.wait()
        timer.cancel()
        for case in CASES:
            for item in list(CONTROL) + list(DATA) + ["read " + label for label in READS[case]]:
                if f"{case} {item}" not in seen:
                    report(f"{case} {item}", False, f"absent from {log}")
        if status < 0:
            raise RuntimeError(f"vvp stopped after {arguments.timeout:.0f} s, see {log}")
        if status != 0:
            raise RuntimeError(f"vvp exit {status}, see {log}")
        if not done:
            raise RuntimeError(f"bench did not finish, see {log}")
    except subprocess.TimeoutExpired as error:
        report("simulation", False, f"{error.cmd[0]} stopped after {error.timeout:.0f} s")
    except Exception as error:
        report("simulation", False, f"{type(error).__name__}: {error}")

    passed = sum(results)
    print(f"four_state: {passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if results and all(results) else 1)


main()
