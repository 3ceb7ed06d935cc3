diff -ruN a/rtl/halley.v b/rtl/halley.v
--- a/rtl/halley.v
+++ b/rtl/halley.v
@@ -1,6 +1,6 @@
 module halley #(
   parameter SLICES = 20,
-  parameter [31:0] IDCODE = 32'h24854001
+  parameter [31:0] IDCODE = 32'h34854001
 ) (
   input in_ing_valid,
   output in_ing_ready,
diff -ruN a/rtl/halley_resolve.v b/rtl/halley_resolve.v
--- a/rtl/halley_resolve.v
+++ b/rtl/halley_resolve.v
@@ -87,6 +87,10 @@
   wire context_hit = r4_hit & ~packet;
   // a context whose winning action word has the stop flag leaves with pred 0
   wire context_stop = context_hit & winner_stop;
+  // a miss whose default is the exit ID leaves with pred 0
+  // packets are kept out, since a packet carries the default of the last
+  // table word read and its reply data would be cleared
+  wire context_exit = ~r4_hit & ~packet & (ctx_default == 8'hFF);
   wire [7:0] context_next_table = r4_hit ? winner_next_table : ctx_default;
   wire [7:0] resolved_next_table = packet ? reply_next_table : context_next_table;
   wire [15:0] resolved_pred = packet ? reply_pred : ctx_pred;
@@ -110,7 +114,7 @@
     out_hit_q <= context_hit & load;
     out_tag_q <= ctx_tag & {16{load}};
     out_next_table_q <= resolved_next_table & {8{load}};
-    out_pred_q <= resolved_pred & {16{load & ~context_stop}};
+    out_pred_q <= resolved_pred & {16{load & ~context_stop & ~context_exit}};
   end
 
   assign out_valid = out_valid_q;
diff -ruN a/rtl/halley_tap.v b/rtl/halley_tap.v
--- a/rtl/halley_tap.v
+++ b/rtl/halley_tap.v
@@ -1,5 +1,5 @@
 module halley_tap #(
-  parameter [31:0] IDCODE = 32'h24854001,
+  parameter [31:0] IDCODE = 32'h34854001,
   parameter STATUS_BITS = 162
 ) (
   input tck,
diff -ruN a/model/halley_model_pkg.sv b/model/halley_model_pkg.sv
--- a/model/halley_model_pkg.sv
+++ b/model/halley_model_pkg.sv
@@ -9,9 +9,10 @@
   localparam int STATUS_BITS = 1 + 9 * MACROS;
   localparam int CREDIT_LIMIT = 127;
   localparam int REVISION = 1;
-  localparam logic [31:0] IDCODE = 32'h2485_4001;
+  localparam logic [31:0] IDCODE = 32'h3485_4001;
   localparam int ERROR_BITS = 42;
   localparam int STOP_BIT = 63;
+  localparam logic [7:0] EXIT_ID = 8'hFF;
 
   localparam logic [2:0] OP_DONE = 3'd0;
   localparam logic [2:0] OP_STAGE_WRITE = 3'd1;
@@ -228,6 +229,8 @@
     out.pred = pred & ~look.mask;
     // only the winner's stop flag counts
     if (best_slice >= 0 && hit_stop[best_slice]) out.pred = '0;
+    // a miss whose default is the exit ID leaves the tables
+    if (best_slice < 0 && look.miss_next == EXIT_ID) out.pred = '0;
     out.hit = (best_slice >= 0);
     out.next_table = (best_slice >= 0) ? hit_next[best_slice] : look.miss_next;
     return out;
