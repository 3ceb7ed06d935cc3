diff -ruN a/rtl/halley_front.v b/rtl/halley_front.v
--- a/rtl/halley_front.v
+++ b/rtl/halley_front.v
@@ -399,11 +399,13 @@
   endgenerate
 
   // ready assumes no issue before the next edge, which keeps issue off this
-  // path, so F0 to F2, the queue and a transfer in this cycle and the next
-  // must fit in DEPTH slots
-  wire [3:0] occupancy = {1'b0, count} + {3'd0, accepted} + {3'd0, f1_valid} + {3'd0, f2_valid} + {3'd0, ready_q};
+  // path, so F0 to F2, the queue, this cycle's transfer and one in the next
+  // cycle must fit in DEPTH slots. The transfer is read at the pins, so that
+  // a cycle with ready high and no offer takes neither a slot nor a credit.
+  wire transfer = in_valid & in_ready;
+  wire [3:0] occupancy = {1'b0, count} + {3'd0, accepted} + {3'd0, f1_valid} + {3'd0, f2_valid} + {3'd0, transfer};
   wire space_ok = occupancy < DEPTH;
-  wire credit_ok = credits_next > {6'd0, ready_q};
+  wire credit_ok = credits_next > {6'd0, transfer};
   wire ready_next = credit_ok & space_ok & ~hold & ~block & ~packet_accepted;
 
   always @(posedge clk) begin
diff -ruN a/rtl/halley_slice.v b/rtl/halley_slice.v
--- a/rtl/halley_slice.v
+++ b/rtl/halley_slice.v
@@ -96,14 +96,22 @@
   wire owed_thread = expect_thread[LINE-1];
   wire [3:0] owed_table = expect_table[4*LINE-1 -: 4];
 
-  // R0 result register, loaded from the pins every cycle
+  // R0 result register, loaded from the pins every cycle. The valid bit is
+  // cleared in reset, so that a result sampled at the last edge of the core
+  // reset is ignored.
   reg r0_valid;
   reg r0_hit;
   reg [6:0] r0_action;
   reg [13:0] r0_entry;
 
   always @(posedge clk) begin
-    r0_valid <= res_valid;
+    if (rst)
+      r0_valid <= 1'b0;
+    else
+      r0_valid <= res_valid;
+  end
+
+  always @(posedge clk) begin
     r0_hit <= res_hit;
     r0_action <= res_action;
     r0_entry <= res_entry;
diff -ruN a/rtl/halley_tap.v b/rtl/halley_tap.v
--- a/rtl/halley_tap.v
+++ b/rtl/halley_tap.v
@@ -87,7 +87,9 @@
       ir_shift <= {tdi, ir_shift[3:1]};
   end
 
-  always @(posedge tck or negedge trst_n) begin
+  // the instruction and the run bit change at the falling edge of tck, in
+  // Update-IR, Update-DR and Test-Logic-Reset
+  always @(negedge tck or negedge trst_n) begin
     if (!trst_n)
       instruction <= INSTR_IDCODE;
     else if (in_reset)
@@ -143,7 +145,7 @@
       control_shift <= tdi;
   end
 
-  always @(posedge tck or negedge trst_n) begin
+  always @(negedge tck or negedge trst_n) begin
     if (!trst_n)
       run <= 1'b0;
     else if (in_reset)
