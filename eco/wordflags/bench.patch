diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 17:40:55.536747732 +0000
+++ b/design.json	2026-12-23 18:18:39.057828818 +0000
@@ -79,7 +79,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/wordflags"
     ],
     "seconds": 40,
     "plusargs": [
diff -ruN a/tb/decision_sink.sv b/tb/decision_sink.sv
--- a/tb/decision_sink.sv	2026-12-23 17:40:55.554750369 +0000
+++ b/tb/decision_sink.sv	2026-12-23 18:42:01.312438760 +0000
@@ -41,6 +41,7 @@
   int main_received = 0;
   int skipped = 0;
   int mismatches = 0;
+  int unlocked_neighbor = 0;
   logic [31:0] signature = 32'hFFFF_FFFF;
 
   // throughput window
@@ -79,6 +80,7 @@
     main_received = 0;
     skipped = 0;
     mismatches = 0;
+    unlocked_neighbor = 0;
     signature = 32'hFFFF_FFFF;
     window_start = 0;
     window_end = 0;
@@ -116,6 +118,14 @@
     received++;
     signature = misr_step(signature, word);
 
+    // A word with bit 14 at 0 comes from a step sampled unlocked, which sends no neighbor bit
+    // and no extra word.
+    if (!word[14] && (neighbor_soft(word) != 0 || word[6] || desired_soft(word) == 0)) begin
+      unlocked_neighbor++;
+      fail($sformatf("word %0d (0x%04h) has bit 14 at 0 and carries a neighbor bit or is an extra word",
+                     received - 1, word));
+    end
+
     // count main words over the window
     if (desired_soft(word) != 0) begin
       main_received++;
diff -ruN a/tb/etching_acd_tb.sv b/tb/etching_acd_tb.sv
--- a/tb/etching_acd_tb.sv	2026-12-24 07:25:15.000000000 +0000
+++ b/tb/etching_acd_tb.sv	2026-12-24 08:01:57.324416552 +0000
@@ -222,7 +222,7 @@
   endtask
 
   task automatic load_case(input string name);
-    case_dir = {"tests/cases/", name, "/"};
+    case_dir = {CASE_FOLDER, name, "/"};
     require_file({case_dir, "meta.hex"});
     require_values({case_dir, "meta.hex"}, META_LINES);
     $readmemh({case_dir, "meta.hex"}, meta);
@@ -491,8 +491,8 @@
   task automatic check_id();
     logic [31:0] data;
     u_ahb.read_ok(REG_ID, data);
-    if (data[31:8] != 24'hACD1_01 || !(data[7:0] inside {8'd4, 8'd8, 8'd16}))
-      fail($sformatf("ID reads 0x%08h, expected 0xACD101 with 4, 8 or 16 states", data));
+    if (data[31:8] != 24'hACD1_02 || !(data[7:0] inside {8'd4, 8'd8, 8'd16}))
+      fail($sformatf("ID reads 0x%08h, expected 0xACD102 with 4, 8 or 16 states", data));
   endtask
 
   // every register holds its specified reset value
@@ -947,6 +947,69 @@
     wait_clk_domain(40);
     u_ahb.timing_check = 1;
     u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0);
