diff -ruN a/rtl/halley.v b/rtl/halley.v
--- a/rtl/halley.v
+++ b/rtl/halley.v
@@ -80,6 +80,7 @@
   wire bist_idle;
   wire bist_hold;
   wire bist_sel;
+  wire bist_active;
   wire bist_done;
   wire op_valid;
   wire op_write;
@@ -100,6 +101,7 @@
   halley_mbist_ctrl u_mbist_ctrl (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
     .start(bist_start),
     .idle(bist_idle),
     .hold(bist_hold),
@@ -110,7 +112,8 @@
     .op_addr(op_addr),
     .op_background(op_background),
     .op_invert(op_invert),
-    .op_clear(op_clear)
+    .op_clear(op_clear),
+    .active(bist_active)
   );
 
   generate
@@ -241,6 +244,7 @@
     .head_default(ing_head_default),
     .issue(ing_issue),
     .bist_sel(bist_sel),
+    .bist_active(bist_active),
     .op_valid(op_valid),
     .op_write(op_write),
     .op_addr(op_addr),
@@ -292,6 +296,7 @@
     .head_default(egr_head_default),
     .issue(egr_issue),
     .bist_sel(bist_sel),
+    .bist_active(bist_active),
     .op_valid(op_valid),
     .op_write(op_write),
     .op_addr(op_addr),
