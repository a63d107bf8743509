#!/usr/bin/env python3
# Revision B port budget check

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

# Revision B's functional budgets in ns. The locked limits hold these
# ports to at least 3.40 ns and bind first in the sign-off command, so
# this check holds the tighter figures.
BUDGETS = [
    ("sample inputs", "input", r"sample_valid|sample_data\[\d+\]", 33, 4.70),
    ("decision outputs", "output", r"dec_valid|dec_data\[\d+\]", 17, 4.25),
    ("dec_ready input", "input", r"dec_ready", 1, 4.25),
]
TOLERANCE_NS = 0.001

# The constraints as the timer holds them, written back with every
# variable and collection expanded
WRITE = """
foreach lib {{{libraries}}} {{
  read_liberty $lib
}}
read_db {layout}
read_sdc {sdc}
write_sdc -no_timestamp {out}
"""

results = []


def report(item, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {figure}", flush=True)


def written_delays(layout, sdc, work):
    libraries = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_slow_1p08V_125C.lib") for name in MACROS]
    for path in libraries + [layout, sdc]:
        if not os.path.isfile(path):
            raise RuntimeError(f"missing {path}")
    if shutil.which("openroad") is None:
        raise RuntimeError("missing openroad")
    out = os.path.join(work, "written.sdc")
    script = os.path.join(work, "write.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE.format(libraries=" ".join(libraries), layout=layout, sdc=sdc, out=out))
    print(f"reading {sdc} on {layout} ...", flush=True)
    log = os.path.join(work, "write.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_splash", script], cwd=work, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=900)
    text = open(log).read()
    if status.returncode != 0 or not os.path.isfile(out):
        raise RuntimeError(f"openroad exit {status.returncode}:\n" + "\n".join(text.splitlines()[-8:]))
    errors = [line for line in text.splitlines() if re.search(r"\b(ERROR|Error)\b", line)]
    if errors:
        raise RuntimeError("the constraints did not read cleanly: " + errors[0])

    # Largest -max delay of each port, by direction
    delays = {"input": {}, "output": {}}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
    for line in open(out):
        match = pattern.match(line.strip())
        if not match:
            continue
        direction, value, rest = match.group(1), float(match.group(2)), match.group(3)
        flags = rest.split()
        if "-min" in flags and "-max" not in flags:
            continue
        ports = re.search(r"\[get_ports \{([^}]*)\}\]", rest) or re.search(r"\[get_ports ([^\s\]]+)\]", rest)
        if ports is None:
            raise RuntimeError(f"unparsed line in the written constraints: {line.strip()}")
        for port in ports.group(1).split():
            port = port.replace("\\", "")
            delays[direction][port] = max(value, delays[direction].get(port, value))
    return delays


def main():
    parser = argparse.ArgumentParser(description="Holds revision B's functional SDC to its sample and decision budgets.")
    parser.add_argument("sdc", nargs="?", default=os.path.join(ROOT, "eco", "revb", "func.sdc"))
    parser.add_argument("--layout", default=os.path.join(ROOT, "build", "flow", "place.odb"),
                        help="any database of the block from placement on, for its ports")
    arguments = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as work:
            delays = written_delays(os.path.abspath(arguments.layout), os.path.abspath(arguments.sdc), work)
        for item, direction, names, count, budget in BUDGETS:
            found = {port: value for port, value in delays[direction].items() if re.fullmatch(names, port)}
            wrong = sorted(f"{port} {value:.3f}" for port, value in found.items()
                           if abs(value - budget) > TOLERANCE_NS)
            figure = f"{len(found)} of {count} ports at {budget:.2f} ns"
            if len(found) != count:
                figure += f", {count - len(found)} without a {direction} delay"
            if wrong:
                figure = f"{len(found) - len(wrong)} of {count} ports at {budget:.2f} ns, others {', '.join(wrong[:4])}"
            report(item, len(found) == count and not wrong, figure)
    except Exception as error:
        report("read", False, f"{type(error).__name__}: {error}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if results and all(results) else 1)


main()
