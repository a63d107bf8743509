diff -ruN a/rtl/etching_acd.sv b/rtl/etching_acd.sv
--- a/rtl/etching_acd.sv	2026-12-23 17:40:55.543589609 +0000
+++ b/rtl/etching_acd.sv	2026-12-23 18:09:09.834503345 +0000
@@ -225,6 +225,8 @@
   logic [5:0] word_dsoft;
   logic word_nbit;
   logic [5:0] word_nsoft;
+  logic word_dlock;
+  logic word_nlock;
   logic word_valid;
   logic [11:0] write_ptr;
 
@@ -495,6 +497,7 @@
     .nbr_bit            (nbr_bit),
     .nbr_soft           (nbr_soft),
     .nbr_lock           (neighbor_lock),
+    .desired_lock       (desired_lock),
     .cfg_desired_tap0   (det_desired_tap0),
     .cfg_desired_tap1   (det_desired_tap1),
     .cfg_desired_tap2   (det_desired_tap2),
@@ -512,6 +515,8 @@
     .word_dsoft         (word_dsoft),
     .word_nbit          (word_nbit),
     .word_nsoft         (word_nsoft),
+    .word_dlock         (word_dlock),
+    .word_nlock         (word_nlock),
     .nbr_dropped        (nbr_dropped)
   );
 
@@ -528,8 +533,8 @@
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
diff -ruN a/rtl/joint_detector.sv b/rtl/joint_detector.sv
--- a/rtl/joint_detector.sv	2026-12-23 17:40:55.543589609 +0000
+++ b/rtl/joint_detector.sv	2026-12-23 18:08:25.425848678 +0000
@@ -16,6 +16,7 @@
   input  logic        nbr_bit,
   input  logic [5:0]  nbr_soft,
   input  logic        nbr_lock,
+  input  logic        desired_lock,
 
   input  logic [11:0] cfg_desired_tap0,
   input  logic [11:0] cfg_desired_tap1,
@@ -35,6 +36,8 @@
   output logic [5:0]  word_dsoft,
   output logic        word_nbit,
   output logic [5:0]  word_nsoft,
+  output logic        word_dlock,
+  output logic        word_nlock,
   output logic        nbr_dropped
 );
 
@@ -57,16 +60,21 @@
   logic [6:0]  merged_third;
 
   logic        locked;
+  logic        desired_locked;
   logic [1:0]  step_neighbors;
   logic [1:0]  step_count;
   logic [6:0]  step_second;
   logic [6:0]  step_third;
+  logic        step_dlock;
+  logic        step_nlock;
   logic [7:1]  stage;
 
   logic        quiet;
   logic [1:0]  record_count;
   logic [6:0]  record_second;
   logic [6:0]  record_third;
+  logic        record_dlock;
+  logic        record_nlock;
 
   logic [NUM_STATES*4-1:0][8:0]          branch;
   logic [NUM_STATES-1:0][METRIC_WIDTH-1:0] path_metric;
@@ -172,14 +180,17 @@
     end
   end
 
-  // Register the neighbor lock, which a step samples once, in its epoch cycle
+  // Register both lock flags, which a step samples once, in its epoch cycle
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       locked <= 1'b0;
+      desired_locked <= 1'b0;
     end else if (dp_clear) begin
       locked <= 1'b0;
+      desired_locked <= 1'b0;
     end else begin
       locked <= nbr_lock;
+      desired_locked <= desired_lock;
     end
   end
 
@@ -192,6 +203,8 @@
       step_count <= step_neighbors;
       step_second <= merged_second;
       step_third <= merged_third;
+      step_dlock <= desired_locked;
+      step_nlock <= locked;
     end
   end
 
@@ -279,6 +292,8 @@
       record_count <= step_count;
       record_second <= step_second;
       record_third <= step_third;
+      record_dlock <= step_dlock;
+      record_nlock <= step_nlock;
     end
   end
 
@@ -322,7 +337,7 @@
 
   // Write the survivor word of the step
   assign survivor_low = 32'(choice);
-  assign survivor_high = {record_count, desired_soft, best[NEIGHBOR_BITS], neighbor_soft, best[0], record_second, record_third, 2'b00};
+  assign survivor_high = {record_count, desired_soft, best[NEIGHBOR_BITS], neighbor_soft, best[0], record_second, record_third, record_dlock, record_nlock};
   assign survivor_write = stage[7] && dp_en && !dp_clear;
   assign survivor_read = trace_read && dp_en && !dp_clear;
 
@@ -365,7 +380,9 @@
     .word_dbit     (word_dbit),
     .word_dsoft    (word_dsoft),
     .word_nbit     (word_nbit),
-    .word_nsoft    (word_nsoft)
+    .word_nsoft    (word_nsoft),
+    .word_dlock    (word_dlock),
+    .word_nlock    (word_nlock)
   );
 
 endmodule
