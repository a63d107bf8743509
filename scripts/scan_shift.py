#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
EXTRA_BITS = 64

# read_liberty leaves out the clock gate, whose latch is a statetable
CLOCK_GATE = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

BENCH = """`timescale 1ns/1ps
module shift_bench;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  int length [CHAINS] = '{{{lengths}}};
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  etching_acd dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5677 + 32'h9E37_79B9 * chain;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Check and drive at each falling edge, shift at each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + {extra} + length[chain] / 2) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle - length[chain];
          end
        end
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {{1'b0, lfsr[chain][31:1]}} ^ (lfsr[chain][0] ? 32'hA300_0001 : 32'h0);
      end
      #20 clk = 1'b1;
      hclk = 1'b1;
      #20 clk = 1'b0;
      hclk = 1'b0;
      if (cycle % 250 == 0)
        $display("cycle %0d of %0d", cycle, CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d checked %0d wrong %0d first %0d", chain, length[chain], checked[chain],
               wrong[chain], first_wrong[chain]);
    $finish;
  end
endmodule
"""

results = []


def report(item, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {figure}", flush=True)


def run(command, log, cwd, timeout):
    print("running " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if status.returncode != 0:
        with open(log) as handle:
            tail = "".join(handle.readlines()[-8:])
        raise RuntimeError(f"{command[0]} exit {status.returncode}, see {log}:\n{tail}")


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("chain "):
            _, index, length = line.split()
            current = int(index)
            chains[current] = {"length": int(length), "flops": []}
        elif line.strip():
            chains[current]["flops"].append(line.strip())
    return chains


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


# Copy the netlist with the scan inputs of two flops in one chain swapped
def swap_scan_inputs(netlist, first, second):
    text = open(netlist).read()
    found = []
    for name in (first, second):
        start = text.find(verilog_name(name) + "(")
        if start < 0:
            start = text.find(verilog_name(name) + " (")
        if start < 0:
            raise RuntimeError(f"{name} not in the netlist")
        end = text.index(";", start)
        match = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
        found.append((start + match.start(1), start + match.end(1), match.group(1)))
    (a0, a1, a_net), (b0, b1, b_net) = found
    edits = sorted([(a0, a1, b_net), (b0, b1, a_net)], reverse=True)
    for begin, finish, net in edits:
        text = text[:begin] + net + text[finish:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a stitched layout.")
    parser.add_argument("layout", help="OpenROAD database after the scan stage or later")
    parser.add_argument("--chains", help="chain list of the scan stage (default: reports/scan_chains.txt beside it)")
    parser.add_argument("--work", help="folder for the netlist and the simulation")
    parser.add_argument("--swap", action="store_true",
                        help="swap the scan inputs of two neighbouring flops of chain 0 in a copy of the netlist")
    arguments = parser.parse_args()

    layout = os.path.abspath(arguments.layout)
    folder = os.path.dirname(layout)
    chains_path = arguments.chains or os.path.join(folder, "reports", "scan_chains.txt")
    stem = os.path.splitext(os.path.basename(layout))[0]
    work = os.path.abspath(arguments.work or os.path.join(folder, f"scan_shift_{stem}" + ("_swapped" if arguments.swap else "")))
    try:
        for path in (layout, chains_path, CELL_LIB):
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}")
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise RuntimeError(f"missing {tool}")
        os.makedirs(work, exist_ok=True)
        chains = read_chains(chains_path)
        print(f"{len(chains)} chains in {chains_path}: " + " ".join(str(c["length"]) for c in chains.values()), flush=True)

        # Write the netlist
        netlist = os.path.join(work, "netlist.v")
        with open(os.path.join(work, "write.tcl"), "w") as handle:
            handle.write(f"read_db {layout}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_splash", "write.tcl"], os.path.join(work, "write.log"), work, 600)
        if arguments.swap:
            first, second = chains[0]["flops"][100:102]
            print(f"swapping the scan inputs of {first} and {second}", flush=True)
            text = swap_scan_inputs(netlist, first, second)
            with open(netlist, "w") as handle:
                handle.write(text)
        text = open(netlist).read()
        flops = len(re.findall(r"^\s*sg13g2_sdfrbpq?_\d+\s", text, re.M))
        total = sum(c["length"] for c in chains.values())
        report("chains cover every scan flop", flops == total, f"{total} on chains, {flops} in the netlist")

        # Cell models from the Liberty, the clock gate by hand, macros as empty shells
        models = os.path.join(work, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models}"],
            os.path.join(work, "cells.log"), work, 600)
        shells = os.path.join(work, "macros.v")
        script = ""
        for name in MACROS:
            script += f"read_liberty -lib {os.path.join(KIT, 'sg13g2_sram', 'lib', name + '_typ_1p20V_25C.lib')}; "
        run(["yosys", "-q", "-p", script + f"write_verilog -noattr -blackboxes {shells}"],
            os.path.join(work, "macros.log"), work, 600)
        with open(os.path.join(work, "clock_gate.v"), "w") as handle:
            handle.write(CLOCK_GATE)

        # Bench: every chain gets its own pattern, checked from the cycle after its length
        lengths = [chains[index]["length"] for index in sorted(chains)]
        cycles = max(lengths) + EXTRA_BITS + max(lengths) // 2 + 1
        with open(os.path.join(work, "shift_bench.sv"), "w") as handle:
            handle.write(BENCH.format(chains=len(lengths), cycles=cycles, lengths=", ".join(map(str, lengths)),
                                      extra=EXTRA_BITS))

        # Build and run
        run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-O1", "--top-module", "shift_bench",
             "-o", "shift_bench", "--Mdir", "obj", "cells.v", "macros.v", "clock_gate.v", "netlist.v", "shift_bench.sv"],
            os.path.join(work, "verilator.log"), work, 3600)
        simulation = os.path.join(work, "simulation.log")
        print("simulating ...", flush=True)
        with open(simulation, "w") as handle:
            process = subprocess.Popen([os.path.join(work, "obj", "shift_bench"), "+verilator+rand+reset+2"], cwd=work,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("cycle"):
                    print("  " + line.strip(), flush=True)
                fields = line.split()
                if fields and fields[0] == "CHAIN":
                    index, length, checked, wrong, first = (int(fields[i]) for i in (1, 3, 5, 7, 9))
                    figure = f"{length} flops, {checked} bits checked from cycle {length} on"
                    if wrong:
                        figure += f", {wrong} wrong, first at pattern bit {first}"
                    report(f"chain {index}", checked > 0 and wrong == 0 and length == chains[index]["length"], figure)
            process.wait(timeout=3600)
        if process.returncode != 0:
            raise RuntimeError(f"simulation exit {process.returncode}, see {simulation}")
        if len(results) != len(chains) + 1:
            raise RuntimeError(f"simulation reported {len(results) - 1} of {len(chains)} chains, see {simulation}")
    except Exception as error:
        report("simulation", False, f"{type(error).__name__}: {error}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if results and all(results) else 1)


main()
