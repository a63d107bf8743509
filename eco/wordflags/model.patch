diff -ruN a/model/etching_acd.py b/model/etching_acd.py
--- a/model/etching_acd.py	2026-12-23 17:40:55.542494990 +0000
+++ b/model/etching_acd.py	2026-12-23 18:41:46.514443718 +0000
@@ -87,6 +87,14 @@
         self.datapath_cycles = 0
         self.neighbor_locked_cycles = 0
         self.steps = []
+        self.production_flags = []
+
+        # neighbor bits whose step sampled another lock flag than the tracker had for them
+        self.strobe_flags = []
+        self.arriving_flag = 0
+        self.window_flags = []
+        self.early_neighbor_bits = 0
+        self.withheld_neighbor_bits = 0
 
     # software side
 
@@ -176,7 +184,7 @@
     def _datapath_cycle(self, buffer_out, busy):
         self.datapath_cycles += 1
         producer_in = {"word_valid": 0, "word_dbit": 0, "word_dsoft": 0, "word_nbit": 0,
-                       "word_nsoft": 0, "desired_lock": 0, "neighbor_lock": 0,
+                       "word_nsoft": 0, "word_dlock": 0, "word_nlock": 0,
                        "replay_busy": busy, "replay_words": self.replay_words}
         if buffer_out["dp_clear"]:
             producer_in["dp_clear"] = 1
@@ -186,6 +194,8 @@
             self.desired.clear()
             self.canceller.clear()
             self.detector.clear()
+            self.strobe_flags = []
+            self.window_flags = []
             return None
 
         neighbor_out = self.neighbor.outputs()
@@ -196,6 +206,7 @@
             self.steps.append(self.datapath_cycles)
         self.neighbor_locked_cycles += neighbor_out["lock"]
 
+        fifo_before = list(self.canceller.fifo)
         self.neighbor.tick({"sample_i": buffer_out["raw_i"], "sample_q": buffer_out["raw_q"]})
         canceller_in = {
             "raw_i": buffer_out["raw_i"],
@@ -214,6 +225,7 @@
         }
         canceller_in.update(self.canceller_config)
         self.canceller.tick(canceller_in)
+        self._follow_strobes(fifo_before, neighbor_out, canceller_out, desired_out)
         self.desired.tick({"sample_i": canceller_out["clean_i"],
                            "sample_q": canceller_out["clean_q"],
                            "sample_written": canceller_out["clean_written"],
@@ -227,17 +239,43 @@
             "nbr_bit": canceller_out["nbr_bit"],
             "nbr_soft": canceller_out["nbr_soft"],
             "nbr_lock": neighbor_out["lock"],
+            "desired_lock": desired_out["lock"],
         }
         detector_in.update(self.detector_config)
         self.detector.tick(detector_in)
 
         producer_in.update({name: detector_out[name] for name in
-                            ("word_valid", "word_dbit", "word_dsoft", "word_nbit", "word_nsoft")})
-        producer_in["desired_lock"] = desired_out["lock"]
-        producer_in["neighbor_lock"] = neighbor_out["lock"]
+                            ("word_valid", "word_dbit", "word_dsoft", "word_nbit", "word_nsoft",
+                             "word_dlock", "word_nlock")})
         producer_in["dp_clear"] = 0
         self.misr_stop = self.producer.stop(producer_in)
-        return self.producer.tick(producer_in)
+        word = self.producer.tick(producer_in)
+
+        # keep the trackers' flags at production, which release 1.0 sent
+        if word is not None:
+            self.production_flags.append((desired_out["lock"], neighbor_out["lock"]))
+        return word
+
+    def _follow_strobes(self, fifo_before, neighbor_out, canceller_out, desired_out):
+        """Carry the neighbor tracker's lock flag of each strobe through the canceller's FIFO
+        to the step that takes it, before the detector ticks."""
+        if canceller_out["nbr_epoch"]:
+            self.window_flags.append(self.arriving_flag)
+        if desired_out["epoch"]:
+            kept = self.window_flags[-3:]
+            if self.detector.locked:
+                self.early_neighbor_bits += kept.count(0)
+            else:
+                self.withheld_neighbor_bits += kept.count(1)
+            self.window_flags = []
+
+        # the strobe that leaves the FIFO now reaches the detector in the next datapath cycle
+        fifo_after = self.canceller.fifo
+        popped = int(bool(fifo_before) and not (fifo_after and fifo_after[0] is fifo_before[0]))
+        if popped:
+            self.arriving_flag = self.strobe_flags.pop(0)
+        if len(fifo_after) > len(fifo_before) - popped:
+            self.strobe_flags.append(neighbor_out["lock"])
 
     # operations
 
