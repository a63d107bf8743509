diff -ruN sa/cone_patch.py sb/cone_patch.py
--- sa/cone_patch.py	2026-12-25 08:22:36.450125045 +0000
+++ sb/cone_patch.py	2026-12-25 08:22:36.474044965 +0000
@@ -17,6 +17,7 @@
 import numpy
 
 WORDS = 16
+STRUCTURED_WORDS = 8
 ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
 ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
 MAX_FANOUT = 8
@@ -28,6 +29,8 @@
 # after the repair rounds had stopped on RSZ-0074
 FLOP_SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
 DATA_PINS = ("D", "RESET_B")
+# Names of the new cells and nets, apart from those of release 1.1's edit
+PREFIX = "replaywords"
 
 
 def log(message):
@@ -254,9 +257,55 @@
         return {name for name in self.instances if self.is_flop(name)}
 
 
+INDEX = re.compile(r"\\?\[(\d+)\\?\]")
+WORD_VALUES = {}
+
+
+def word_of(key):
+    """The word that an anchor is a bit of, and the bit, from the last index in its name."""
+    kind, _, name = key.partition(":")
+    instance, _, pin = name.rpartition("/") if kind == "pin" else ("", "", name)
+    for part, rest in ((pin, instance), (instance, pin)):
+        found = list(INDEX.finditer(part))
+        if found:
+            last = found[-1]
+            word = part[:last.start()]
+            return f"{kind}:{rest}/{word}" if part is pin else f"{kind}:{word}/{rest}", int(last.group(1))
+    return None, 0
+
+
+def word_values(word):
+    """Values of a word in the structured patterns: 0 to 3, all ones, all ones less one, or random."""
+    if word not in WORD_VALUES:
+        seed = int.from_bytes(hashlib.sha256(word.encode()).digest()[:8], "little")
+        rng = numpy.random.default_rng(seed)
+        count = STRUCTURED_WORDS * 64
+        choice = rng.integers(0, 7, count)
+        values = rng.integers(0, 2 ** 64, count, dtype=numpy.uint64)
+        small = numpy.array([0, 1, 2, 3], dtype=numpy.uint64)
+        values = numpy.where(choice < 4, small[numpy.minimum(choice, 3)], values)
+        values = numpy.where(choice == 4, numpy.uint64(0xFFFFFFFFFFFFFFFF), values)
+        values = numpy.where(choice == 5, numpy.uint64(0xFFFFFFFFFFFFFFFE), values)
+        WORD_VALUES[word] = values
+    return WORD_VALUES[word]
+
+
 def anchor_value(key):
-    digest = hashlib.sha256(key.encode()).digest()
-    return numpy.frombuffer(digest, dtype=numpy.uint64)[:WORDS].copy()
+    """Random bits in the first patterns. In the last STRUCTURED_WORDS x 64 patterns, the bits of
+    one word (a register bank, a bus) take a common value, which is often 0 to 3 or all ones, so
+    that comparisons of whole words, such as a count against a register, come true in some
+    patterns. Uniform patterns almost never make a 16-bit equality true."""
+    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
+    value = numpy.random.default_rng(seed).integers(0, 2 ** 64, WORDS, dtype=numpy.uint64)
+    word, bit = word_of(key)
+    if word is None or bit >= 64:
+        return value
+    bits = (word_values(word) >> numpy.uint64(bit)) & numpy.uint64(1)
+    packed = numpy.zeros(STRUCTURED_WORDS, dtype=numpy.uint64)
+    for position in range(64):
+        packed |= bits[position::64] << numpy.uint64(position)
+    value[WORDS - STRUCTURED_WORDS:] = packed
+    return value
 
 
 class Simulator:
@@ -592,12 +641,99 @@
     if changed_ports:
         sys.exit(f"cone_patch: FAIL output ports change: {' '.join(changed_ports)}")
 