diff -ruN a/rtl/output_formatter.sv b/rtl/output_formatter.sv
--- a/rtl/output_formatter.sv	2026-12-23 17:40:55.543589609 +0000
+++ b/rtl/output_formatter.sv	2026-12-23 18:08:25.426870400 +0000
@@ -13,8 +13,8 @@
   input  logic        word_nbit,
   input  logic [5:0]  word_nsoft,
   input  logic        nbr_dropped,
-  input  logic        desired_lock,
-  input  logic        neighbor_lock,
+  input  logic        word_dlock,
+  input  logic        word_nlock,
 
   input  logic        replay_busy,
   input  logic [15:0] replay_words,
@@ -68,7 +68,7 @@
   logic valid_next;
 
   // build the word
-  assign word = {desired_lock, neighbor_lock, word_dbit, word_dsoft, word_nbit, word_nsoft};
+  assign word = {word_dlock, word_nlock, word_dbit, word_dsoft, word_nbit, word_nsoft};
 
   // The word of a clearing cycle comes from the state before the clear.
   assign produced = word_valid && !dp_clear;
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv	2026-12-23 17:40:55.543589609 +0000
+++ b/rtl/reg_block.sv	2026-12-23 18:16:24.096674247 +0000
@@ -125,7 +125,7 @@
   localparam logic [9:0] MEM_ADDR = 10'h03C;
   localparam logic [9:0] MEM_DATA = 10'h03D;
 
-  localparam logic [31:0] ID_VALUE = {16'hACD1, 8'h01, 8'(NUM_STATES)};
+  localparam logic [31:0] ID_VALUE = {16'hACD1, 8'h02, 8'(NUM_STATES)};
 
   logic write_strobe;
   logic start_accept;
diff -ruN a/rtl/traceback.sv b/rtl/traceback.sv
--- a/rtl/traceback.sv	2026-12-23 17:40:55.543589609 +0000
+++ b/rtl/traceback.sv	2026-12-23 18:13:10.632057961 +0000
@@ -20,7 +20,9 @@
   output logic                  word_dbit,
   output logic [5:0]            word_dsoft,
   output logic                  word_nbit,
-  output logic [5:0]            word_nsoft
+  output logic [5:0]            word_nsoft,
+  output logic                  word_dlock,
+  output logic                  word_nlock
 );
 
   localparam int NEIGHBOR_BITS = (NUM_STATES == 16) ? 2 : 1;
@@ -28,8 +30,10 @@
   localparam int SPAN = 32;
   localparam int DEPTH = 24;
 
-  // Buffer entry: extra word count, main word, second and third newest slicer decisions
+  // Buffer entry: the step's lock flags, extra word count, main word, second and third newest slicer decisions
   typedef struct packed {
+    logic       dlock;
+    logic       nlock;
     logic [1:0] extra;
     logic       dbit;
     logic [5:0] dsoft;
@@ -150,6 +154,8 @@
   assign desired_bit = state[NEIGHBOR_BITS];
   assign neighbor_bit = state[0];
   assign decision.extra = (step_type == 2'd3) ? 2'd2 : (step_type == 2'd2) ? 2'd1 : 2'd0;
+  assign decision.dlock = survivor[33];
+  assign decision.nlock = survivor[32];
   assign decision.dbit = desired_bit;
   assign decision.dsoft = (desired_bit == survivor[55]) ? survivor[61:56] : 6'd1;
   assign decision.nbit = neighbor_moved && neighbor_bit;
@@ -200,15 +206,21 @@
       word_dsoft <= 6'd0;
       word_nbit <= 1'b0;
       word_nsoft <= 6'd0;
+      word_dlock <= 1'b0;
+      word_nlock <= 1'b0;
     end else if (dp_clear) begin
       word_valid <= 1'b0;
       word_dbit <= 1'b0;
       word_dsoft <= 6'd0;
       word_nbit <= 1'b0;
       word_nsoft <= 6'd0;
+      word_dlock <= 1'b0;
+      word_nlock <= 1'b0;
     end else begin
       word_valid <= emitting;
       if (emitting) begin
+        word_dlock <= current.dlock;
+        word_nlock <= current.nlock;
         if (emit_part == 2'd0) begin
           word_dbit <= current.dbit;
           word_dsoft <= current.dsoft;