diff -ruN a/model/formatter.py b/model/formatter.py
--- a/model/formatter.py	2026-12-23 17:40:55.542494990 +0000
+++ b/model/formatter.py	2026-12-23 18:34:39.760208841 +0000
@@ -40,7 +40,7 @@
 
     def tick(self, inputs):
         """Advance one datapath cycle and return the produced word or None."""
-        word = pack_word(inputs["desired_lock"], inputs["neighbor_lock"], inputs["word_dbit"],
+        word = pack_word(inputs["word_dlock"], inputs["word_nlock"], inputs["word_dbit"],
                          inputs["word_dsoft"], inputs["word_nbit"], inputs["word_nsoft"])
         clear = inputs.get("dp_clear", 0)
         produced = bool(inputs["word_valid"]) and not clear
diff -ruN a/model/joint_detector.py b/model/joint_detector.py
--- a/model/joint_detector.py	2026-12-23 17:40:55.542494990 +0000
+++ b/model/joint_detector.py	2026-12-23 18:10:26.068910803 +0000
@@ -58,10 +58,14 @@
         self.step_count = 0
         self.step_second = 0
         self.step_third = 0
+        self.step_dlock = 0
+        self.step_nlock = 0
         self.quiet = 0
         self.record_count = 0
         self.record_second = 0
         self.record_third = 0
+        self.record_dlock = 0
+        self.record_nlock = 0
         self.observation = 0
         self.taps = {"lead_plus": 0, "lead_minus": 0, "tail_plus": 0, "tail_minus": 0}
         self.distance = [0] * self.units
@@ -86,7 +90,8 @@
 
     @staticmethod
     def _empty_entry():
-        return {"extra": 0, "dbit": 0, "dsoft": 0, "nbit": 0, "nsoft": 0, "second": 0, "third": 0}
+        return {"extra": 0, "dbit": 0, "dsoft": 0, "nbit": 0, "nsoft": 0, "second": 0, "third": 0,
+                "dlock": 0, "nlock": 0}
 
     def clear(self):
         """Datapath cycle with dp_clear: every register with a reset value returns to it."""
@@ -96,6 +101,7 @@
         self.window_third = 0
         self.nbr_dropped = 0
         self.locked = 0
+        self.desired_locked = 0
         self.stage = [0] * 8
         self.prior_from_slicer = 0
         self.path_metric = [0] * self.num_states
@@ -110,7 +116,7 @@
         self.emit_entry = 0
         self.emit_part = 0
         self.word = {"word_valid": 0, "word_dbit": 0, "word_dsoft": 0, "word_nbit": 0,
-                     "word_nsoft": 0}
+                     "word_nsoft": 0, "word_dlock": 0, "word_nlock": 0}
 
     def outputs(self):
         result = {"tentative_valid": self.stage[6], "tentative_bit": self.tentative_bit,
@@ -337,7 +343,7 @@
         n0 = self.best & 1
         high = (self.record_count << 30 | self.desired_soft << 24 | d0 << 23
                 | self.neighbor_soft << 17 | n0 << 16 | self.record_second << 9
-                | self.record_third << 2)
+                | self.record_third << 2 | self.record_dlock << 1 | self.record_nlock)
         return high << 32 | low
 
     def _previous_state(self):
@@ -375,6 +381,8 @@
             "nsoft": 0 if not moved else (word >> 49 & 63) if nstate == (word >> 48 & 1) else 1,
             "second": word >> 41 & 127,
             "third": word >> 34 & 127,
+            "dlock": word >> 33 & 1,
+            "nlock": word >> 32 & 1,
         }
 
     # one datapath cycle
@@ -383,7 +391,7 @@
         """Advance one datapath cycle without dp_clear.
 
         inputs is keyed by port name. A missing cfg_* field takes its reset value, and a missing
-        strobe or nbr_lock counts as 0.
+        strobe, nbr_lock or desired_lock counts as 0.
         """
         cfg = dict(CONFIG_RESET)
         cfg.update({name: inputs[name] for name in CONFIG_RESET if name in inputs})
@@ -425,7 +433,8 @@
         next_quiet = int(self.step_count == 0)
         next_acs = None
         if stage[4]:
-            next_acs = self._add_compare_select() + ((self.step_count, self.step_second, self.step_third),)
+            next_acs = self._add_compare_select() + ((self.step_count, self.step_second, self.step_third,
+                                                      self.step_dlock, self.step_nlock),)
 
         # best state
         next_search = self._search() if stage[5] else None
@@ -449,6 +458,7 @@
         next_word["word_valid"] = self.emitting
         if self.emitting:
             current = self.buffer[self.emit_entry]