-    # clock gates must keep their enables
+    # A clock gate of the layout takes the new enable of its namesake like a
+    # register input, and a gate of another name must keep an enable that the
+    # layout has
     old_gates = {old_sim.signature(pins["GATE"]) for master, pins in old.instances.values() if "slgcp" in master}
     for name, (master, pins) in new.instances.items():
-        if "slgcp" in master and new_sim.signature(pins["GATE"]) not in old_gates:
+        if "slgcp" not in master:
+            continue
+        if name in old.instances and "slgcp" in old.instances[name][0]:
+            if new_sim.signature(pins["GATE"]) != old_sim.signature(old.instances[name][1]["GATE"]):
+                changed.append((name, "GATE"))
+        elif new_sim.signature(pins["GATE"]) not in old_gates:
             sys.exit(f"cone_patch: FAIL clock gate {name} has an enable that the layout lacks")
-    log(f"changed register and macro inputs: {len(changed)}")
+    # A kept input in the fan-out of a changed register can differ only on
+    # patterns that random simulation does not make, such as a count that
+    # equals a register, so each one with an equal signature is proved equal
+    # to its namesake in the new netlist, or else rewired like the others
+    origins = set()
+    for name, pin in changed:
+        master, pins = new.instances[name]
+        if new.is_sequential(name):
+            origins.update(net for output, net in pins.items() if library.direction(master, output) == "output")
+    reached = set(origins)
+    stack = list(origins)
+    candidates = set()
+    while stack:
+        net = stack.pop()
+        for load, pin in new.loads.get(net, []):
+            if load == "assign":
+                continue
+            master, pins = new.instances[load]
+            if new.is_sequential(load) or master not in library.functions:
+                candidates.add((load, pin))
+                continue
+            for output, next_net in pins.items():
+                if library.direction(master, output) == "output" and next_net not in reached:
+                    reached.add(next_net)
+                    stack.append(next_net)
+        for target, source in new.aliases.items():
+            if source == net and target not in reached:
+                reached.add(target)
+                stack.append(target)
+    checker = Prover(library, old_sim, new_sim, os.path.dirname(os.path.abspath(arguments.out)))
+    known = set(changed)
+    checked = 0
+    for name, pin in sorted(candidates):
+        master = new.instances[name][0]
+        kept = name in old.instances and (
+            (name in common and pin in DATA_PINS)
+            or ("slgcp" in master and pin == "GATE")
+            or (master in library.sequential_macros and library.direction(master, pin) == "input"
+                and not pin.endswith("CLK")))
+        old_net = old.instances[name][1].get(pin) if kept else None
+        if old_net is None or (name, pin) in known:
+            continue
+        checked += 1
+        if not checker.equal(old_net, new.instances[name][1][pin], False):
+            changed.append((name, pin))
+            known.add((name, pin))
+    log(f"fan-out of the changed registers: {checked} kept inputs proved, "
+        f"{checker.counts['proved']} equal, {checker.counts['refuted']} refuted, "
+        f"{checker.counts['undecided']} undecided")
+    # The clock stage splits a gate whose loads lie apart into copies with
+    # the same enable (flow/etching_acd/clock.tcl), which the new netlist
+    # does not have. Each copy is matched to the one gate of the layout with
+    # a namesake whose enable it has, since synthesis gives each enable one
+    # gate, and it takes that gate's new enable wherever that gate does.
+    # A gate of the layout with neither a namesake nor a copy's enable must
+    # have an enable that the new netlist's gates have.
+    gate_of_enable = {}
+    for name, (master, pins) in old.instances.items():
+        if "slgcp" in master and name in new.instances:
+            gate_of_enable.setdefault(old_sim.signature(pins["GATE"]), []).append(name)
+    new_enables = {new_sim.signature(pins["GATE"]) for master, pins in new.instances.values() if "slgcp" in master}
+    copy_of = {}
+    unnamed = 0
+    for name, (master, pins) in sorted(old.instances.items()):
+        if "slgcp" not in master or name in new.instances:
+            continue
+        enable = old_sim.signature(pins["GATE"])
+        originals = gate_of_enable.get(enable, [])
+        if len(originals) == 1:
+            copy_of[name] = originals[0]
+        elif not originals and enable in new_enables:
+            unnamed += 1
+        else:
+            sys.exit(f"cone_patch: FAIL clock gate {name} of the layout matches {len(originals)} named gates "
+                     "by its enable, and its enable is not one of the new netlist's")
+    copies = [(name, "GATE") for name, original in sorted(copy_of.items()) if (original, "GATE") in known]
+    changed.extend(copies)
+    known.update(copies)
+    log(f"clock gates of the layout without a namesake: {len(copy_of)} copies matched to their gates, "
+        f"{len(copies)} of them take a new enable; {unnamed} keep an enable of the new netlist")
+    log(f"changed register, clock gate and macro inputs: {len(changed)}")
     for name, pin in changed:
         log(f"changed {name}/{pin}")
 
