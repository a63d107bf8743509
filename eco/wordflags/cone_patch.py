#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist."""

import argparse
import ast
import collections
import fnmatch
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy

WORDS = 16
ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
MAX_FANOUT = 8
PROOF_CANDIDATES = 12
PROOF_SECONDS = 60
# New registers are scan flip-flops of drive 2, whose output limit of
# 0.6 pF allows for the wire from their clock leaf to their loads: in
# revision B a new register of drive 1 read 0.33 pF against its 0.30 pF
# after the repair rounds had stopped on RSZ-0074
FLOP_SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
DATA_PINS = ("D", "RESET_B")


def log(message):
    print(f"cone_patch: {message}", flush=True)


class Library:
    """Pin directions, output functions and sequential cells from Liberty."""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.sequential = set()
        self.buses = collections.defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        stack = []
        cell = None
        group = None
        with open(path) as file:
            for raw in file:
                line = raw.strip()
                if "{" in line:
                    opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?", line)
                    kind, name = opened.groups() if opened else ("group", "")
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = name
                        self.pins[cell] = {}
                        self.functions[cell] = {}
                    elif cell and len(stack) == 3 and kind in ("pin", "bus"):
                        group = name
                        if kind == "bus":
                            self.buses[cell].add(name)
                    elif cell and kind in ("ff", "latch", "statetable"):
                        self.sequential.add(cell)
                else:
                    if cell and "clock_gating_integrated_cell" in line:
                        self.sequential.add(cell)
                    if cell and group and len(stack) == 3:
                        direction = re.match(r"direction\s*:\s*\"?(\w+)", line)
                        if direction:
                            self.pins[cell][group] = direction.group(1)
                        function = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                        if function:
                            self.functions[cell][group] = function.group(1)
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind, name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    if kind in ("pin", "bus") and len(stack) == 2:
                        group = None
        self.compiled = {}

    def direction(self, master, pin):
        base = pin.split("[")[0]
        return self.pins.get(master, {}).get(base)

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin]
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if text.strip() == "0":
                self.compiled[key] = lambda values: ZEROS
            elif text.strip() == "1":
                self.compiled[key] = lambda values: ONES
            else:
                code = compile(text, f"{master}.{pin}", "eval")
                self.compiled[key] = lambda values, code=code: eval(code, {}, values)
        return self.compiled[key]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){}\[\],;.=:]")