+            next_word.update(word_dlock=current["dlock"], word_nlock=current["nlock"])
             if self.emit_part == 0:
                 next_word.update(word_dbit=current["dbit"], word_dsoft=current["dsoft"],
                                  word_nbit=current["nbit"], word_nsoft=current["nsoft"])
@@ -477,11 +487,14 @@
         self.window_second = merged_second
         self.window_third = merged_third
         self.nbr_dropped = dropped
-        self.locked = inputs.get("nbr_lock", 0) & 1
         if epoch:
             self.step_count = step_neighbors
             self.step_second = merged_second
             self.step_third = merged_third
+            self.step_dlock = self.desired_locked
+            self.step_nlock = self.locked
+        self.locked = inputs.get("nbr_lock", 0) & 1
+        self.desired_locked = inputs.get("desired_lock", 0) & 1
         self.stage = [0, epoch] + stage[1:7]
 
         self.observation = next_observation
@@ -495,7 +508,8 @@
 
         if next_acs is not None:
             self.path_metric, self.choice, record = next_acs
-            self.record_count, self.record_second, self.record_third = record
+            (self.record_count, self.record_second, self.record_third, self.record_dlock,
+             self.record_nlock) = record
 
         if next_search is not None:
             group_metric, group_member, group_below = next_search
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-24 07:25:15.000000000 +0000
+++ b/model/make_cases.py	2026-12-24 07:57:12.456735608 +0000
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the testbench cases in tests/cases/ from the top model."""
+"""Write the testbench cases of release 1.1 in tests/cases/wordflags/ from the top model."""
 
 import argparse
 import math
@@ -21,7 +21,8 @@
 MODE_LIVE = 0
 MODE_REPLAY = 1
 MODE_SIGNATURE = 2
-HEADER = "generated by model/make_cases.py"
+HEADER = "written by the model of the patched copy"
+FLAG_NAMES = {15: "desired lock (bit 15)", 14: "neighbor lock (bit 14)"}
 
 # LOCK_ON and LOCK_OFF of the neighbor tracker at 0x7FF keep its lock flag at 0
 NEIGHBOR_LOCK_REGISTER = etching_acd.NEIGHBOR_TRACKER + 0x14
@@ -96,6 +97,19 @@
         "ebn0": 12.0, "seed": 20, "samples": 8000, "mode": MODE_LIVE, "cancel": True,
         "present": (3000, 8000), "truth": "lock",
     },
+    "lock_changes": {
+        "desired": (29.2e6, 50.0, 7e6, 0.9, 0.37, 5000.0),
+        "neighbor": (29.2e6, -30.0, -7e6, -0.4, 0.81, 5000.0),
+        "ebn0": 12.0, "seed": 21, "samples": 9000, "mode": MODE_LIVE, "cancel": True,
+        "present": (1500, 6000), "fade": (3000, 4000, 0.2), "flag_changes": True,
+    },
+    "detector_taps": {
+        "desired": (29.2e6, 50.0, 10e6, 0.9, 0.37, 5000.0),
+        "neighbor": (14.6e6, -30.0, -10e6, -0.4, 0.81, 5000.0),
+        "ebn0": 12.0, "seed": 22, "samples": 3000, "mode": MODE_LIVE, "cancel": True,
+        "detector_config": {"cfg_desired_tap1": 0x040, "cfg_desired_cross": 0x010,
+                            "cfg_neighbor_tap1": 0x040, "cfg_neighbor_cross": 0x010},
+    },
 }
 
 
@@ -141,13 +155,19 @@
                                              delay=delay, amplitude=amplitude))
     source.noise_rms = desired.noise_rms_for_ebn0(case["ebn0"])
 
-    # switch the neighbor on and off at the bounds of its span
+    # switch the neighbor on and off at the bounds of its span, and scale the
+    # desired signal over its fade
     first, last = case.get("present", (0, case["samples"]))
+    fade_start, fade_end, fade_scale = case.get("fade", (0, 0, 1.0))
+    bounds = sorted({0, first, last, fade_start, fade_end, case["samples"]})
+    full = desired.amplitude
     pieces = []
-    for start, end, present in ((0, first, False), (first, last, True), (last, case["samples"], False)):
+    for start, end in zip(bounds, bounds[1:]):
+        present = first <= start < last
+        desired.amplitude = full * fade_scale if fade_start <= start < fade_end else full
         source.signals = [desired, neighbor] if present and neighbor else [desired]
-        if end > start:
-            pieces.append(source.samples(end - start))
+        pieces.append(source.samples(end - start))
+    desired.amplitude = full
     sample_i = np.concatenate([piece[0] for piece in pieces])
     sample_q = np.concatenate([piece[1] for piece in pieces])
     samples = [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(sample_i, sample_q)]
@@ -201,6 +221,65 @@
     return lines, errors, count
 
 
+def flag_changes(words, bit):
+    """Word indices at which a flag bit changes, with its new value, from 0 before the first."""
+    changes = []
+    previous = 0
+    for index, word in enumerate(words):
+        value = word >> bit & 1
+        if value != previous:
+            changes.append((index, value))
+            previous = value
+    return changes
+
+
+def release_differences(words, old_words, bit):
+    """Each change of a flag bit with the number of words nearest to it whose bit release 1.0
+    sent otherwise."""
+    changes = flag_changes(words, bit)
+    counts = [0] * len(changes)
+    for index, (word, old) in enumerate(zip(words, old_words)):
+        if changes and (word ^ old) >> bit & 1:
+            nearest = min(range(len(changes)), key=lambda k: abs(changes[k][0] - index))
+            counts[nearest] += 1
+    return [(index, value, count) for (index, value), count in zip(changes, counts)]
+
+
+def compare_releases(name, case, top):
+    """Print the flag changes of the case and the words that differ from release 1.0, and
+    return the numbers of differing words (all, bit 15, bit 14)."""
+    words = top.produced
+    old_words = [(word & 0x3FFF) | desired << 15 | neighbor << 14
+                 for word, (desired, neighbor) in zip(words, top.production_flags)]
+
+    # a word without the neighbor lock flag carries no neighbor bit and is no extra word
+    flagged = sum(1 for word in words if not word >> 14 & 1 and (word & 0x7F or not word >> 7 & 0x3F))
+    if flagged:
+        raise RuntimeError("%s: %d words with bit 14 at 0 carry a neighbor bit or are extra words"
+                           % (name, flagged))
+
+    totals = [sum(1 for word, old in zip(words, old_words) if word != old)]
+    for bit in (15, 14):
+        changes = release_differences(words, old_words, bit)
+        totals.append(sum(1 for word, old in zip(words, old_words) if (word ^ old) >> bit & 1))
+        text = ", ".join("%s at word %d (%d differ)" % ("rises" if value else "falls", index, count)
+                         for index, value, count in changes) or "no change"
+        print("  %s: %s" % (FLAG_NAMES[bit], text), flush=True)
+
+        # the lock case must show each flag falling and rising, with words that 1.0 sent otherwise
+        if case.get("flag_changes"):
+            values = {value for index, value, count in changes if index > 0 and count > 0}
+            if values != {0, 1}:
+                raise RuntimeError("%s: %s does not both rise and fall with differing words"
+                                   % (name, FLAG_NAMES[bit]))
+    print("  %d of %d words differ from release 1.0 (%d in bit 15, %d in bit 14)"
+          % (totals[0], len(words), totals[1], totals[2]), flush=True)
+    print("  neighbor bits that the tracker decided unlocked and a locked step sends: %d, decided "
+          "locked and withheld by an unlocked step: %d"
+          % (top.early_neighbor_bits, top.withheld_neighbor_bits), flush=True)
+    return totals
+
+
 def write_lines(path, values, digits):
     with open(path, "w") as handle:
         handle.write("".join("%0*x\n" % (digits, value) for value in values))
@@ -260,7 +339,9 @@
                         "%d datapath cycles), %d of %d with it disabled") % (
                 errors, checked, top.neighbor_locked_cycles, errors_off, checked_off)
     print("%s (%.1f s)" % (summary, time.time() - started), flush=True)
-    return {"name": name, "case": case, "samples_per_bit": samples_per_bit}
+    differences = compare_releases(name, case, top)
+    return {"name": name, "case": case, "samples_per_bit": samples_per_bit, "words": len(words),
+            "differences": differences}
 
 
 def reference_errors(case, samples, writes, num_states, desired, span, after):
@@ -287,7 +368,18 @@
 
 def write_readme(folder, entries, num_states):
     lines = [
-        "Testbench cases, %s (NUM_STATES = %d). Do not edit by hand." % (HEADER, num_states),
+        "Testbench cases of release 1.1 (NUM_STATES = %d), %s." % (num_states, HEADER),
+        "Do not edit by hand. make wordflags-src applies the patches in eco/wordflags/ to a copy",
+        "of the sources in build/wordflags/src, and make wordflags-model runs the copy's",
+        "model/make_cases.py with --out tests/cases/wordflags.",
+        "",
+        "In release 1.1 bits 15 and 14 of every word, extra words included, are the desired and",
+        "neighbor lock flags that the word's own step sampled in its epoch cycle. The cases hold",
+        "the samples, register writes and tables of the release 1.0 cases in tests/cases/, and",
+        "the words and signatures of release 1.1. The words differ from those of release 1.0 only",
+        "in bits 15 and 14, around each change of a lock flag. The table at the end counts the",
+        "differing words, which the model finds by comparing each word with the trackers' flags",
+        "in the cycle that produced it.",
         "",
         "Each folder holds meta.hex, regs.hex, samples.hex, words.hex and, when the canceller",
         "is on, table.hex, in the formats of the top-level testbench. canceller_alignment,",
@@ -326,6 +418,15 @@
         "In neighbor_leaves the neighbor is present in samples 0 to 2999 and absent from 3000 on.",
         "In neighbor_arrives it is absent in samples 0 to 2999 and present from 3000 on.",
         "",
+        "lock_changes is new in release 1.1. Its neighbor is present in samples 1500 to 5999, and",
+        "the desired signal falls to 0.2 of its amplitude in samples 3000 to 3999, so that the",
+        "neighbor lock flag rises and falls and the desired lock flag falls and rises again.",
+        "",
+        "detector_taps is new in release 1.1 as well. Its signals are set up as in workload, with",
+        "noise of its own, and it sets the detector's h1 and q1 to 0x040 and g and r to 0x010, with",
+        "h0 and q0 at 0x200, so that the tap differences h0 - h1 and q0 - q1 are 0x1C0. The other",
+        "cases keep h1 and q1 at 0, where both differences are 0x200.",
+        "",
         "case                  mode       samples  desired (Mbit/s, ppm)  neighbor (Mbit/s)",
     ]
     modes = {MODE_LIVE: "live", MODE_REPLAY: "replay", MODE_SIGNATURE: "signature"}
@@ -339,13 +440,19 @@
         lines.append("%-21s %-10s %7d  %5.1f %+5.0f              %s" % (
             entry["name"], modes[case["mode"]], case["samples"], case["desired"][0] / 1e6,
             case["desired"][1], neighbor))
+    lines += [
+        "",
+        "case                  words  differing from release 1.0 (all, bit 15, bit 14)",
+    ]
+    for entry in entries:
+        lines.append("%-21s %5d  %5d %5d %5d" % ((entry["name"], entry["words"]) + tuple(entry["differences"])))
     with open(os.path.join(folder, "README"), "w") as handle:
         handle.write("\n".join(lines) + "\n")
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
+    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "wordflags"))
     parser.add_argument("--num-states", type=int, default=4)
     parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
     args = parser.parse_args()
diff -ruN a/tests/unit/control/formatter_tb.sv b/tests/unit/control/formatter_tb.sv
--- a/tests/unit/control/formatter_tb.sv	2026-12-23 17:40:55.564109047 +0000
+++ b/tests/unit/control/formatter_tb.sv	2026-12-23 18:34:39.762462740 +0000
@@ -26,8 +26,8 @@
   logic [5:0] word_dsoft;
   logic word_nbit;
   logic [5:0] word_nsoft;
-  logic desired_lock;
-  logic neighbor_lock;
+  logic word_dlock;
+  logic word_nlock;
   logic replay_busy;
   logic signature_mode;
   logic dec_ready;
@@ -58,8 +58,8 @@
     .word_nbit        (word_nbit),
     .word_nsoft       (word_nsoft),
     .nbr_dropped      (nbr_dropped),
-    .desired_lock     (desired_lock),
-    .neighbor_lock    (neighbor_lock),
+    .word_dlock       (word_dlock),
+    .word_nlock       (word_nlock),
     .replay_busy      (replay_busy),
     .replay_words     (replay_words),
     .signature_mode   (signature_mode),
@@ -90,8 +90,8 @@
     word_dsoft = value[9:4];
     word_nbit = value[10];
     word_nsoft = value[16:11];
-    desired_lock = value[17];
-    neighbor_lock = value[18];
+    word_dlock = value[17];
+    word_nlock = value[18];
     replay_busy = value[19];
     signature_mode = value[20];
     dec_ready = value[21];
diff -ruN a/tests/unit/control/formatter_vectors.py b/tests/unit/control/formatter_vectors.py
--- a/tests/unit/control/formatter_vectors.py	2026-12-23 17:40:55.564602220 +0000
+++ b/tests/unit/control/formatter_vectors.py	2026-12-23 18:39:07.583767851 +0000
@@ -12,7 +12,7 @@
 def stimulus_word(s):
     return (s["dp_en"] | s["dp_clear"] << 1 | s["word_valid"] << 2 | s["word_dbit"] << 3
             | s["word_dsoft"] << 4 | s["word_nbit"] << 10 | s["word_nsoft"] << 11
-            | s["desired_lock"] << 17 | s["neighbor_lock"] << 18 | s["replay_busy"] << 19
+            | s["word_dlock"] << 17 | s["word_nlock"] << 18 | s["replay_busy"] << 19
             | s["signature_mode"] << 20 | s["dec_ready"] << 21 | s["drop_clear"] << 22
             | s["extra_clear"] << 23 | s["replay_words"] << 24 | s["nbr_dropped"] << 40
             | s["nbr_drop_clear"] << 41)
@@ -33,6 +33,7 @@
     def __init__(self, seed):
         self.rng = random.Random(seed)
         self.side = random.Random(seed + 100)
+        self.flags = random.Random(seed + 200)
         self.model = formatter.OutputFormatter()
         self.stimulus = []
         self.expected = []
@@ -44,7 +45,7 @@
 
     def idle(self):
         return {"dp_en": 0, "dp_clear": 0, "word_valid": 0, "word_dbit": 0, "word_dsoft": 0,
-                "word_nbit": 0, "word_nsoft": 0, "desired_lock": 0, "neighbor_lock": 0,
+                "word_nbit": 0, "word_nsoft": 0, "word_dlock": 0, "word_nlock": 0,
                 "replay_busy": 0, "signature_mode": 0, "dec_ready": 1, "drop_clear": 0,
                 "extra_clear": 0, "replay_words": 0, "nbr_dropped": 0, "nbr_drop_clear": 0}
 
@@ -54,8 +55,8 @@
         s["word_dsoft"] = 0 if self.rng.random() < extra_share else self.rng.randint(1, 63)
         s["word_nbit"] = self.rng.getrandbits(1)
         s["word_nsoft"] = self.rng.randint(0, 63)
-        s["desired_lock"] = self.rng.getrandbits(1)
-        s["neighbor_lock"] = self.rng.getrandbits(1)
+        s["word_dlock"] = self.rng.getrandbits(1)
+        s["word_nlock"] = self.rng.getrandbits(1)
 
     def neighbor_drops_at(self, s, share):
         """Random nbr_dropped, also outside datapath cycles, and rare clears of its count."""
@@ -63,6 +64,10 @@
         s["nbr_drop_clear"] = int(self.side.random() < 0.004)
 
     def step(self, s):
+        # The word flags count only with a word, so give them noise in the other cycles.
+        if not s["word_valid"]:
+            s["word_dlock"] = self.flags.getrandbits(1)
+            s["word_nlock"] = self.flags.getrandbits(1)
         self.stimulus.append(stimulus_word(s))
         counted = s["dp_en"] and s["nbr_dropped"]
         self.neighbor_drops += int(bool(counted))
diff -ruN a/tests/unit/control/regs_tb.sv b/tests/unit/control/regs_tb.sv
--- a/tests/unit/control/regs_tb.sv	2026-12-23 17:40:55.564602220 +0000
+++ b/tests/unit/control/regs_tb.sv	2026-12-23 18:34:39.763150187 +0000
@@ -3,7 +3,7 @@
 module regs_tb;
 
   localparam int NUM_STATES = 8;
-  localparam logic [31:0] ID_VALUE = 32'hACD1_0108;
+  localparam logic [31:0] ID_VALUE = 32'hACD1_0208;
 
   // register offsets
   localparam logic [11:0] ID = 12'h000;
diff -ruN a/tests/unit/joint_detector/joint_detector_tb.sv b/tests/unit/joint_detector/joint_detector_tb.sv
--- a/tests/unit/joint_detector/joint_detector_tb.sv	2026-12-23 17:40:55.564602220 +0000
+++ b/tests/unit/joint_detector/joint_detector_tb.sv	2026-12-23 18:34:51.419615947 +0000
@@ -28,6 +28,7 @@
   logic        nbr_bit;
   logic [5:0]  nbr_soft;
   logic        nbr_lock;
+  logic        desired_lock;
   logic [11:0] cfg_desired_tap0;
   logic [11:0] cfg_desired_tap1;
   logic [11:0] cfg_desired_tap2;
@@ -45,6 +46,8 @@
   logic [5:0]  word_dsoft;
   logic        word_nbit;
   logic [5:0]  word_nsoft;
+  logic        word_dlock;
+  logic        word_nlock;
   logic        nbr_dropped;
 
   joint_detector #(
@@ -62,6 +65,7 @@
     .nbr_bit            (nbr_bit),
     .nbr_soft           (nbr_soft),
     .nbr_lock           (nbr_lock),
+    .desired_lock       (desired_lock),
     .cfg_desired_tap0   (cfg_desired_tap0),
     .cfg_desired_tap1   (cfg_desired_tap1),
     .cfg_desired_tap2   (cfg_desired_tap2),
@@ -79,6 +83,8 @@
     .word_dsoft         (word_dsoft),
     .word_nbit          (word_nbit),
     .word_nsoft         (word_nsoft),
+    .word_dlock         (word_dlock),
+    .word_nlock         (word_nlock),
     .nbr_dropped        (nbr_dropped)
   );
 
@@ -94,6 +100,7 @@
     {cfg_neighbor_tap0, cfg_neighbor_tap1, cfg_neighbor_tap2, cfg_neighbor_cross} = value[75:28];
     {cfg_metric_shift, cfg_soft_shift} = value[27:22];
     nbr_lock = value[21];
+    desired_lock = value[20];
   endtask
 
   initial begin
@@ -119,7 +126,7 @@
       apply(row);
       @(posedge clk);
       #1;
-      got = {2'b00, nbr_dropped, tentative_valid, tentative_bit, word_valid, word_dbit, word_dsoft, word_nbit, word_nsoft};
+      got = {word_dlock, word_nlock, nbr_dropped, tentative_valid, tentative_bit, word_valid, word_dbit, word_dsoft, word_nbit, word_nsoft};
       if (got !== expected[cycle]) begin
         errors = errors + 1;
         if (errors <= 10) begin
diff -ruN a/tests/unit/joint_detector/run.py b/tests/unit/joint_detector/run.py
--- a/tests/unit/joint_detector/run.py	2026-12-23 17:40:55.565187696 +0000
+++ b/tests/unit/joint_detector/run.py	2026-12-23 19:06:07.487623953 +0000
@@ -112,7 +112,7 @@
             row = dict(cfg)
         row.update(rst_n=0 if cycle < 3 or cycle in reset_times else 1, dp_en=1, dp_clear=0,
                    epoch=0, mf_value=rnd.randrange(4096), nbr_epoch=0, nbr_value=rnd.randrange(4096),
-                   nbr_bit=rnd.randrange(2), nbr_soft=rnd.randrange(64), nbr_lock=1)
+                   nbr_bit=rnd.randrange(2), nbr_soft=rnd.randrange(64), nbr_lock=1, desired_lock=1)
         if cycle in clear_times:
             row["dp_clear"] = 1
         elif rnd.random() > enable:
@@ -274,19 +274,25 @@
     clears = {rnd.randrange(cycles // 4, cycles) for _ in range(3)}
     rows = build_rows(rnd, cycles, cfg, desired, neighbor, channel, clear_times=clears)
 
-    # change the lock at random, some changes just before or on an epoch
+    # change each lock at random, some changes just before or on an epoch
     epochs = sorted(desired)
-    lock = 0
-    change = rnd.randrange(20, 400)
+    lock = {"nbr_lock": 0, "desired_lock": 0}
+    change = {"nbr_lock": rnd.randrange(20, 400), "desired_lock": rnd.randrange(20, 400)}
     for cycle, row in enumerate(rows):
-        if cycle == change:
-            lock = 1 - lock
-            change = cycle + rnd.randrange(20, 400)
-            if rnd.random() < 0.4:
-                later = [epoch for epoch in epochs if epoch > change]
-                if later:
-                    change = later[0] - rnd.randrange(2)
-        row["nbr_lock"] = lock
+        for name in ("nbr_lock", "desired_lock"):
+            if cycle == change[name]:
+                lock[name] = 1 - lock[name]
+                change[name] = cycle + rnd.randrange(20, 400)
+                if rnd.random() < 0.4:
+                    later = [epoch for epoch in epochs if epoch > change[name]]
+                    if later:
+                        change[name] = later[0] - rnd.randrange(2)
+
+                # let both flags change in the same cycle now and then
+                if rnd.random() < 0.2:
+                    other = "desired_lock" if name == "nbr_lock" else "nbr_lock"
+                    change[other] = change[name]
+            row[name] = lock[name]
     return insert_stalls(rnd, rows, 0.2), None
 
 
@@ -296,11 +302,24 @@
     for row in rows:
         while row["rst_n"] and rnd.random() < rate:
             stalled.append(dict(row, dp_en=0, dp_clear=0, epoch=rnd.randrange(2),
-                                nbr_epoch=rnd.randrange(2), nbr_lock=rnd.randrange(2)))
+                                nbr_epoch=rnd.randrange(2), nbr_lock=rnd.randrange(2),
+                                desired_lock=rnd.randrange(2)))
         stalled.append(row)
     return stalled
 
 
+def drive_desired_lock(rows, rnd):
+    """Change desired_lock every 20 to 600 datapath cycles, with random values in stalls,
+    which the unit must ignore."""
+    lock = 0
+    change = rnd.randrange(20, 600)
+    for cycle, row in enumerate(rows):
+        if cycle == change:
+            lock = 1 - lock
+            change = cycle + rnd.randrange(20, 600)
+        row["desired_lock"] = lock if row["dp_en"] else rnd.randrange(2)
+
+
 CASES = {
     "clean": case_clean, "crowded": case_crowded, "typical": case_typical, "random": case_random, "stalls": case_stalls, "clears": case_clears,
     "silent": case_silent, "dense": case_dense, "fast": case_fast, "extremes": case_extremes,
@@ -420,8 +439,10 @@
 
     A step sampled unlocked leaves one main word with a neighbor soft value of 0 and no extra
     word. Any other step with k neighbor epochs leaves min(k, 3) - 1 extra words, then a main
-    word whose neighbor soft value is 0 only for k = 0. Stretches between clears in which two
-    epochs come closer than 4 datapath cycles are skipped, because their steps are undefined.
+    word whose neighbor soft value is 0 only for k = 0. Every word of a step, extra words
+    included, carries the two lock flags that the step sampled. Stretches between clears in
+    which two epochs come closer than 4 datapath cycles are skipped, because their steps are
+    undefined.
     """
     errors = 0
     checked = 0
