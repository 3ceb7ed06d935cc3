diff -ruN a/rtl/halley.v b/rtl/halley.v
--- a/rtl/halley.v
+++ b/rtl/halley.v
@@ -1,6 +1,6 @@
 module halley #(
   parameter SLICES = 20,
-  parameter [31:0] IDCODE = 32'h14854001
+  parameter [31:0] IDCODE = 32'h24854001
 ) (
   input in_ing_valid,
   output in_ing_ready,
@@ -379,6 +379,7 @@
   wire [SLICES-1:0] hit_egr;
   wire [16*SLICES-1:0] hit_above;
   wire [8*SLICES-1:0] slice_next_table;
+  wire [SLICES-1:0] slice_stop;
 
   generate
     for (s = 0; s < SLICES; s = s + 1) begin : gen_slice
@@ -410,6 +411,7 @@
         .hit_egr(hit_egr[s]),
         .hit_above(hit_above[16*s +: 16]),
         .next_table(slice_next_table[8*s +: 8]),
+        .stop(slice_stop[s]),
         .ptr_valid(out_ptr_valid[s]),
         .ptr_thread(out_ptr_thread[s]),
         .ptr_instr(out_ptr_instr[8*s +: 8]),
@@ -440,6 +442,7 @@
     .hit(hit_ing),
     .hit_above(hit_above),
     .next_table(slice_next_table),
+    .stop(slice_stop),
     .ctx_valid(ing_ctx_valid),
     .ctx_cfg(ing_ctx_cfg),
     .ctx_tag(ing_ctx_tag),
@@ -467,6 +470,7 @@
     .hit(hit_egr),
     .hit_above(hit_above),
     .next_table(slice_next_table),
+    .stop(slice_stop),
     .ctx_valid(egr_ctx_valid),
     .ctx_cfg(egr_ctx_cfg),
     .ctx_tag(egr_ctx_tag),
diff -ruN a/rtl/halley_resolve.v b/rtl/halley_resolve.v
--- a/rtl/halley_resolve.v
+++ b/rtl/halley_resolve.v
@@ -8,6 +8,7 @@
   input [SLICES-1:0] hit,
   input [16*SLICES-1:0] hit_above,
   input [8*SLICES-1:0] next_table,
+  input [SLICES-1:0] stop,
   input ctx_valid,
   input ctx_cfg,
   input [15:0] ctx_tag,
@@ -58,6 +59,7 @@
   // R5 lowest candidate slice and the output register
   reg [SLICES-1:0] slices_below;
   reg [7:0] winner_next_table;
+  reg winner_stop;
 
   always @(*) begin
     slices_below[0] = 1'b0;
@@ -73,9 +75,18 @@
       winner_next_table = winner_next_table | (next_table[8*s +: 8] & {8{winner[s]}});
   end
 
+  // stop flag of the winning slice's action word
+  always @(*) begin
+    winner_stop = 1'b0;
+    for (s = 0; s < SLICES; s = s + 1)
+      winner_stop = winner_stop | (stop[s] & winner[s]);
+  end
+
   wire load = ctx_valid & ~rst;
   wire packet = (CONFIG != 0) & ctx_cfg;
   wire context_hit = r4_hit & ~packet;
+  // a context whose winning action word has the stop flag leaves with pred 0
+  wire context_stop = context_hit & winner_stop;
   wire [7:0] context_next_table = r4_hit ? winner_next_table : ctx_default;
   wire [7:0] resolved_next_table = packet ? reply_next_table : context_next_table;
   wire [15:0] resolved_pred = packet ? reply_pred : ctx_pred;
@@ -99,7 +110,7 @@
     out_hit_q <= context_hit & load;
     out_tag_q <= ctx_tag & {16{load}};
     out_next_table_q <= resolved_next_table & {8{load}};
-    out_pred_q <= resolved_pred & {16{load}};
+    out_pred_q <= resolved_pred & {16{load & ~context_stop}};
   end
 
   assign out_valid = out_valid_q;
diff -ruN a/rtl/halley_slice.v b/rtl/halley_slice.v
--- a/rtl/halley_slice.v
+++ b/rtl/halley_slice.v
@@ -30,6 +30,7 @@
   output hit_egr,
   output [15:0] hit_above,
   output [7:0] next_table,
+  output stop,
 
   output ptr_valid,
   output ptr_thread,
@@ -247,6 +248,7 @@
   reg r3_thread;
   reg [15:0] r3_above;
   reg [7:0] r3_next_table;
+  reg r3_stop;
   reg [7:0] r3_instr;
   reg [19:0] r3_action;
   reg [15:0] r3_stats;
@@ -263,6 +265,7 @@
     r3_thread <= r2_thread;
     r3_above <= 16'hFFFF << r2_table;
     r3_next_table <= word[7:0];
+    r3_stop <= word[63];
     r3_instr <= word[15:8];
     r3_action <= action_sum;
     r3_stats <= stats_sum;
@@ -285,6 +288,7 @@
   reg r4_hit;
   reg r4_thread;
   reg [7:0] r4_next_table;
+  reg r4_stop;
   reg [7:0] r4_instr;
   reg [19:0] r4_action;
   reg [15:0] r4_stats;
@@ -300,6 +304,7 @@
   always @(posedge r4_clk) begin
     r4_thread <= r3_thread;
     r4_next_table <= r3_next_table;
+    r4_stop <= r3_stop;
     r4_instr <= r3_instr;
     r4_action <= r3_action;
     r4_stats <= r3_stats;
@@ -314,6 +319,8 @@
   end
 
   assign next_table = r4_next_table;
+  // stop flag, bit 63 of the action word
+  assign stop = r4_stop;
 
   // R5 lane output, south band
   wire r5_clk;
diff -ruN a/rtl/halley_tap.v b/rtl/halley_tap.v
--- a/rtl/halley_tap.v
+++ b/rtl/halley_tap.v
@@ -1,5 +1,5 @@
 module halley_tap #(
-  parameter [31:0] IDCODE = 32'h14854001,
+  parameter [31:0] IDCODE = 32'h24854001,
   parameter STATUS_BITS = 162
 ) (
   input tck,
diff -ruN a/model/halley_model_pkg.sv b/model/halley_model_pkg.sv
--- a/model/halley_model_pkg.sv
+++ b/model/halley_model_pkg.sv
@@ -9,8 +9,9 @@
   localparam int STATUS_BITS = 1 + 9 * MACROS;
   localparam int CREDIT_LIMIT = 127;
   localparam int REVISION = 1;
-  localparam logic [31:0] IDCODE = 32'h1485_4001;
+  localparam logic [31:0] IDCODE = 32'h2485_4001;
   localparam int ERROR_BITS = 42;
+  localparam int STOP_BIT = 63;
 
   localparam logic [2:0] OP_DONE = 3'd0;
   localparam logic [2:0] OP_STAGE_WRITE = 3'd1;
@@ -208,7 +209,8 @@
   // first hit in table order, ties to the lower slice
   function automatic context_out_t resolve(logic [15:0] tag, logic [15:0] pred, lookup_t look,
                                            logic [SLICES-1:0] hit,
-                                           logic [SLICES-1:0][7:0] hit_next);
+                                           logic [SLICES-1:0][7:0] hit_next,
+                                           logic [SLICES-1:0] hit_stop);
     context_out_t out;
     int best_table;
     int best_slice;
@@ -224,6 +226,8 @@
     out.cfg = 1'b0;
     out.tag = tag;
     out.pred = pred & ~look.mask;
+    // only the winner's stop flag counts
+    if (best_slice >= 0 && hit_stop[best_slice]) out.pred = '0;
     out.hit = (best_slice >= 0);
     out.next_table = (best_slice >= 0) ? hit_next[best_slice] : look.miss_next;
     return out;