@@ -671,7 +807,7 @@
 
     def new_net(hint):
         counter["net"] += 1
-        name = f"wordflags_net_{counter['net']}"
+        name = f"{PREFIX}_net_{counter['net']}"
         new_nets.add(name)
         commands.append(f"wf_net {tcl(name)}")
         return name
@@ -760,7 +896,7 @@
                 if negated:
                     proven["complement"] += 1
                     counter["cell"] += 1
-                    cell = f"wordflags_cell_{counter['cell']}"
+                    cell = f"{PREFIX}_cell_{counter['cell']}"
                     output = new_net(net)
                     commands.append(f"wf_cell {tcl(cell)} sg13g2_inv_1")
                     new_cells.append(cell)
@@ -772,7 +908,7 @@
                     result = old_net
             else:
                 counter["cell"] += 1
-                cell = f"wordflags_cell_{counter['cell']}"
+                cell = f"{PREFIX}_cell_{counter['cell']}"
                 output = new_net(net)
                 connections = {}
                 for input_pin, input_net in pins.items():
@@ -816,7 +952,7 @@
     # changed inputs of kept registers and macros
     rewired = []
     for name, pin in changed:
-        source = resolve(new.instances[name][1][pin])
+        source = resolve(new.instances[copy_of.get(name, name)][1][pin])
         old_net = old.instances[name][1].get(pin)
         rewired.append((name, pin, old_net, source))
         if source.startswith("const:"):
@@ -946,8 +1082,8 @@
         for start in range(0, len(users), 4):
             group = users[start:start + 4]
             counter["tie"] += 1
-            cell = f"wordflags_tie_{counter['tie']}"
-            net = f"wordflags_tie_net_{counter['tie']}"
+            cell = f"{PREFIX}_tie_{counter['tie']}"
+            net = f"{PREFIX}_tie_net_{counter['tie']}"
             tie_commands.append(f"wf_net {tcl(net)}")
             tie_commands.append(f"wf_cell {tcl(cell)} {master}")
             tie_commands.append(f"wf_connect {tcl(cell)} {output} {tcl(net)}")
@@ -1027,8 +1163,8 @@
 
             source = min(flexible[net], key=preference)
             counter["split"] += 1
-            buffer = f"wordflags_split_{counter['split']}"
-            output = f"wordflags_split_net_{counter['split']}"
+            buffer = f"{PREFIX}_split_{counter['split']}"
+            output = f"{PREFIX}_split_net_{counter['split']}"
             new_nets.add(output)
             split_commands.append(f"wf_net {tcl(output)}")
             split_commands.append(f"wf_cell {tcl(buffer)} sg13g2_buf_2")
diff -ruN sa/eco.tcl sb/eco.tcl
--- sa/eco.tcl	2026-12-25 08:22:36.449482029 +0000
+++ sb/eco.tcl	2026-12-25 08:22:36.464712693 +0000
@@ -1,4 +1,4 @@
-# Etching-ACD release 1.1 ECO: decision words with their step's lock flags
+# Etching-ACD release 1.2 ECO: REPLAY_WORDS taken in a replay's start clear
 
 source $::env(FLOW)/lib/stage.tcl
 source $::env(FLOW)/lib/checks.tcl