@@ -434,7 +455,7 @@
         if crowded:
             return
         position = 0
-        for sampled, count in steps:
+        for sampled, desired, count in steps:
             extra = min(count, 3) - 1 if sampled and count >= 2 else 0
             group = words[position:position + extra + 1]
             if len(group) < extra + 1:
@@ -446,11 +467,14 @@
             main = group[-1]
             extras_ok = all(word["word_dsoft"] == 0 for word in group[:-1])
             main_ok = main["word_dsoft"] != 0 and (main["word_nsoft"] == 0) == (not sampled or count == 0)
-            errors += int(not (extras_ok and main_ok))
+            flags_ok = all(word["word_nlock"] == sampled and word["word_dlock"] == desired
+                           for word in group)
+            errors += int(not (extras_ok and main_ok and flags_ok))
             checked += 1
         errors += int(position != len(words))
 
     locked = 0
+    desired_locked = 0
     strobes = 0
     since_epoch = 4
     for row, out in zip(rows, expected):
@@ -458,6 +482,7 @@
             settle()
             steps, words, crowded = [], [], False
             locked = 0
+            desired_locked = 0
             strobes = 0
             since_epoch = 4
             continue
@@ -468,9 +493,10 @@
         if row["epoch"]:
             crowded = crowded or since_epoch < 4
             since_epoch = 0
