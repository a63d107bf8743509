diff -ruN a/tb/etching_acd_tb.sv b/tb/etching_acd_tb.sv
--- a/tb/etching_acd_tb.sv	2026-12-24 23:18:07.351063987 +0000
+++ b/tb/etching_acd_tb.sv	2026-12-24 23:18:07.356201963 +0000
@@ -491,8 +491,8 @@
   task automatic check_id();
     logic [31:0] data;
     u_ahb.read_ok(REG_ID, data);
-    if (data[31:8] != 24'hACD1_02 || !(data[7:0] inside {8'd4, 8'd8, 8'd16}))
-      fail($sformatf("ID reads 0x%08h, expected 0xACD102 with 4, 8 or 16 states", data));
+    if (data[31:8] != 24'hACD1_03 || !(data[7:0] inside {8'd4, 8'd8, 8'd16}))
+      fail($sformatf("ID reads 0x%08h, expected 0xACD103 with 4, 8 or 16 states", data));
   endtask
 
   // every register holds its specified reset value
@@ -1617,6 +1617,191 @@
   endtask
 
   // ------------------------------------------------------------------
+  // REPLAY_WORDS written during a replay
+
+  // A replay folds the REPLAY_WORDS that its start clear finds. A write during the replay
+  // applies to the next one only.
+  localparam int FOLD_RECORD = 4096;
+  localparam int FOLD_WORDS = 1000;
+  localparam int FOLD_LOWERED = 5;
+  localparam int FOLD_RAISED = 3000;
+  localparam int FOLD_WRITE_AFTER = 100;
+
+  // The last word leaves at most 31 steps after its step's epoch. The delay line, the tracker,
+  // the traceback, the start and end of the replay and one poll of STATUS add about 150 clk
+  // cycles more, and 256 leaves room for them.
+  localparam int FOLD_LAG_STEPS = 32;
+  localparam int FOLD_LATENCY = 256;
+
+  logic [15:0] fold_reference [FOLD_WORDS];
+
+  function automatic int cycles_since(input realtime start);
+    return int'(($realtime - start) / clk_period);
+  endfunction
+
+  // clk cycles from the START write's answer to the end of a normal replay with dec_ready at 1
+  function automatic int fold_limit(input int words);
+    return int'($ceil(real'(words + FOLD_LAG_STEPS) * real'(meta[META_SPB]) / 65536.0)) + FOLD_LATENCY;
+  endfunction
+
+  // words whose steps are decided before the traceback can reach past the record
+  function automatic int fold_model_words();
+    return int'($floor(real'(FOLD_RECORD) * 65536.0 / real'(meta[META_SPB]))) - FOLD_LAG_STEPS;
+  endfunction
+
+  // record the workload case's first 4096 samples live at addresses 0 to 4095
+  task automatic fold_setup();
+    load_case("workload");
+    bring_up();
+    configure();
+    u_ahb.expect_read(REG_WRITE_PTR, 32'h0);
+    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_ALWAYS);
+    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RECORD);
+    u_source.start(0, FOLD_RECORD);
+    wait_samples();
+    clk_cycles(4);
+    u_ahb.write_ok(REG_CTRL, ctrl_setting);
+    u_ahb.expect_read(REG_WRITE_PTR, 32'h0);
+    u_ahb.write_ok(REG_REPLAY_ADDR, 32'h0);
+    u_ahb.write_ok(REG_REPLAY_LEN, FOLD_RECORD);
+  endtask
+
+  // Start a normal replay, with REPLAY_WORDS written first unless words is negative. Once
+  // after_words words have left, write REPLAY_WORDS with written. The replay must end within
+  // its bound after exactly expected words.
+  task automatic fold_replay(input string what, input int words, input int after_words, input int written,
+                             input int expected, output bit ended);
+    logic [31:0] status;
+    realtime started;
+    int limit;
+    int left;
+
+    $display("%0t: replay_words: %s, normal replay of %0d words", $time, what, expected);
+    u_sink.start(u_sink.CHECK_COUNT, u_sink.READY_ALWAYS);
+    if (words >= 0)
+      u_ahb.write_ok(REG_REPLAY_WORDS, words);
+    u_ahb.write_ok(REG_REPLAY_CMD, REPLAY_START);
+    started = $realtime;
+    limit = fold_limit(expected);
+
+    // write REPLAY_WORDS in the middle of the replay
+    if (after_words > 0) begin
+      while (u_sink.received < after_words && cycles_since(started) < limit)
+        @(posedge clk);
+      left = u_sink.received;
+      u_ahb.write_ok(REG_REPLAY_WORDS, written);
+      $display("%0t: replay_words: %s, REPLAY_WORDS written %0d clk cycles after START, with %0d words on dec_data before the write and %0d after it",
+               $time, what, cycles_since(started), left, u_sink.received);
+      if (written < expected && left <= written)
+        fail($sformatf("replay_words: %s: only %0d words had left before the write", what, left));
+      u_ahb.expect_read(REG_REPLAY_WORDS, written);
+      u_ahb.read_ok(REG_STATUS, status);
+      if (!status[0] && u_sink.received < expected)
+        fail($sformatf("replay_words: %s: replay ended at the write, after %0d words", what, u_sink.received));
+    end
+
+    // poll STATUS up to the bound
+    status = 0;
+    while (!status[1] && cycles_since(started) < limit) begin
+      clk_cycles(16);
+      u_ahb.read_ok(REG_STATUS, status);
+    end
+    ended = status[1];
+    if (!ended) begin
+      fail($sformatf("replay_words: %s: replay still busy %0d clk cycles after START, bound %0d, with %0d words on dec_data",
+                     what, cycles_since(started), limit, u_sink.received));
+      return;
+    end
+    if (status[0])
+      fail($sformatf("replay_words: %s: STATUS.REPLAY_BUSY still set with REPLAY_DONE", what));
+    $display("%0t: replay_words: %s, REPLAY_DONE within %0d clk cycles of START, bound %0d", $time, what,
+             cycles_since(started), limit);
+
+    // let the FIFO empty, then no word may follow
+    u_sink.wait_words(expected, 200, {"replay_words: ", what});
+    clk_cycles(200);
+    u_ahb.write_ok(REG_STATUS, STATUS_DONE);
+    u_ahb.expect_read(REG_STATUS, 32'h0, STATUS_DONE | STATUS_BUSY);
+  endtask
+
+  // compare the words on dec_data with the reference, and the MISR with their fold
+  task automatic fold_check(input string what, input int expected);
+    logic [31:0] misr;
+    int differ;
+
+    differ = 0;
+    for (int i = 0; i < u_sink.received && i < expected; i++)
+      if (u_sink.taken[i] !== fold_reference[i])
+        differ++;
+    u_ahb.read_ok(REG_MISR, misr);
+    $display("replay_words: %s: %0d words on dec_data, %0d expected, %0d differ, MISR 0x%08h, fold of the words 0x%08h",
+             what, u_sink.received, expected, differ, misr, u_sink.signature);
+    if (u_sink.received != expected)
+      fail($sformatf("replay_words: %s: %0d words on dec_data, expected exactly %0d", what, u_sink.received,
+                     expected));
+    if (differ != 0)
+      fail($sformatf("replay_words: %s: %0d of the words differ from the replay without a write", what, differ));
+    if (misr != u_sink.signature)
+      fail($sformatf("replay_words: %s: MISR 0x%08h is not the fold 0x%08h of the words on dec_data", what, misr,
+                     u_sink.signature));
+  endtask
+
+  task automatic run_replay_words();
+    bit ended;
+    int agree;
+
+    $display("%0t: REPLAY_WORDS written during a replay", $time);
+    fold_setup();
+
+    // Replay without a write. Its words are the reference, and the first ones must be the
+    // workload case's, because a live run and a replay of the same samples decide alike until
+    // the record ends.
+    fold_replay("no write", FOLD_WORDS, 0, 0, FOLD_WORDS, ended);
+    if (!ended)
+      return;
+    for (int i = 0; i < FOLD_WORDS; i++)
+      fold_reference[i] = u_sink.taken[i];
+    agree = 0;
+    while (agree < FOLD_WORDS && agree < word_count && fold_reference[agree] === u_sink.expected[agree])
+      agree++;
+    $display("replay_words: the first %0d words are the workload case's, at least %0d must be", agree,
+             fold_model_words());
+    if (agree < fold_model_words())
+      fail($sformatf("replay_words: only the first %0d words are the workload case's, expected %0d", agree,
+                     fold_model_words()));
+    fold_check("no write", FOLD_WORDS);
+
+    // lower it below the words already folded
+    fold_replay("lowered to 5", FOLD_WORDS, FOLD_WRITE_AFTER, FOLD_LOWERED, FOLD_WORDS, ended);
+    if (ended) begin
+      fold_check("lowered to 5", FOLD_WORDS);
+
+      // start the next replay with the value written last
+      fold_replay("next replay", -1, 0, 0, FOLD_LOWERED, ended);
+      if (ended)
+        fold_check("next replay", FOLD_LOWERED);
+    end else begin
+      $display("replay_words: next replay left out, because the replay lowered to 5 did not end");
+    end
+    // A replay that runs on ends only at a CLK reset, which leaves the record undefined, so
+    // record it again from a new reset.
+    if (!ended)
+      fold_setup();
+
+    // raise it above the replay's words
+    fold_replay("raised to 3000", FOLD_WORDS, FOLD_WRITE_AFTER, FOLD_RAISED, FOLD_WORDS, ended);
+    if (ended)
+      fold_check("raised to 3000", FOLD_WORDS);
+  endtask
+
+  // Run the REPLAY_WORDS test after the main case, from a new reset, because all twelve runs are in use.
+  task automatic run_record_cases();
+    run_record_replay();
+    if (case_name == "")
+      run_replay_words();
+  endtask
+
+  // ------------------------------------------------------------------
   // the slowest clk against hclk
 
   // hclk edge among the next ones that the following clk edge trails most
@@ -1779,7 +1964,8 @@
       "neighbor_arrives": run_lock_case(test, LOCK_ALLOWANCE);
       "lock_changes":     run_lock_changes();
       "limits_forced_lock": run_case("limits_forced_lock", 0);
-      "record_replay":    run_record_replay();
+      "record_replay":    run_record_cases();
+      "replay_words":     run_replay_words();
       "replay_end_resets": begin
         bring_up();
         replay_end_resets();