+
+    replay_end_resets();
+  endtask
+
+  // clk cycles after the START write's request over which rst_n is swept
+  localparam int REPLAY_END_CYCLES = 40;
+
+  // Assert rst_n alone in one clk cycle after each START of a replay of no words, from the
+  // START write's request to well after the replay's end. After each reset a rise of
+  // CTRL.RUN, with no replay, must leave REPLAY_DONE and REPLAY_BUSY at 0.
+  task automatic replay_end_resets();
+    int slot;
+    int answered;
+    logic [31:0] data;
+
+    $display("%0t: rst_n swept over %0d cycles around the end of a replay", $time, REPLAY_END_CYCLES);
+    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_ALWAYS);
+    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0);
+    answered = 0;
+    for (int offset = 0; offset < REPLAY_END_CYCLES; offset++) begin
+      // Start a replay of no words, which ends at once. Count the cycles from the hclk edge
+      // that raises the request. Counted from the address phase, the cycle in which the CLK
+      // side takes the request moves by one with the phase of the clocks, and a sweep counted
+      // from there can step over the replay's end.
+      u_ahb.issue(REG_REPLAY_CMD, 1'b1, REPLAY_START, slot);
+      wait_into_data_phase(slot, 0);
+      @(posedge hclk);
+      clk_cycles(offset + 1);
+      #(clk_period / 2.0);
+
+      // reset in the middle of the chosen clk cycle
+      u_ahb.timing_check = 0;
+      rst_n = 1'b0;
+      u_ahb.wait_slot(slot);
+      if (u_ahb.op_resp[slot] == RESP_OKAY)
+        answered++;
+      clk_cycles(4);
+      rst_n = 1'b1;
+      wait_clk_domain(40);
+      u_ahb.timing_check = 1;
+
+      // a clear by CTRL.RUN must not report a replay
+      u_ahb.expect_read(REG_STATUS, 32'h0);
+      u_ahb.write_ok(REG_CTRL, CTRL_RUN);
+      clk_cycles(16);
+      u_ahb.read_ok(REG_STATUS, data);
+      if (data[1:0] != 2'b00)
+        fail($sformatf("STATUS 0x%02h after a rise of CTRL.RUN, rst_n %0d cycles into a START", data, offset));
+      u_ahb.write_ok(REG_CTRL, 32'h0);
+    end
+
+    // The sweep must reach well past the cycle in which the CLK side took the START.
+    $display("%0t: START answered OKAY before the reset at %0d of %0d offsets", $time, answered,
+             REPLAY_END_CYCLES);
+    if (answered < REPLAY_END_CYCLES / 2)
+      fail($sformatf("START answered OKAY at only %0d of %0d offsets, the sweep ends too early", answered,
+                     REPLAY_END_CYCLES));
+
+    // the same replay without a reset ends and reports it
+    u_ahb.write_ok(REG_REPLAY_CMD, REPLAY_START);
+    wait_replay_done(2000);
+    u_ahb.write_ok(REG_STATUS, STATUS_DONE);
+    u_ahb.expect_read(REG_STATUS, 32'h0, STATUS_DONE | STATUS_BUSY);
   endtask
 
   // pipelined transfers, some to another slave that inserts wait states
@@ -1427,15 +1490,61 @@
                      errors_off, allowance));
   endtask
 
+  // Count the changes of a flag bit over the received words, from 0 before the first.
+  task automatic count_flag_changes(input int bit_index, output int rises, output int falls);
+    logic previous;
+    previous = 1'b0;
+    rises = 0;
+    falls = 0;
+    for (int i = 0; i < u_sink.received && i < u_sink.MAX_WORDS; i++) begin
+      if (u_sink.taken[i][bit_index] && !previous)
+        rises++;
+      if (!u_sink.taken[i][bit_index] && previous)
+        falls++;
+      previous = u_sink.taken[i][bit_index];
+    end
+  endtask
+
+  // Every word must carry the lock flags of its own step, which the case's words give. The
+  // neighbor arrives and leaves, and the desired tracker loses its lock and regains it.
+  task automatic run_lock_changes();
+    int desired_rises;
+    int desired_falls;
+    int neighbor_rises;
+    int neighbor_falls;
+
+    run_case("lock_changes", 0);
+    $display("lock_changes: %0d of %0d words differ from the case, %0d with bit 14 at 0 carry a neighbor bit",
+             u_sink.mismatches, word_count, u_sink.unlocked_neighbor);
+    count_flag_changes(15, desired_rises, desired_falls);
+    count_flag_changes(14, neighbor_rises, neighbor_falls);
+    $display("lock_changes: bit 15 rises %0d and falls %0d times, bit 14 rises %0d and falls %0d times",
+             desired_rises, desired_falls, neighbor_rises, neighbor_falls);
+    if (desired_rises < 2 || desired_falls < 1)
+      fail($sformatf("lock_changes: bit 15 rises %0d and falls %0d times, expected a fall between two rises",
+                     desired_rises, desired_falls));
+    if (neighbor_rises < 1 || neighbor_falls < 1)
+      fail($sformatf("lock_changes: bit 14 rises %0d and falls %0d times, expected a rise and a fall",
+                     neighbor_rises, neighbor_falls));
+  endtask
+
   // Run the lock cases after the main case, each from a new reset, because all twelve runs are in use.
   task automatic run_canceller_cases();
     run_canceller_alignment();
     if (case_name == "") begin
       run_lock_case("neighbor_leaves", LOCK_ALLOWANCE);
       run_lock_case("neighbor_arrives", LOCK_ALLOWANCE);
+      run_lock_changes();
     end
   endtask
 
+  // Run the tap case after the main case, from a new reset, because all twelve runs are in use.
+  task automatic run_top_rate_offset();
+    run_case(case_name == "" ? "top_rate_offset" : case_name, 0);
+    if (case_name == "")
+      run_case("detector_taps", 0);
+  endtask
+
   // Run the limits cases after the main case, each from a new reset.
   task automatic run_neighbor_absent();
     run_case(case_name == "" ? "neighbor_absent" : case_name, 0);
@@ -1657,8 +1766,9 @@
       "resets":           run_resets();
       "ahb":              run_ahb();
       "backpressure":     run_backpressure();
-      "neighbor_fast",
-      "top_rate_offset":  run_case(case_name == "" ? test : case_name, 0);
+      "neighbor_fast":    run_case(case_name == "" ? test : case_name, 0);
+      "top_rate_offset":  run_top_rate_offset();
+      "detector_taps":    run_case("detector_taps", 0);
       "neighbor_slow":    run_neighbor_slow();
       "sample_gaps":      run_case(case_name == "" ? "neighbor_slow" : case_name, 35);
       "slow_clk":         run_slow_clk();
@@ -1667,8 +1777,13 @@
       "limits":           run_lock_case("limits", 0);
       "neighbor_leaves",
       "neighbor_arrives": run_lock_case(test, LOCK_ALLOWANCE);
+      "lock_changes":     run_lock_changes();
       "limits_forced_lock": run_case("limits_forced_lock", 0);
       "record_replay":    run_record_replay();
+      "replay_end_resets": begin
+        bring_up();
+        replay_end_resets();
+      end
       default:            fail($sformatf("unknown run %s", test));
     endcase
     finish_bench();
diff -ruN a/tb/etching_acd_tb_pkg.sv b/tb/etching_acd_tb_pkg.sv
--- a/tb/etching_acd_tb_pkg.sv	2026-12-23 17:40:55.554750369 +0000
+++ b/tb/etching_acd_tb_pkg.sv	2026-12-23 18:18:38.838055048 +0000
@@ -43,6 +43,9 @@
   // MEM_ADDR select
   localparam logic [31:0] MEM_TABLE        = 32'h1000;
 
+  // folder of the cases of this release
+  localparam string CASE_FOLDER = "tests/cases/wordflags/";
+
   // case modes
   localparam int MODE_LIVE      = 0;
   localparam int MODE_REPLAY    = 1;