class Netlist:
    """Flat structural Verilog: instances, drivers and loads."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                items = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    items.extend(expression())
                position += 1
                return items
            position += 1
            if "'" in token:
                return [f"const:{int(token.split(chr(39))[1][1:], 2 if 'b' in token else 16) & 1}"]
            name = self.name(token)
            if position < len(tokens) and tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] == "]":
                    name = f"{name}[{index}]"
                    position += 3
                else:
                    raise ValueError(f"part select of {name} in {path}")
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire", "inout"):
                kind = token
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        base = self.name(tokens[position])
                        names = [base] if width is None else \
                            [f"{base}[{index}]" for index in range(min(width), max(width) + 1)]
                        if kind == "input":
                            self.inputs.update(names)
                        elif kind == "output":
                            self.outputs.update(names)
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token in ("module", "endmodule"):
                position += 1
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                    position += 1
            elif position + 2 < len(tokens) and tokens[position + 2] == "(" and tokens[position + 1] not in ("(",):
                master = token
                instance = self.name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError(f"unexpected {tokens[position]} in {instance} of {path}")
                    pin = self.name(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = expression()
                    position += 1
                    if pin not in self.library.buses.get(master, ()):
                        if len(bits) > 1:
                            raise ValueError(f"{path}: {len(bits)} nets on pin {pin} of {instance}")
                        if bits:
                            pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                position += 2
                self.instances[instance] = (master, pins)
            else:
                position += 1

        for instance, (master, pins) in self.instances.items():
            if master not in self.library.pins:
                raise ValueError(f"{path}: no Liberty view of {master} ({instance})")
            for pin, net in pins.items():
                direction = self.library.direction(master, pin)
                if direction is None:
                    raise ValueError(f"{path}: {master} has no pin {pin} ({instance})")
                if direction == "output":
                    if net.startswith("const:"):
                        continue
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("assign", target))

    def is_sequential(self, instance):
        return self.instances[instance][0] in self.library.sequential

    def is_flop(self, instance):
        master = self.instances[instance][0]
        return master in self.library.sequential and "dfrbp" in master

    def flops(self):
        return {name for name in self.instances if self.is_flop(name)}


def anchor_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    return numpy.frombuffer(digest, dtype=numpy.uint64)[:WORDS].copy()


class Simulator:
    """Random-pattern signatures of every net over shared anchors."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}

    def anchor_of(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return "const"
        if net in netlist.aliases:
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"net:{net}"
        instance, pin = driver
        if netlist.is_sequential(instance) or netlist.instances[instance][0] not in netlist.library.functions \
                or pin not in netlist.library.functions[netlist.instances[instance][0]]:
            return f"pin:{instance}/{pin}"
        return None

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("const:"):
                values[current] = ONES if current.endswith("1") else ZEROS
                stack.pop()
                continue
            if current in netlist.aliases:
                source = netlist.aliases[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            anchor = self.anchor_of(current)
            if anchor is not None:
                values[current] = anchor_value(anchor)
                stack.pop()
                continue
            instance, pin = netlist.drivers[current]
            master, pins = netlist.instances[instance]
            missing = [net for input_pin, net in pins.items()
                       if netlist.library.direction(master, input_pin) == "input" and net not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: values[net] for input_pin, net in pins.items()
                      if netlist.library.direction(master, input_pin) == "input"}
            values[current] = netlist.library.evaluator(master, pin)(inputs)
            stack.pop()
        return values[net]

    def signature(self, net):
        return self.value(net).tobytes()


class Prover:
    """Proves a net of the layout equal to a net of the new netlist, or to
    its complement, over the anchors that both share (register and macro
    outputs, ports and constants), by a SAT solver on the miter of their
    cones. A refuted or undecided proof leaves the net to be copied."""

    def __init__(self, library, old_sim, new_sim, workdir):
        self.library = library
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.workdir = workdir
        self.trees = {}
        self.solver = shutil.which("z3")
        if self.solver is None:
            sys.exit("cone_patch: FAIL z3, the SAT solver of the proofs, is not on PATH")
        self.counts = collections.Counter()

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.library.functions[master][pin]
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.trees[key] = ast.parse(text, mode="eval").body
        return self.trees[key]

    @staticmethod
    def tseitin(node, env, clauses, var, true):
        if isinstance(node, ast.Name):
            return env[node.id]
        if isinstance(node, ast.Constant) and node.value in (0, 1):
            return true if node.value else -true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -Prover.tseitin(node.operand, env, clauses, var, true)
        if isinstance(node, ast.BinOp):
            a = Prover.tseitin(node.left, env, clauses, var, true)
            b = Prover.tseitin(node.right, env, clauses, var, true)
            v = var()
            if isinstance(node.op, ast.BitAnd):
                clauses.extend([[-v, a], [-v, b], [v, -a, -b]])
            elif isinstance(node.op, ast.BitOr):
                clauses.extend([[v, -a], [v, -b], [-v, a, b]])
            elif isinstance(node.op, ast.BitXor):
                clauses.extend([[-v, a, b], [-v, -a, -b], [v, -a, b], [v, a, -b]])
            else:
                raise ValueError(f"operator {type(node.op).__name__} in a cell function")
            return v
        raise ValueError(f"term {ast.dump(node)} in a cell function")

    def encode(self, sim, net, cache, anchors, clauses, var, true):
        netlist = sim.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current.startswith("const:"):
                cache[current] = true if current.endswith("1") else -true
                stack.pop()
                continue
            if current in netlist.aliases:
                source = netlist.aliases[current]
                if source in cache:
                    cache[current] = cache[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            anchor = sim.anchor_of(current)
            if anchor is not None:
                if anchor not in anchors:
                    anchors[anchor] = var()
                cache[current] = anchors[anchor]
                stack.pop()
                continue
            instance, pin = netlist.drivers[current]
            master, pins = netlist.instances[instance]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if self.library.direction(master, input_pin) == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = self.tseitin(self.tree(master, pin),
                                          {input_pin: cache[input_net] for input_pin, input_net in inputs.items()},
                                          clauses, var, true)
            stack.pop()
        return cache[net]

    def equal(self, old_net, new_net, negated):
        clauses = []
        count = [0]

        def var():
            count[0] += 1
            return count[0]

        true = var()
        clauses.append([true])
        anchors = {}
        a = self.encode(self.old_sim, old_net, {}, anchors, clauses, var, true)
        b = self.encode(self.new_sim, new_net, {}, anchors, clauses, var, true)
        if negated:
            b = -b
        if a == b:
            self.counts["proved"] += 1
            return True
        # the miter: a differs from b
        clauses.extend([[a, b], [-a, -b]])
        path = os.path.join(self.workdir, "cone_patch_miter.cnf")
        with open(path, "w") as file:
            file.write(f"p cnf {count[0]} {len(clauses)}\n")
            for clause in clauses:
                file.write(" ".join(map(str, clause)) + " 0\n")
        try:
            run = subprocess.run([self.solver, "-dimacs", f"-T:{PROOF_SECONDS}", path],
                                 capture_output=True, text=True, timeout=PROOF_SECONDS + 30)
            answer = run.stdout.split("\n")[0].strip()
        except subprocess.TimeoutExpired:
            answer = "time-out"
        if answer == "s UNSATISFIABLE":
            self.counts["proved"] += 1
            return True
        if answer == "s SATISFIABLE":
            self.counts["refuted"] += 1
            return False
        self.counts["undecided"] += 1
        log(f"proof of {new_net} against {old_net} undecided ({answer or run.stderr.strip()}); the net is copied")
        return False


def clock_root(netlist, net, limit=64):
    """Port or clock gate output that a clock net comes from, through buffers."""
    for _ in range(limit):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if "slgcp" in master:
            return net
        if master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
            net = pins["A"]
            continue
        return net
    return net


def clock_port(netlist, net, limit=128):
    """Clock port that a clock net comes from, through buffers and clock gates."""
    for _ in range(limit):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        master, pins = netlist.instances[driver[0]]
        if "slgcp" in master:
            net = pins["CLK"]
        elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
            net = pins["A"]
        else:
            return net
    return net


def read_places(path):
    places = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4:
                places[fields[0]] = (float(fields[2]), float(fields[3]))
    return places


def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            if line.startswith("chain"):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip())
    return chains


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Copies the changed registers' fan-in cones of a new netlist into a layout's netlist.")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--places", required=True, help="instance places of the layout (name master x y, um)")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--chains", required=True, help="scan chain list of the layout")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files")
    parser.add_argument("--out", required=True, help="Tcl edit script to write")
    parser.add_argument("--chains-out", required=True, help="scan chain list after the edit")
    parser.add_argument("--report", required=True, help="text report of the edit")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout inserted, such as scan outputs")
    parser.add_argument("--max-leaf", type=int, default=8, help="most sinks of a clock leaf")
    arguments = parser.parse_args()

    library_files = []
    for pattern in arguments.liberty:
        library_files.extend(sorted(glob.glob(pattern)))
    if not library_files:
        sys.exit("cone_patch: FAIL no Liberty file")
    library = Library(library_files)
    library.sequential_macros = {name for name in library.pins if name.startswith("RM_")}
    library.sequential |= library.sequential_macros
    log(f"{len(library.pins)} cells from {len(library_files)} Liberty files")

    old = Netlist(arguments.layout, library)
    new = Netlist(arguments.new, library)
    log(f"layout {len(old.instances)} instances, new netlist {len(new.instances)} instances")
    places = read_places(arguments.places)
    old_sim = Simulator(old)
    new_sim = Simulator(new)

    # match registers by name
    old_flops = old.flops()
    new_flops = new.flops()
    common = old_flops & new_flops
    added = sorted(new_flops - old_flops)
    gone = sorted(old_flops - new_flops)
    log(f"registers: {len(common)} in both, {len(added)} new, {len(gone)} only in the layout")
    if gone:
        for name in gone[:20]:
            log(f"only in the layout: {name}")
        sys.exit("cone_patch: FAIL registers of the layout missing from the new netlist")

    # changed register inputs
    changed = []
    for name in sorted(common):
        new_pins = new.instances[name][1]
        old_pins = old.instances[name][1]
        for pin in DATA_PINS:
            if pin not in new_pins:
                continue
            if new_sim.signature(new_pins[pin]) != old_sim.signature(old_pins[pin]):
                changed.append((name, pin))

    # changed macro inputs and output ports
    for name, (master, pins) in new.instances.items():
        if master not in library.sequential_macros:
            continue
        old_pins = old.instances[name][1]
        for pin, net in pins.items():
            if library.direction(master, pin) != "input" or pin.endswith("CLK"):
                continue
            if new_sim.signature(net) != old_sim.signature(old_pins[pin]):
                changed.append((name, pin))
    changed_ports = []
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        new_net = new.aliases.get(port, port)
        old_net = old.aliases.get(port, port)
        if new_sim.signature(new_net) != old_sim.signature(old_net):
            changed_ports.append(port)
    if changed_ports:
        sys.exit(f"cone_patch: FAIL output ports change: {' '.join(changed_ports)}")

    # clock gates must keep their enables
    old_gates = {old_sim.signature(pins["GATE"]) for master, pins in old.instances.values() if "slgcp" in master}
    for name, (master, pins) in new.instances.items():
        if "slgcp" in master and new_sim.signature(pins["GATE"]) not in old_gates:
            sys.exit(f"cone_patch: FAIL clock gate {name} has an enable that the layout lacks")
    log(f"changed register and macro inputs: {len(changed)}")
    for name, pin in changed:
        log(f"changed {name}/{pin}")

    # signatures of the layout's nets, each listed once
    by_signature = {}
    for net in list(old.drivers) + list(old.loads):
        if net.startswith("const:"):
            continue
        signature = old_sim.signature(net)
        driver = old.drivers.get(net)
        buffered = driver is not None and old.instances[driver[0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate"))
        loads = len(old.loads.get(net, []))
        by_signature.setdefault(signature, []).append((loads >= 7, buffered, loads, net))
    for entries in by_signature.values():
        entries.sort()

    # new registers' outputs, so that nothing downstream of them is matched
    new_register_nets = {}
    for name in added:
        for pin, net in new.instances[name][1].items():
            if library.direction(new.instances[name][0], pin) == "output":
                new_register_nets[net] = (name, pin)
    depends_new = {}

    def on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends_new:
                stack.pop()
                continue
            if current.startswith("const:"):
                depends_new[current] = False
                stack.pop()
                continue
            if current in new_register_nets:
                depends_new[current] = True
                stack.pop()
                continue
            if current in new.aliases:
                source = new.aliases[current]
                if source in depends_new:
                    depends_new[current] = depends_new[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = new.drivers.get(current)
            if driver is None or new.is_sequential(driver[0]):
                depends_new[current] = False
                stack.pop()
                continue
            master, pins = new.instances[driver[0]]
            inputs = [n for p, n in pins.items() if library.direction(master, p) == "input"]
            missing = [n for n in inputs if n not in depends_new]
            if missing:
                stack.extend(missing)
                continue
            depends_new[current] = any(depends_new[n] for n in inputs)
            stack.pop()
        return depends_new[net]

    # edits
    commands = []
    new_cells = []
    new_nets = set()
    resolved = {}
    counter = collections.Counter()
    constants = []
    flexible = {}

    def new_net(hint):
        counter["net"] += 1
        name = f"wordflags_net_{counter['net']}"
        new_nets.add(name)
        commands.append(f"wf_net {tcl(name)}")
        return name

    # Signals of the layout are taken at registers, macros and ports, at
    # buffered copies of them, and at inner nets that a SAT proof finds
    # equal to the new netlist's net, or to its complement through a new
    # inverter. Random patterns alone cannot tell rare functions apart, such
    # as an address decode, from another decode or from a constant (gate
    # simulation of run wordflags-1 failed on such a reuse), so equal
    # signatures only pick the candidates of a proof.
    prover = Prover(library, old_sim, new_sim, os.path.dirname(os.path.abspath(arguments.out)))
    proven = collections.Counter()

    def proven_equal(net):
        """A layout net proved equal to the new net, and whether it is the complement."""
        if on_new(net):
            return None
        value = new_sim.value(net)
        for negated, signature in ((False, value.tobytes()), (True, (~value).tobytes())):
            for entry in by_signature.get(signature, [])[:PROOF_CANDIDATES]:
                if prover.equal(entry[3], net, negated):
                    return entry[3], negated
        return None

    def buffered_copies(net):
        copies = [net]
        position = 0
        while position < len(copies):
            for load, load_pin in old.loads.get(copies[position], []):
                if load == "assign":
                    continue
                master, pins = old.instances[load]
                if load_pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    output = pins.get("X")
                    if output and output not in copies:
                        copies.append(output)
            position += 1
        return copies

    def buffer_root(net):
        """Net at the top of the buffer chain that drives a net."""
        for _ in range(256):
            driver = old.drivers.get(net)
            if driver is None or not old.instances[driver[0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return net
            net = old.instances[driver[0]][1]["A"]
        sys.exit(f"cone_patch: FAIL buffer chain above {net} has no top")

    def resolve(net):
        if net in resolved:
            return resolved[net]
        while net in new.aliases:
            net = new.aliases[net]
        driver = new.drivers.get(net)
        if net.startswith("const:") or net in new_register_nets:
            result = net
        elif driver is None:
            if net not in old.drivers and net not in old.loads:
                sys.exit(f"cone_patch: FAIL {net} has no driver and is not a net of the layout")
            result = net
            flexible[result] = buffered_copies(result)
        else:
            instance, pin = driver
            master, pins = new.instances[instance]
            if master == "sg13g2_tiehi":
                result = "const:1"
            elif master == "sg13g2_tielo":
                result = "const:0"
            elif master.startswith("sg13g2_buf"):
                # synthesis buffers are left to the repair
                result = resolve(pins["A"])
            elif new.is_sequential(instance):
                if instance not in old.instances:
                    sys.exit(f"cone_patch: FAIL {instance} is neither in the layout nor a new register")
                old_net = old.instances[instance][1].get(pin)
                if old_net is None or old_net.startswith("_NC"):
                    old_net = new_net(net)
                    commands.append(f"wf_connect {tcl(instance)} {pin} {tcl(old_net)}")
                else:
                    flexible[old_net] = buffered_copies(old_net)
                result = old_net
            elif (match := proven_equal(net)) is not None:
                old_net, negated = match
                flexible[old_net] = buffered_copies(old_net)
                if negated:
                    proven["complement"] += 1
                    counter["cell"] += 1
                    cell = f"wordflags_cell_{counter['cell']}"
                    output = new_net(net)
                    commands.append(f"wf_cell {tcl(cell)} sg13g2_inv_1")
                    new_cells.append(cell)
                    commands.append(f"wf_connect {tcl(cell)} A {tcl(old_net)}")
                    commands.append(f"wf_connect {tcl(cell)} Y {tcl(output)}")
                    result = output
                else:
                    proven["equal"] += 1
                    result = old_net
            else:
                counter["cell"] += 1
                cell = f"wordflags_cell_{counter['cell']}"
                output = new_net(net)
                connections = {}
                for input_pin, input_net in pins.items():
                    if library.direction(master, input_pin) == "input":
                        connections[input_pin] = resolve(input_net)
                commands.append(f"wf_cell {tcl(cell)} {master}")
                new_cells.append(cell)
                for input_pin, source in connections.items():
                    if source.startswith("const:"):
                        constants.append((cell, input_pin, source))
                    else:
                        commands.append(f"wf_connect {tcl(cell)} {input_pin} {tcl(source)}")
                commands.append(f"wf_connect {tcl(cell)} {pin} {tcl(output)}")
                result = output
        resolved[net] = result
        return result

    # new registers: scan twins on the clock leaves of their neighbors
    leaf_sinks = collections.Counter()
    for net, loads in old.loads.items():
        leaf_sinks[net] = len(loads)
    flop_places = {}
    for name in added:
        master, pins = new.instances[name]
        if master not in FLOP_SCAN_TWIN:
            sys.exit(f"cone_patch: FAIL new register {name} is a {master}, which has no scan twin here")
        output = pins["Q"]
        new_nets.add(output)
        commands.append(f"wf_net {tcl(output)}")
        commands.append(f"wf_cell {tcl(name)} {FLOP_SCAN_TWIN[master]}")
        commands.append(f"wf_connect {tcl(name)} Q {tcl(output)}")
    for name in added:
        master, pins = new.instances[name]
        for pin in DATA_PINS:
            source = resolve(pins[pin])
            if source.startswith("const:"):
                constants.append((name, pin, source))
            else:
                commands.append(f"wf_connect {tcl(name)} {pin} {tcl(source)}")

    # changed inputs of kept registers and macros
    rewired = []
    for name, pin in changed:
        source = resolve(new.instances[name][1][pin])
        old_net = old.instances[name][1].get(pin)
        rewired.append((name, pin, old_net, source))
        if source.startswith("const:"):
            constants.append((name, pin, source))
            commands.append(f"wf_disconnect {tcl(name)} {pin}")
        else:
            commands.append(f"wf_connect {tcl(name)} {pin} {tcl(source)}")

    log(f"reused {proven['equal']} layout nets proved equal and {proven['complement']} proved complementary; "
        f"{prover.counts['refuted']} proofs refuted, {prover.counts['undecided']} undecided")

    # place each new cell at the middle of the layout cells it connects to
    connected = collections.defaultdict(set)
    net_users = collections.defaultdict(set)
    for command in commands:
        fields = re.findall(r"\{([^}]*)\}|(\S+)", command)
        fields = [a or b for a, b in fields]
        if fields[0] == "wf_connect":
            net_users[fields[3]].add((fields[1], fields[2]))
    def point(instance, pin):
        if f"{instance}/{pin}" in places:
            return f"{instance}/{pin}"
        return instance

    for net, users in net_users.items():
        members = {point(user, pin) for user, pin in users}
        if net not in new_nets:
            driver = old.drivers.get(net)
            if driver:
                members.add(point(*driver))
            for load, pin in old.loads.get(net, []):
                members.add(point(load, pin))
        for user, pin in users:
            connected[user].update(members - {user, point(user, pin)})
    targets = {}
    for rounds in range(6):
        for cell in new_cells + added:
            known = [places[m] if m in places else targets[m] for m in connected[cell]
                     if m in places or m in targets]
            if known:
                targets[cell] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
    for cell in new_cells + added:
        if cell not in targets:
            sys.exit(f"cone_patch: FAIL no place for {cell}")

    # clock each new register from the nearest leaf of its own gated clock with room
    clock_commands = []
    chains = read_chains(arguments.chains)
    chain_of = {}
    for chain_index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            chain_of[flop] = (chain_index, position)
    for name in added:
        master, pins = new.instances[name]
        siblings = [load for load, pin in new.loads.get(pins["CLK"], []) if pin == "CLK" and load in old.instances]
        leaves = {old.instances[sibling][1]["CLK"] for sibling in siblings}
        if not leaves:
            sys.exit(f"cone_patch: FAIL no existing register shares the clock of {name}")
        x, y = targets[name]
        choices = []
        for leaf in leaves:
            if leaf_sinks[leaf] >= arguments.max_leaf:
                continue
            driver = old.drivers.get(leaf)
            if driver is None or driver[0] not in places:
                continue
            lx, ly = places[driver[0]]
            sinks = [places[load] for load, _ in old.loads[leaf] if load in places]
            cx = sum(p[0] for p in sinks) / len(sinks)
            cy = sum(p[1] for p in sinks) / len(sinks)
            choices.append((abs(cx - x) + abs(cy - y), leaf, cx, cy))
        if not choices:
            sys.exit(f"cone_patch: FAIL every clock leaf of {name} is full")
        distance, leaf, cx, cy = min(choices)
        leaf_sinks[leaf] += 1
        clock_commands.append(f"wf_connect {tcl(name)} CLK {tcl(leaf)}")
        # sit among the leaf's sinks, so that its clock wire stays as short as theirs
        targets[name] = (cx, cy)
        log(f"new register {name} on clock leaf {leaf} ({len(leaves)} leaves, {distance:.0f} um from its data)")

    # stitch each new register into the scan chain of its nearest flop on the same clock
    scan_commands = []
    port_of = {}
    for flop in chain_of:
        if flop in old.instances:
            port_of[flop] = clock_port(old, old.instances[flop][1]["CLK"])
    for name in added:
        x, y = targets[name]
        leaf = [c for c in clock_commands if c.startswith(f"wf_connect {tcl(name)} CLK")][0].split(" CLK ")[1].strip("{}")
        root = clock_port(old, leaf)
        best = None
        for flop, (chain_index, position) in chain_of.items():
            if flop not in places or port_of.get(flop) != root:
                continue
            fx, fy = places[flop]
            distance = abs(fx - x) + abs(fy - y)
            if best is None or distance < best[0]:
                best = (distance, flop, chain_index, position)
        if best is None:
            sys.exit(f"cone_patch: FAIL no scan flop on the clock of {name} ({root})")
        distance, successor, chain_index, position = best
        scan_in = old.instances[successor][1]["SCD"]
        enable = old.instances[successor][1]["SCE"]
        # the enable is taken, like other signals, from the nearest of the
        # copies of its tree with room (below)
        flexible[enable] = buffered_copies(buffer_root(enable))
        scan_commands.append(f"wf_connect {tcl(name)} SCD {tcl(scan_in)}")
        scan_commands.append(f"wf_connect {tcl(name)} SCE {tcl(enable)}")
        scan_commands.append(f"wf_connect {tcl(successor)} SCD {tcl(new.instances[name][1]['Q'])}")
        old.instances[successor][1]["SCD"] = new.instances[name][1]["Q"]
        chains[chain_index].insert(position, name)
        for index, flop in enumerate(chains[chain_index]):
            chain_of[flop] = (chain_index, index)
        del chain_of[name]
        port_of[successor] = root
        log(f"new register {name} in chain {chain_index} ahead of {successor}, {distance:.0f} um away")

    # constants from tie cells beside their pins, one tie for up to four pins
    tie_commands = []
    ties = collections.defaultdict(list)
    for cell, pin, source in constants:
        ties[source].append((cell, pin))
    for source, users in ties.items():
        master = "sg13g2_tiehi" if source.endswith("1") else "sg13g2_tielo"
        output = "L_HI" if source.endswith("1") else "L_LO"
        users.sort(key=lambda user: targets.get(user[0], places.get(user[0], (0, 0))))
        for start in range(0, len(users), 4):
            group = users[start:start + 4]
            counter["tie"] += 1
            cell = f"wordflags_tie_{counter['tie']}"
            net = f"wordflags_tie_net_{counter['tie']}"
            tie_commands.append(f"wf_net {tcl(net)}")
            tie_commands.append(f"wf_cell {tcl(cell)} {master}")
            tie_commands.append(f"wf_connect {tcl(cell)} {output} {tcl(net)}")
            spots = []
            for user, pin in group:
                tie_commands.append(f"wf_connect {tcl(user)} {pin} {tcl(net)}")
                spots.append(targets.get(user, places.get(user)))
            targets[cell] = (sum(s[0] for s in spots) / len(spots), sum(s[1] for s in spots) / len(spots))
            new_cells.append(cell)

    # Take each existing signal from the nearest of its buffered copies with
    # room, since the copies of a signal (the resets above all) lie all over
    # the block and the signal's own net can be far away or full. Kept
    # registers whose inputs change count too, at their own places.
    added_loads = collections.Counter()
    repicked = 0
    overflow = collections.defaultdict(list)

    def driver_place(net):
        driver = old.drivers.get(net)
        if driver is None or driver[0] not in places:
            return None
        return places[point(*driver)] if point(*driver) in places else places[driver[0]]

    for listing, position in [(commands, index) for index in range(len(commands))] + \
            [(scan_commands, index) for index in range(len(scan_commands))]:
        command = listing[position]
        fields = re.findall(r"\{([^}]*)\}|(\S+)", command)
        fields = [a or b for a, b in fields]
        if fields[0] != "wf_connect" or fields[3] not in flexible:
            continue
        cell, pin, net = fields[1:4]
        if cell in targets:
            x, y = targets[cell]
        elif cell in places:
            x, y = places[cell]
        else:
            sys.exit(f"cone_patch: FAIL no place for {cell}")
        best = None
        for candidate in flexible[net]:
            loads = len(old.loads.get(candidate, []))
            if loads + added_loads[candidate] >= MAX_FANOUT - 1:
                continue
            place = driver_place(candidate)
            if place is None:
                continue
            distance = abs(place[0] - x) + abs(place[1] - y)
            if best is None or distance < best[0]:
                best = (distance, candidate)
        if best is None:
            overflow[net].append((listing, position, cell, pin, x, y))
            continue
        added_loads[best[1]] += 1
        if best[1] != net:
            repicked += 1
        listing[position] = f"wf_connect {tcl(cell)} {pin} {tcl(best[1])}"
    log(f"{repicked} connections moved to a nearer equal net")

    # A signal whose copies are all full (run wordflags-4 gave one nine
    # loads): a new buffer on the copy with the most room takes these loads,
    # and where that copy has no room for the buffer, also the copy's load
    # nearest to them
    split_commands = []
    for net, users in sorted(overflow.items(), key=lambda item: item[0]):
        for start in range(0, len(users), MAX_FANOUT - 4):
            group = users[start:start + MAX_FANOUT - 4]
            cx = sum(user[4] for user in group) / len(group)
            cy = sum(user[5] for user in group) / len(group)

            def room(candidate):
                return MAX_FANOUT - len(old.loads.get(candidate, [])) - added_loads[candidate]

            def preference(candidate):
                place = driver_place(candidate)
                distance = abs(place[0] - cx) + abs(place[1] - cy) if place else float("inf")
                return (-min(room(candidate), 2), distance, candidate)

            source = min(flexible[net], key=preference)
            counter["split"] += 1
            buffer = f"wordflags_split_{counter['split']}"
            output = f"wordflags_split_net_{counter['split']}"
            new_nets.add(output)
            split_commands.append(f"wf_net {tcl(output)}")
            split_commands.append(f"wf_cell {tcl(buffer)} sg13g2_buf_2")
            split_commands.append(f"wf_connect {tcl(buffer)} A {tcl(source)}")
            split_commands.append(f"wf_connect {tcl(buffer)} X {tcl(output)}")
            for listing, position, cell, pin, x, y in group:
                listing[position] = f"wf_connect {tcl(cell)} {pin} {tcl(output)}"
            # the copy keeps room for one load more, such as an antenna
            # diode (the edit's diode on net15076 gave it 9 loads)
            moved = ""
            if room(source) < 2:
                movable = []
                for load, load_pin in old.loads.get(source, []):
                    if load == "assign" or load not in places or load_pin.endswith("CLK") \
                            or old.instances[load][0] in library.sequential_macros:
                        continue
                    lx, ly = places[load]
                    movable.append((abs(lx - cx) + abs(ly - cy), load, load_pin))
                count = 2 - room(source)
                if len(movable) < count:
                    sys.exit(f"cone_patch: FAIL {source} is full and has no load that a buffer can take")
                taken = sorted(movable)[:count]
                for _, load, load_pin in taken:
                    split_commands.append(f"wf_connect {tcl(load)} {load_pin} {tcl(output)}")
                added_loads[source] -= count
                moved = ", and " + " ".join(f"{load}/{load_pin}" for _, load, load_pin in taken) + " from it"
            added_loads[source] += 1
            new_cells.append(buffer)
            targets[buffer] = (cx, cy)
            log(f"{buffer} on {source} takes {len(group)} new loads of {net}{moved}")

    # write the edit
    with open(arguments.out, "w") as file:
        file.write("# Functional ECO edit, written by eco/wordflags/cone_patch.py\n")
        for command in split_commands + commands + clock_commands + scan_commands + tie_commands:
            file.write(command + "\n")
        for cell in new_cells + added:
            x, y = targets[cell]
            file.write(f"wf_place {tcl(cell)} {x:.3f} {y:.3f}\n")
        file.write(f"set wf_new_registers {tcl(' '.join(tcl(n) for n in added))}\n")
        file.write(f"set wf_new_cells {tcl(' '.join(tcl(n) for n in new_cells))}\n")
    with open(arguments.chains_out, "w") as file:
        for index, chain in enumerate(chains):
            file.write(f"chain {index} {len(chain)}\n")
            for flop in chain:
                file.write(f"  {flop}\n")
    with open(arguments.report, "w") as file:
        file.write("Functional ECO from the changed netlist\n")
        file.write(f"new_registers {len(added)}\n")
        file.write(f"changed_inputs {len(changed)}\n")
        file.write(f"new_logic_cells {counter['cell']}\n")
        file.write(f"new_tie_cells {counter['tie']}\n")
        file.write(f"new_split_buffers {counter['split']}\n")
        file.write(f"reused_proven_equal {proven['equal']}\n")
        file.write(f"reused_proven_complement {proven['complement']}\n")
        file.write(f"proofs_refuted {prover.counts['refuted']}\n")
        file.write(f"proofs_undecided {prover.counts['undecided']}\n")
        for name in added:
            file.write(f"new register {name}\n")
        for name, pin, old_net, source in rewired:
            file.write(f"rewired {name}/{pin} from {old_net} to {source}\n")
    log(f"{len(added)} new registers, {len(changed)} inputs rewired, {counter['cell']} logic cells, "
        f"{counter['tie']} tie cells")


if __name__ == "__main__":
    main()