@@ -176,7 +176,7 @@
     dict unset touched $name
   }
 }
-puts "FLOW wordflags removed [llength $removed] cells without loads"
+puts "FLOW replaywords removed [llength $removed] cells without loads"
 
 # Settle the new cells at their places, registers first
 set new_cells {}
@@ -187,7 +187,7 @@
   settle $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
   lappend new_cells $inst
 }
-puts "FLOW wordflags placed [llength $new_cells] new cells"
+puts "FLOW replaywords placed [llength $new_cells] new cells"
 
 # Repair slew, capacitance, fanout and hold around the new logic, on the
 # released database's extracted parasitics and placement estimates for the
@@ -198,15 +198,15 @@
 }
 set held [free_case_ports]
 if {[catch {repair_design -slew_margin 10 -cap_margin 10} error]} {
-  puts "FLOW wordflags repair_design stopped: $error"
+  puts "FLOW replaywords repair_design stopped: $error"
 }
 if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} error]} {
-  puts "FLOW wordflags repair_timing -hold stopped: $error"
+  puts "FLOW replaywords repair_timing -hold stopped: $error"
 }
 restore_case_ports $held
 if {[sta::worst_slack -max -corner slow] < 0.1} {
   if {[catch {repair_timing -setup -setup_margin 0.1 -verbose} error]} {
-    puts "FLOW wordflags repair_timing -setup stopped: $error"
+    puts "FLOW replaywords repair_timing -setup stopped: $error"
   }
 }
 
@@ -254,7 +254,7 @@
       incr moved
     }
   }
-  puts "FLOW wordflags legalizer moved $moved new cells"
+  puts "FLOW replaywords legalizer moved $moved new cells"
 }
 set repaired [settle_repaired]
 refresh_legalizer
@@ -264,13 +264,13 @@
 }
 set held [free_case_ports]
 if {[catch {repair_design -slew_margin 10 -cap_margin 10} error]} {
-  puts "FLOW wordflags second repair_design stopped: $error"
+  puts "FLOW replaywords second repair_design stopped: $error"
 }
 restore_case_ports $held
 set again [settle_repaired]
 set repaired [concat $repaired $again]
 refresh_legalizer
-puts "FLOW wordflags settled [llength $repaired] repair cells, [llength $again] from the second repair"
+puts "FLOW replaywords settled [llength $repaired] repair cells, [llength $again] from the second repair"
 
 # Unroute every touched net and every net on a new or changed cell, and route them again
 foreach inst [concat $new_cells $repaired] {
@@ -289,7 +289,7 @@
     odb::dbWire_destroy [$net getWire]
   }
 }
-puts "FLOW wordflags unrouted [dict size $nets] nets"
+puts "FLOW replaywords unrouted [dict size $nets] nets"
 global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
 set route_args [list -verbose 1 -output_drc $build/reports/eco_drc.rpt]
 detailed_route {*}$route_args
@@ -324,7 +324,7 @@
     if {[$net getSigType] eq "CLOCK"} {
       error "antenna violation on clock net [$net getName] at $name/$pin"
     }
-    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] WORDFLAGS_ANTENNA_[expr {[llength $diodes] + 1}]]
+    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] REPLAYWORDS_ANTENNA_[expr {[llength $diodes] + 1}]]
     [$diode findITerm A] connect $net
     $diode setPlacementStatus PLACED
     lassign [$inst getLocation] x y
@@ -335,7 +335,7 @@
     }
     dict set nets [$net getName] $net
   }
-  puts "FLOW wordflags antenna round $rounds: [llength [lsort -unique $gates]] diodes"
+  puts "FLOW replaywords antenna round $rounds: [llength [lsort -unique $gates]] diodes"
   global_route -end_incremental
   detailed_route {*}$route_args
 }