@@ -340,6 +345,7 @@
   ) u_delay_ing (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
     .issue(ing_issue),
     .cfg(ing_head_cfg),
     .tag(ing_head_tag),
@@ -360,6 +366,7 @@
   ) u_delay_egr (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
     .issue(egr_issue),
     .cfg(egr_head_cfg),
     .tag(egr_head_tag),
@@ -419,6 +426,7 @@
         .ptr_stats(out_ptr_stats[16*s +: 16]),
         .ptr_meter(out_ptr_meter[14*s +: 14]),
         .bist_sel(bist_sel),
+        .bist_active(bist_active),
         .op_valid(op_valid),
         .op_write(op_write),
         .op_addr(op_addr),
diff -ruN a/rtl/halley_config.v b/rtl/halley_config.v
--- a/rtl/halley_config.v
+++ b/rtl/halley_config.v
@@ -135,7 +135,16 @@
 
   assign ing_block = busy & ~reply_leaving;
 
-  always @(posedge clk) begin
+  wire packet_clk;
+
+  halley_clock_gate u_packet_gate (
+    .clk(clk),
+    .enable(rst | cfg_accept),
+    .test_mode(test_mode),
+    .gclk(packet_clk)
+  );
+
+  always @(posedge packet_clk) begin
     if (cfg_accept) begin
       reply_next_table_q <= next_reply_next_table;
       reply_pred_q <= next_reply_pred;
@@ -153,15 +162,19 @@
     if (rst) begin
       register_write <= 1'b0;
       register_read <= 1'b0;
-      cfg_mask_q <= {SLICES{1'b0}};
     end else begin
       register_write <= cfg_accept & op_write & at_register;
       register_read <= cfg_accept & op_read & at_register;
-      if (cfg_accept)
-        cfg_mask_q <= action_select & {SLICES{op_access & at_action}};
     end
   end
 
+  always @(posedge packet_clk) begin
+    if (rst)
+      cfg_mask_q <= {SLICES{1'b0}};
+    else if (cfg_accept)
+      cfg_mask_q <= action_select & {SLICES{op_access & at_action}};
+  end
+
   assign reply_next_table = reply_next_table_q;
   assign reply_pred = reply_pred_q;
   assign cfg_mask = cfg_mask_q;
@@ -221,7 +234,9 @@
   // error register, a new error wins over a clear in the same cycle
   reg [41:0] error;
   reg [41:0] error_set;
-  wire [41:0] error_clear = staging[41:0] & {42{register_write & target_error}};
+  wire error_write = register_write & target_error;
+  wire [41:0] error_clear = staging[41:0] & {42{error_write}};
+  wire error_clk;
 
   always @(*) begin
     error_set = 42'd0;
@@ -233,7 +248,14 @@
     error_set[41] = egr_overflow;
   end
 
-  always @(posedge clk) begin
+  halley_clock_gate u_error_gate (
+    .clk(clk),
+    .enable(rst | error_write | (|error_set)),
+    .test_mode(test_mode),
+    .gclk(error_clk)
+  );
+
+  always @(posedge error_clk) begin
     if (rst)
       error <= 42'd0;
     else
@@ -245,6 +267,23 @@
   reg [41:0] register_value_q;
   reg register_read_2;
 
+  // The read-back registers copy their sources every cycle, so their gate
+  // opens in the cycle after a source can change: a packet, a register
+  // write, an error, the core reset or a selected action word.
+  reg readback_due;
+  wire readback_clk;
+
+  always @(posedge clk) begin
+    readback_due <= rst | cfg_accept | register_write | (|error_set) | (|cfg_mask_q);
+  end
+
+  halley_clock_gate u_readback_gate (
+    .clk(clk),
+    .enable(readback_due),
+    .test_mode(test_mode),
+    .gclk(readback_clk)
+  );
+
   always @(*) begin
     register_value = 42'd0;
     if (target_error)
@@ -259,7 +298,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge readback_clk) begin
     register_value_q <= register_value;
   end
 
@@ -301,7 +340,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge packet_clk) begin
     if (cfg_accept)
       table_egress <= at_egr_table;
   end
@@ -352,7 +391,7 @@
       action_selected = action_selected | (action_word[64*s +: 64] & {64{cfg_mask_q[s]}});
   end
 
-  always @(posedge clk) begin
+  always @(posedge readback_clk) begin
     readback <= action_selected;
   end
 
diff -ruN a/rtl/halley_delay.v b/rtl/halley_delay.v
--- a/rtl/halley_delay.v
+++ b/rtl/halley_delay.v
@@ -4,6 +4,7 @@
 ) (
   input clk,
   input rst,
+  input test_mode,
   input issue,
   input cfg,
   input [15:0] tag,
@@ -18,11 +19,8 @@
   output [7:0] out_default
 );
 
-  // the data shift every cycle and only the valid bit follows issue
+  // the valid bits shift every cycle and follow issue
   reg [LENGTH-1:0] valid_line;
-  reg [16*LENGTH-1:0] tag_line;
-  reg [16*LENGTH-1:0] pred_line;
-  reg [8*LENGTH-1:0] default_line;
 
   always @(posedge clk) begin
     if (rst)
@@ -31,10 +29,71 @@
       valid_line <= {valid_line[LENGTH-2:0], issue};
   end
 
+  // write pointer, 4 bits for a LENGTH of at most 16
+  // From a value outside the ring it counts on through 15 to 0, so it comes
+  // back into the ring within a few cycles.
+  reg [3:0] pointer;
+
   always @(posedge clk) begin
-    tag_line <= {tag_line[16*LENGTH-17:0], tag};
-    pred_line <= {pred_line[16*LENGTH-17:0], pred};
-    default_line <= {default_line[8*LENGTH-9:0], miss_default};
+    if (rst)
+      pointer <= 4'd0;
+    else
+      pointer <= (pointer == LENGTH - 1) ? 4'd0 : pointer + 4'd1;
+  end
+
+  // context ring, one entry written a cycle
+  wire [16*LENGTH-1:0] entry_tag;
+  wire [16*LENGTH-1:0] entry_pred;
+  wire [8*LENGTH-1:0] entry_default;
+
+  genvar i;
+
+  generate
+    for (i = 0; i < LENGTH; i = i + 1) begin : gen_entry
+      wire write = pointer == i;
+      wire entry_clk;
+      reg [15:0] tag_q;
+      reg [15:0] pred_q;
+      reg [7:0] default_q;
+
+      halley_clock_gate u_entry_gate (
+        .clk(clk),
+        .enable(write),
+        .test_mode(test_mode),
+        .gclk(entry_clk)
+      );
+
+      // the write select stays in front of the registers, so that an entry
+      // also holds while test_mode opens its gate
+      always @(posedge entry_clk) begin
+        if (write) begin
+          tag_q <= tag;
+          pred_q <= pred;
+          default_q <= miss_default;
+        end
+      end
+
+      assign entry_tag[16*i +: 16] = tag_q;
+      assign entry_pred[16*i +: 16] = pred_q;
+      assign entry_default[8*i +: 8] = default_q;
+    end
+  endgenerate
+
+  // read the oldest entry, which the next edge overwrites
+  reg [15:0] read_tag;
+  reg [15:0] read_pred;
+  reg [7:0] read_default;
+  integer k;
+
+  always @(*) begin
+    read_tag = 16'd0;
+    read_pred = 16'd0;
+    read_default = 8'd0;
+    for (k = 0; k < LENGTH; k = k + 1) begin
+      read_tag = read_tag | (entry_tag[16*k +: 16] & {16{pointer == k}});
+      read_pred = read_pred | (entry_pred[16*k +: 16] & {16{pointer == k}});
+      read_default = read_default | (entry_default[8*k +: 8] & {8{pointer == k}});
+    end
   end
 
   // packet flags, ingress only
@@ -55,8 +114,8 @@
   assign stage_valid = valid_line;
   assign out_valid = valid_line[LENGTH-1];
   assign out_cfg = stage_cfg[LENGTH-1];
-  assign out_tag = tag_line[16*LENGTH-1 -: 16];
-  assign out_pred = pred_line[16*LENGTH-1 -: 16];
-  assign out_default = default_line[8*LENGTH-1 -: 8];
+  assign out_tag = read_tag;
+  assign out_pred = read_pred;
+  assign out_default = read_default;
 
 endmodule
diff -ruN a/rtl/halley_front.v b/rtl/halley_front.v
--- a/rtl/halley_front.v
+++ b/rtl/halley_front.v
@@ -45,6 +45,7 @@
   input issue,
 
   input bist_sel,
+  input bist_active,
   input op_valid,
   input op_write,
   input [7:0] op_addr,
@@ -172,6 +173,8 @@
   ) u_table_collar (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
+    .active(bist_active),
     .op_valid(op_valid),
     .op_write(op_write),
     .op_addr(op_addr),
diff -ruN a/rtl/halley_mbist_collar.v b/rtl/halley_mbist_collar.v
--- a/rtl/halley_mbist_collar.v
+++ b/rtl/halley_mbist_collar.v
@@ -3,6 +3,8 @@
 ) (
   input clk,
   input rst,
+  input test_mode,
+  input active,
   input op_valid,
   input op_write,
   input [7:0] op_addr,
@@ -43,6 +45,16 @@
     end
   endfunction
 
+  // collar clock, on while the engine is active
+  wire collar_clk;
+
+  halley_clock_gate u_collar_gate (
+    .clk(clk),
+    .enable(active),
+    .test_mode(test_mode),
+    .gclk(collar_clk)
+  );
+
   // operation register, drives the macro
   reg issue_ce;
   reg issue_we;
@@ -51,7 +63,7 @@
   reg [2:0] issue_background;
   reg issue_invert;
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     if (rst) begin
       issue_ce <= 1'b0;
       issue_we <= 1'b0;
@@ -63,7 +75,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     issue_addr <= op_addr;
     issue_background <= op_background;
     issue_invert <= op_invert;
@@ -80,14 +92,14 @@
   reg [2:0] read_background;
   reg read_invert;
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     if (rst)
       read_pending <= 1'b0;
     else
       read_pending <= issue_ce & ~issue_we;
   end
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     read_addr <= issue_addr;
     read_background <= issue_background;
     read_invert <= issue_invert;
@@ -112,14 +124,14 @@
   reg [7:0] check_addr;
   reg [GROUPS-1:0] group_error;
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     if (rst)
       check_valid <= 1'b0;
     else
       check_valid <= read_pending;
   end
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     check_addr <= read_addr;
     if (read_pending)
       group_error <= group_difference;
@@ -131,7 +143,7 @@
   reg fail_seen;
   reg [7:0] fail_address;
 
-  always @(posedge clk) begin
+  always @(posedge collar_clk) begin
     if (rst | issue_clear) begin
       fail_seen <= 1'b0;
       fail_address <= 8'd0;
diff -ruN a/rtl/halley_mbist_ctrl.v b/rtl/halley_mbist_ctrl.v
--- a/rtl/halley_mbist_ctrl.v
+++ b/rtl/halley_mbist_ctrl.v
@@ -1,6 +1,7 @@
 module halley_mbist_ctrl (
   input clk,
   input rst,
+  input test_mode,
   input start,
   input idle,
   output hold,
@@ -11,7 +12,8 @@
   output [7:0] op_addr,
   output [2:0] op_background,
   output op_invert,
-  output op_clear
+  output op_clear,
+  output active
 );
 
   localparam [2:0] STATE_IDLE = 3'd0;
@@ -33,6 +35,10 @@
   // has settled before done rises
   localparam [2:0] DRAIN_CYCLES = 3'd5;
 
+  // the march position can move at the edge that drops hold, and the
+  // collars' check registers follow it four edges later
+  localparam [2:0] TAIL_CYCLES = 3'd4;
+
   reg [2:0] state;
   reg [2:0] wait_count;
   reg hold_out;
@@ -65,8 +71,30 @@
   reg invert_out;
   reg clear_out;
 
+  // engine clock, on from the core reset or start until the pipeline has
+  // settled
+  reg [2:0] tail;
+  wire engine_on = rst | start | hold_out | (tail != 3'd0);
+  wire engine_clk;
+
+  halley_clock_gate u_engine_gate (
+    .clk(clk),
+    .enable(engine_on),
+    .test_mode(test_mode),
+    .gclk(engine_clk)
+  );
+
+  always @(posedge engine_clk) begin
+    if (rst | hold_out)
+      tail <= TAIL_CYCLES;
+    else if (tail != 3'd0)
+      tail <= tail - 3'd1;
+  end
+
+  assign active = engine_on;
+
   // sequencer
-  always @(posedge clk) begin
+  always @(posedge engine_clk) begin
     if (rst | ~start) begin
       state <= STATE_IDLE;
       hold_out <= 1'b0;
@@ -111,7 +139,7 @@
   end
 
   // settle and drain counter
-  always @(posedge clk) begin
+  always @(posedge engine_clk) begin
     if ((state == STATE_IDLE) | (state == STATE_RUN))
       wait_count <= 3'd0;
     else if (wait_count != 3'd7)
@@ -119,7 +147,7 @@
   end
 
   // march position and operation register
-  always @(posedge clk) begin
+  always @(posedge engine_clk) begin
     if (state == STATE_HOLD) begin
       background <= 3'd0;
       element <= 3'd0;
@@ -138,7 +166,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge engine_clk) begin
     write_out <= write_now;
     addr_out <= descending ? ~count : count;
     background_out <= background;
diff -ruN a/rtl/halley_slice.v b/rtl/halley_slice.v
--- a/rtl/halley_slice.v
+++ b/rtl/halley_slice.v
@@ -40,6 +40,7 @@
   output [13:0] ptr_meter,
 
   input bist_sel,
+  input bist_active,
   input op_valid,
   input op_write,
   input [7:0] op_addr,
@@ -180,6 +181,8 @@
   ) u_action_collar (
     .clk(clk),
     .rst(rst),
+    .test_mode(test_mode),
+    .active(bist_active),
     .op_valid(op_valid),
     .op_write(op_write),
     .op_addr(op_addr),
