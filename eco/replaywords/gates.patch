--- cone_patch.py
+++ gate_patch.py
@@ -30,7 +30,7 @@
 FLOP_SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
 DATA_PINS = ("D", "RESET_B")
 # Names of the new cells and nets, apart from those of release 1.1's edit
-PREFIX = "replaywords"
+PREFIX = "replaywords_gates"
 
 
 def log(message):
@@ -731,6 +731,43 @@
     copies = [(name, "GATE") for name, original in sorted(copy_of.items()) if (original, "GATE") in known]
     changed.extend(copies)
     known.update(copies)
+    # Signatures match an enable that differs only on rare patterns, such as
+    # a count that equals a register. So each gate of the layout is matched
+    # to the gate of the new netlist that clocks the same registers, and its
+    # enable is proved equal to that gate's or else takes it.
+    def gates_of_registers(netlist):
+        gate = {}
+        for register in netlist.flops():
+            root = clock_root(netlist, netlist.instances[register][1].get("CLK"))
+            driver = netlist.drivers.get(root)
+            if driver is not None and "slgcp" in netlist.instances[driver[0]][0]:
+                gate[register] = driver[0]
+        return gate
+    old_gate_of = gates_of_registers(old)
+    new_gate_of = gates_of_registers(new)
+    registers_of_gate = collections.defaultdict(set)
+    for register, gate in old_gate_of.items():
+        registers_of_gate[gate].add(register)
+    gate_proofs = collections.Counter()
+    for name, registers in sorted(registers_of_gate.items()):
+        if (name, "GATE") in known:
+            gate_proofs["taken"] += 1
+            continue
+        matches = {new_gate_of.get(register) for register in registers}
+        if len(matches) != 1 or None in matches:
+            sys.exit(f"cone_patch: FAIL clock gate {name} of the layout clocks registers that "
+                     f"{len(matches - {None})} gates of the new netlist clock, or that no gate does")
+        match = matches.pop()
+        if checker.equal(old.instances[name][1]["GATE"], new.instances[match][1]["GATE"], False):
+            gate_proofs["equal"] += 1
+            continue
+        gate_proofs["refuted"] += 1
+        copy_of[name] = match
+        changed.append((name, "GATE"))
+        known.add((name, "GATE"))
+        log(f"clock gate {name} of the layout takes the enable of {match}, which clocks its {len(registers)} registers")
+    log(f"clock gates matched by their registers: {gate_proofs['equal']} enables proved equal, "
+        f"{gate_proofs['refuted']} refuted, {gate_proofs['taken']} already taking a new enable")
     log(f"clock gates of the layout without a namesake: {len(copy_of)} copies matched to their gates, "
         f"{len(copies)} of them take a new enable; {unnamed} keep an enable of the new netlist")
     log(f"changed register, clock gate and macro inputs: {len(changed)}")
