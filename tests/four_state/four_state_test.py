#!/usr/bin/env python3
# Four-state check on faulty copies of the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "four_state.py")


def run_check(source, work, path=None):
    environment = dict(os.environ)
    if path is not None:
        environment["PATH"] = path
    command = [sys.executable, CHECK, "--source", source, "--work", work]
    result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, env=environment,
                            timeout=600)
    items = {}
    for line in result.stdout.splitlines():
        found = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if found:
            items.setdefault(found.group(2), (found.group(1), found.group(3)))
    return result.returncode, items


# Replace one assignment in the reset branches of a file, or remove it
def edit_reset(text, reset, assignment, replacement=""):
    line = re.compile(r"^([ \t]*)" + re.escape(assignment) + r"[ \t]*\n", re.M)
    edited = ""
    position = 0
    changed = 0
    for start in (found.end() for found in re.finditer(re.escape(f"if (!{reset}) begin"), text)):
        end = text.index("end else", start)
        branch, count = line.subn(lambda found: found.group(1) + replacement + "\n" if replacement else "",
                                  text[start:end])
        edited += text[position:start] + branch
        position = end
        changed += count
    if changed != 1:
        raise RuntimeError(f"'{assignment}' found {changed} times in the reset branches")
    return edited + text[position:]


# Replace one line of a file
def edit_line(text, line, replacement):
    if text.count(line) != 1:
        raise RuntimeError(f"'{line.strip()}' found {text.count(line)} times")
    return text.replace(line, replacement)


FAULTS = [
    ("dec_valid without reset", "rtl/output_formatter.sv",
     lambda text: edit_reset(text, "rst_n", "dec_valid <= 1'b0;"), None, "idle dec_valid"),
    ("ahb_readyout without reset", "rtl/ahb_slave.sv",
     lambda text: edit_reset(text, "hresetn", "ahb_readyout <= 1'b1;"), None, "idle ahb_readyout"),
    ("dec_valid reset to unknown", "rtl/output_formatter.sv",
     lambda text: edit_reset(text, "rst_n", "dec_valid <= 1'b0;", "dec_valid <= 1'bx;"), None,
     "clk_reset dec_valid"),
    ("ahb_readyout reset to unknown", "rtl/ahb_slave.sv",
     lambda text: edit_reset(text, "hresetn", "ahb_readyout <= 1'b1;", "ahb_readyout <= 1'bx;"), None,
     "hclk_reset ahb_readyout"),
    ("replay from words never written", "rtl/replay_control.sv",
     lambda text: edit_line(text, "      read_addr <= replay_addr;\n", "      read_addr <= replay_addr ^ 12'h800;\n"),
     None, "clk_reset dec_data"),
    ("truncated output formatter", "rtl/output_formatter.sv",
     lambda text: text[:len(text) // 2], None, "simulation"),
    ("no iverilog on the path", None, None, "/nonexistent", "simulation"),
]


# copy design.json and the RTL it lists, with one file edited
def make_copy(folder, name, edit):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copy(os.path.join(ROOT, "design.json"), folder)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    for path in files:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(folder, path))
    if name is not None:
        target = os.path.join(folder, name)
        with open(target) as handle:
            text = handle.read()
        changed = edit(text)
        if changed == text:
            raise RuntimeError(f"edit left {name} unchanged")
        with open(target, "w") as handle:
            handle.write(changed)


def main():
    parser = argparse.ArgumentParser(description="Runs the four-state check on faulty copies of the RTL.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "four_state", "faults"))
    work = os.path.abspath(parser.parse_args().work)
    passed = 0
    failed = 0
    os.makedirs(work, exist_ok=True)

    # check the RTL as it is
    print(f"checking the RTL in {ROOT}", flush=True)
    _, clean = run_check(ROOT, os.path.join(work, "clean"))

    # check each faulty copy
    for name, path, edit, search_path, item in FAULTS:
        folder = os.path.join(work, re.sub(r"\W+", "_", name))
        print(f"checking with {name}", flush=True)
        try:
            make_copy(os.path.join(folder, "source"), path, edit)
        except Exception as error:
            print(f"FAIL {name}: no faulty copy, {type(error).__name__}: {error}", flush=True)
            failed += 1
            continue
        code, items = run_check(os.path.join(folder, "source"), os.path.join(folder, "run"), search_path)

        # A fault is caught where its item fails and did not fail the same way on the clean RTL.
        state, figure = items.get(item, ("absent", ""))
        clean_state, clean_figure = clean.get(item, ("absent", ""))
        caught = code != 0 and state == "FAIL" and (clean_state != "FAIL" or figure != clean_figure)
        clean_result = f"{clean_state} {clean_figure}".strip()
        print(f"{'PASS' if caught else 'FAIL'} {name}: exit {code}, {item} {state} {figure} (clean RTL {clean_result})",
              flush=True)
        if caught:
            passed += 1
        else:
            failed += 1

    print(f"four_state_test: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


main()
