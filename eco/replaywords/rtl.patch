diff -ruN a/rtl/output_formatter.sv b/rtl/output_formatter.sv
--- a/rtl/output_formatter.sv	2026-12-24 22:51:51.725665891 +0000
+++ b/rtl/output_formatter.sv	2026-12-24 22:51:52.018051747 +0000
@@ -85,7 +85,7 @@
   // with misr_done set and leaves the signature alone.
   assign arm = dp_clear && replay_busy && !misr_done;
   assign fold = armed && produced;
-  assign last_fold = fold && fold_count + 16'd1 == replay_words;
+  assign last_fold = fold && fold_count == 16'd1;
 
   misr32 u_misr (
     .clk       (gclk),
@@ -96,7 +96,8 @@
     .signature (misr_signature)
   );
 
-  // count folded words
+  // Count down the folds still to come from REPLAY_WORDS as the start clear
+  // finds it, so that a write during the replay applies to the next one.
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       armed <= 1'b0;
@@ -105,14 +106,14 @@
     end else if (arm) begin
       armed <= replay_words != 16'd0;
       misr_done <= replay_words == 16'd0;
-      fold_count <= '0;
+      fold_count <= replay_words;
     end else if (dp_clear) begin
       armed <= 1'b0;
       misr_done <= 1'b0;
     end else if (fold) begin
       armed <= !last_fold;
       misr_done <= last_fold;
-      fold_count <= fold_count + 16'd1;
+      fold_count <= fold_count - 16'd1;
     end
   end
 
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv	2026-12-24 22:51:51.725775016 +0000
+++ b/rtl/reg_block.sv	2026-12-24 22:51:52.018423665 +0000
@@ -125,7 +125,7 @@
   localparam logic [9:0] MEM_ADDR = 10'h03C;
   localparam logic [9:0] MEM_DATA = 10'h03D;
 
-  localparam logic [31:0] ID_VALUE = {16'hACD1, 8'h02, 8'(NUM_STATES)};
+  localparam logic [31:0] ID_VALUE = {16'hACD1, 8'h03, 8'(NUM_STATES)};
 
   logic write_strobe;
   logic start_accept;