-            steps.append((locked, strobes))
+            steps.append((locked, desired_locked, strobes))
             strobes = 0
         locked = row["nbr_lock"]
+        desired_locked = row["desired_lock"]
         if out["word_valid"]:
             words.append(out)
     settle()
@@ -495,13 +521,15 @@
     value = value << 3 | (row["cfg_metric_shift"] & 7)
     value = value << 3 | (row["cfg_soft_shift"] & 7)
     value = value << 1 | (row["nbr_lock"] & 1)
-    return value << 21
+    value = value << 1 | (row["desired_lock"] & 1)
+    return value << 20
 
 
 def pack_expected(out):
     value = 0
-    for name, width in (("nbr_dropped", 1), ("tentative_valid", 1), ("tentative_bit", 1), ("word_valid", 1),
-                        ("word_dbit", 1), ("word_dsoft", 6), ("word_nbit", 1), ("word_nsoft", 6)):
+    for name, width in (("word_dlock", 1), ("word_nlock", 1), ("nbr_dropped", 1), ("tentative_valid", 1),
+                        ("tentative_bit", 1), ("word_valid", 1), ("word_dbit", 1), ("word_dsoft", 6),
+                        ("word_nbit", 1), ("word_nsoft", 6)):
         value = value << width | out[name]
     return value
 
@@ -585,6 +613,8 @@
             seed = args.seed * 1000 + num_states * 10 + index
             rnd = random.Random(seed)
             rows, channel = CASES[name](rnd, args.cycles)
+            if name != "lock_change":
+                drive_desired_lock(rows, random.Random(seed + 500000))
             expected, words, extra, dropped, spread_ok = expected_rows(rows, num_states)
             miscounted = abs(dropped - count_dropped(rows))
             late = check_latency(rows, expected)
