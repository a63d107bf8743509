diff -ruN ma/model/formatter.py mb/model/formatter.py
--- ma/model/formatter.py	2026-12-24 22:54:06.117377225 +0000
+++ mb/model/formatter.py	2026-12-24 22:54:06.339322683 +0000
@@ -34,8 +34,7 @@
     def stop(self, inputs):
         """misr_stop of a datapath cycle with these inputs: done, or the last fold now."""
         produced = bool(inputs["word_valid"]) and not inputs.get("dp_clear", 0)
-        last = (self.armed and produced
-                and (self.fold_count + 1) & 0xFFFF == inputs.get("replay_words", 0))
+        last = self.armed and produced and self.fold_count == 1
         return int(self.done or last)
 
     def tick(self, inputs):
@@ -50,14 +49,14 @@
             self.signature = MISR_SEED
             self.armed = replay_words != 0
             self.done = replay_words == 0
-            self.fold_count = 0
+            self.fold_count = replay_words
         elif clear:
             self.armed = False
             self.done = False
         elif self.armed and produced:
             self.signature = misr_fold(self.signature, word)
-            self.fold_count = (self.fold_count + 1) & 0xFFFF
-            last = self.fold_count == replay_words
+            last = self.fold_count == 1
+            self.fold_count = (self.fold_count - 1) & 0xFFFF
             self.armed = not last
             self.done = last
         return word if produced else None
diff -ruN ma/tests/unit/control/formatter_vectors.py mb/tests/unit/control/formatter_vectors.py
--- ma/tests/unit/control/formatter_vectors.py	2026-12-24 22:54:06.119776544 +0000
+++ mb/tests/unit/control/formatter_vectors.py	2026-12-24 23:15:50.164604375 +0000
@@ -180,10 +180,11 @@
     return sc
 
 
-def replay(seed, signature, words):
+def replay(seed, signature, words, rewrites=()):
     """A replay as the replay control runs it: each step is decided one cycle ahead from
     misr_stop and, unless it is a signature replay, fifo_almost_full. Long dec_ready stalls
-    fill the FIFO, and the replay must never drop a word."""
+    fill the FIFO, and the replay must never drop a word. Each (cycle, value) of rewrites
+    writes REPLAY_WORDS during the replay, which must still fold the words it started with."""
     sc = Scenario(seed)
     # leave a few live words in the FIFO first
     for _ in range(6):
@@ -201,9 +202,13 @@
     ready = 1
     countdown = 0
     step = 0
+    written = words
     for cycle in range(5000):
+        for at, value in rewrites:
+            if cycle == at:
+                written = value
         s = sc.idle()
-        s["replay_words"] = words
+        s["replay_words"] = written
         s["replay_busy"] = 1
         s["signature_mode"] = int(signature)
         s["dp_en"] = step
@@ -227,10 +232,10 @@
             break
     # end the replay with a clear a cycle after the stop, then let the FIFO drain
     s = sc.idle()
-    s.update(replay_busy=1, replay_words=words, signature_mode=int(signature))
+    s.update(replay_busy=1, replay_words=written, signature_mode=int(signature))
     sc.step(s)
     s = sc.idle()
-    s.update(dp_en=1, dp_clear=1, replay_busy=1, replay_words=words, signature_mode=int(signature))
+    s.update(dp_en=1, dp_clear=1, replay_busy=1, replay_words=written, signature_mode=int(signature))
     sc.random_word(s)
     sc.step(s)
     for _ in range(60):
@@ -247,6 +252,7 @@
     "replay": lambda: replay(3, False, 700),
     "signature": lambda: replay(4, True, 900),
     "replay_no_words": lambda: replay(5, True, 0),
+    "replay_rewrite": lambda: replay(8, False, 300, ((0, 7), (400, 5), (700, 2000), (900, 0), (1379, 1))),
     "count_saturation": lambda: count_saturation(7),
 }
 
diff -ruN ma/tests/unit/control/regs_tb.sv mb/tests/unit/control/regs_tb.sv
--- ma/tests/unit/control/regs_tb.sv	2026-12-24 22:54:13.556884981 +0000
+++ mb/tests/unit/control/regs_tb.sv	2026-12-24 22:54:13.565299452 +0000
@@ -3,7 +3,7 @@
 module regs_tb;
 
   localparam int NUM_STATES = 8;
-  localparam logic [31:0] ID_VALUE = 32'hACD1_0208;
+  localparam logic [31:0] ID_VALUE = 32'hACD1_0308;
 
   // register offsets
   localparam logic [11:0] ID = 12'h000;
diff -ruN ma/tests/unit/control/run.py mb/tests/unit/control/run.py
--- ma/tests/unit/control/run.py	2026-12-24 22:54:06.119832549 +0000
+++ mb/tests/unit/control/run.py	2026-12-24 22:54:06.339831317 +0000
@@ -14,7 +14,7 @@
 REGS_TESTS = ["reset_values", "read_write", "wait_states", "errors", "window", "config",
               "clk_reset", "hclk_reset"]
 FORMATTER_CASES = ["live_backpressure", "top_rate_stall", "block_stall", "replay", "signature",
-                   "replay_no_words", "count_saturation"]
+                   "replay_no_words", "replay_rewrite", "count_saturation"]
 
 
 def kit_files():