@@ -356,7 +356,7 @@
 # and placed fill over one of them. Every cell is locked then, since a
 # cell that moved now would leave its routed wires behind.
 refresh_legalizer 1
-filler_placement -prefix WORDFLAGS_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
+filler_placement -prefix REPLAYWORDS_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
 global_connect
 
 # Save the routed edit for the repair rounds, with the released cells and
diff -ruN sa/final.tcl sb/final.tcl
--- sa/final.tcl	2026-12-25 08:22:36.450629871 +0000
+++ sb/final.tcl	2026-12-25 08:22:36.480868703 +0000
@@ -1,13 +1,13 @@
-# Etching-ACD release 1.1 ECO: count and write the final database
+# Etching-ACD release 1.2 ECO: count and write the final database
 
 source $::env(FLOW)/lib/stage.tcl
 source $::env(FLOW)/lib/checks.tcl
 source $::env(FLOW)/etching_acd/setup.tcl
 
-# Read the repaired database with the tree built
+# Read the repaired database after its area recovery and clock gate step, with the tree built
 set ::clock_tree_built 1
 set build $::env(BUILD)
-load_stage eco
+load_stage gates
 set block [ord::get_db_block]
 set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
 source $build/reports/base_cells.tcl
@@ -91,10 +91,10 @@
 lappend lines {*}$edit_lines
 lappend lines [format "%-28s %.3f" disturbed_pct $percent]
 set report [open $build/reports/eco_changes.txt w]
-puts $report "Release 1.1 changes against the released database"
+puts $report "Release 1.2 changes against the released database"
 foreach line $lines {
   puts $report $line
-  puts "FLOW wordflags $line"
+  puts "FLOW replaywords $line"
 }
 dict for {kind names} $lists {
   puts $report "$kind: [lsort -dictionary $names]"
diff -ruN sa/round.tcl sb/round.tcl
--- sa/round.tcl	2026-12-25 08:22:36.454356605 +0000
+++ sb/round.tcl	2026-12-25 08:22:36.465270469 +0000
@@ -143,7 +143,7 @@
     set location [list [expr {[$box xCenter] / double($dbu)}] $y]
     # name the buffer and its net: without names the command crashed
     insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
-      -buffer_name eco${round}_sram_out_$sram_buffers -net_name eco${round}_sram_out_net_$sram_buffers
+      -buffer_name replaywords${round}_sram_out_$sram_buffers -net_name replaywords${round}_sram_out_net_$sram_buffers
     incr sram_buffers
   }
   puts "FLOW eco sram_output_buffers $sram_buffers"
@@ -245,7 +245,7 @@
     }
     insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
       -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
-      -buffer_name eco${round}_split_$split_buffers -net_name eco${round}_split_net_$split_buffers
+      -buffer_name replaywords${round}_split_$split_buffers -net_name replaywords${round}_split_net_$split_buffers
     incr split_buffers
   }
   # Split the loads of a driver over the fanout limit in two. A repair that
@@ -268,7 +268,7 @@
     set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half]) / $dbu}]
     set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / double([llength $half]) / $dbu}]
     insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [lmap load $half {lindex $load 0}] \
-      -location [list $x $y] -buffer_name eco${round}_split_$split_buffers -net_name eco${round}_split_net_$split_buffers
+      -location [list $x $y] -buffer_name replaywords${round}_split_$split_buffers -net_name replaywords${round}_split_net_$split_buffers
     incr split_buffers
   }
   puts "FLOW eco split_buffers $split_buffers"
@@ -359,7 +359,7 @@
       }
       set net [[$inst findITerm $pin] getNet]
       incr diodes
-      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco${round}_antenna_$diodes]
+      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] replaywords${round}_antenna_$diodes]
       [$diode findITerm A] connect $net
       $diode setPlacementStatus PLACED
       lassign [$inst getLocation] x y
