module halley_slice #(
  parameter MATCH_LATENCY = 4
) (
  input clk,
  input rst,
  input test_mode,

  input ing_grant,
  input egr_grant,
  input [3:0] ing_table,
  input [3:0] egr_table,
  output req_valid,
  output req_thread,
  output [3:0] req_table,

  input res_valid,
  input res_hit,
  input [6:0] res_action,
  input [13:0] res_entry,
  output unexpected,
  output missing,

  input cfg_access,
  input cfg_write,
  input [7:0] cfg_addr,
  input [63:0] cfg_wdata,
  output [63:0] action_word,

  output hit_ing,
  output hit_egr,
  output [15:0] hit_above,
  output [7:0] next_table,

  output ptr_valid,
  output ptr_thread,
  output [7:0] ptr_instr,
  output [19:0] ptr_action,
  output [15:0] ptr_stats,
  output [13:0] ptr_meter,

  input bist_sel,
  input op_valid,
  input op_write,
  input [7:0] op_addr,
  input [2:0] op_background,
  input op_invert,
  input op_clear,
  output bist_fail,
  output [7:0] bist_fail_addr
);

  // the result is checked after its input register, one edge after
  // MATCH_LATENCY
  localparam LINE = MATCH_LATENCY + 1;

  // request register, north band
  reg req_valid_q;
  reg req_thread_q;
  reg [3:0] req_table_q;

  always @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      req_thread_q <= 1'b0;
      req_table_q <= 4'd0;
    end else begin
      req_valid_q <= ing_grant | egr_grant;
      req_thread_q <= egr_grant;
      req_table_q <= (ing_table & {4{ing_grant}}) | (egr_table & {4{egr_grant}});
    end
  end

  assign req_valid = req_valid_q;
  assign req_thread = req_thread_q;
  assign req_table = req_table_q;

  // expected results
  reg [LINE-1:0] expect_valid;
  reg [LINE-1:0] expect_thread;
  reg [4*LINE-1:0] expect_table;

  always @(posedge clk) begin
    if (rst)
      expect_valid <= {LINE{1'b0}};
    else
      expect_valid <= {expect_valid[LINE-2:0], req_valid_q};
  end

  always @(posedge clk) begin
    expect_thread <= {expect_thread[LINE-2:0], req_thread_q};
    expect_table <= {expect_table[4*LINE-5:0], req_table_q};
  end

  wire owed = expect_valid[LINE-1];
  wire owed_thread = expect_thread[LINE-1];
  wire [3:0] owed_table = expect_table[4*LINE-1 -: 4];

  // R0 result register, loaded from the pins every cycle
  reg r0_valid;
  reg r0_hit;
  reg [6:0] r0_action;
  reg [13:0] r0_entry;

  always @(posedge clk) begin
    r0_valid <= res_valid;
    r0_hit <= res_hit;
    r0_action <= res_action;
    r0_entry <= res_entry;
  end

  // result checks, a missing result counts as a miss
  wire hit = owed & r0_valid & r0_hit;

  reg unexpected_q;
  reg missing_q;

  always @(posedge clk) begin
    if (rst) begin
      unexpected_q <= 1'b0;
      missing_q <= 1'b0;
    end else begin
      unexpected_q <= r0_valid & ~owed;
      missing_q <= owed & ~r0_valid;
    end
  end

  assign unexpected = unexpected_q;
  assign missing = missing_q;

  // R1 action read, or the configuration access in the slot left free
  wire sram_ce = hit | cfg_access;
  wire sram_we = cfg_access & cfg_write;
  wire [7:0] sram_addr = cfg_access ? cfg_addr : {owed_thread, r0_action};
  wire [63:0] rdata;

  reg r1_hit;
  reg r1_read;
  reg r1_thread;
  reg [3:0] r1_table;
  reg [13:0] r1_entry;

  always @(posedge clk) begin
    if (rst) begin
      r1_hit <= 1'b0;
      r1_read <= 1'b0;
    end else begin
      r1_hit <= hit;
      r1_read <= sram_ce & ~sram_we;
    end
  end

  always @(posedge clk) begin
    r1_thread <= owed_thread;
    r1_table <= owed_table;
    r1_entry <= r0_entry;
  end

  wire action_bist_ce;
  wire action_bist_we;
  wire [7:0] action_bist_addr;
  wire [63:0] action_bist_wdata;

  halley_sram_action u_action_ram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(cfg_wdata),
    .bist_sel(bist_sel),
    .bist_ce(action_bist_ce),
    .bist_we(action_bist_we),
    .bist_addr(action_bist_addr),
    .bist_wdata(action_bist_wdata),
    .rdata(rdata)
  );

  halley_mbist_collar #(
    .WIDTH(64)
  ) u_action_collar (
    .clk(clk),
    .rst(rst),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_clear(op_clear),
    .sram_ce(action_bist_ce),
    .sram_we(action_bist_we),
    .sram_addr(action_bist_addr),
    .sram_wdata(action_bist_wdata),
    .sram_rdata(rdata),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  // R2 action word, taken only in the cycle after a read
  wire r2_clk;
  reg [63:0] word;
  reg r2_thread;
  reg [3:0] r2_table;
  reg [13:0] r2_entry;
  reg r2_hit;

  halley_clock_gate u_word_gate (
    .clk(clk),
    .enable(r1_read),
    .test_mode(test_mode),
    .gclk(r2_clk)
  );

  always @(posedge r2_clk) begin
    word <= rdata;
    r2_thread <= r1_thread;
    r2_table <= r1_table;
    r2_entry <= r1_entry;
  end

  always @(posedge clk) begin
    if (rst)
      r2_hit <= 1'b0;
    else
      r2_hit <= r1_hit;
  end

  assign action_word = word;

  // R3 pointers
  wire [15:0] action_base = word[31:16];
  wire [2:0] action_shift = word[34:32];
  wire [11:0] stats_base = word[46:35];
  wire [1:0] stats_shift = word[48:47];
  wire [11:0] meter_base = word[60:49];
  wire [1:0] meter_shift = word[62:61];

  wire [19:0] action_offset = {6'd0, r2_entry} << action_shift;
  wire [15:0] stats_offset = {2'd0, r2_entry} << stats_shift;
  wire [13:0] meter_offset = r2_entry << meter_shift;

  // the bases are aligned, so only the bits above the alignment are added
  wire [19:0] action_sum = {action_base + action_offset[19:4], action_offset[3:0]};
  wire [15:0] stats_sum = {stats_base + stats_offset[15:4], stats_offset[3:0]};
  wire [13:0] meter_sum = {meter_base + meter_offset[13:2], meter_offset[1:0]};

  wire r3_clk;
  reg r3_hit;
  reg r3_thread;
  reg [15:0] r3_above;
  reg [7:0] r3_next_table;
  reg [7:0] r3_instr;
  reg [19:0] r3_action;
  reg [15:0] r3_stats;
  reg [13:0] r3_meter;

  halley_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(r2_hit),
    .test_mode(test_mode),
    .gclk(r3_clk)
  );

  always @(posedge r3_clk) begin
    r3_thread <= r2_thread;
    r3_above <= 16'hFFFF << r2_table;
    r3_next_table <= word[7:0];
    r3_instr <= word[15:8];
    r3_action <= action_sum;
    r3_stats <= stats_sum;
    r3_meter <= meter_sum;
  end

  always @(posedge clk) begin
    if (rst)
      r3_hit <= 1'b0;
    else
      r3_hit <= r2_hit;
  end

  assign hit_ing = r3_hit & ~r3_thread;
  assign hit_egr = r3_hit & r3_thread;
  assign hit_above = r3_above;

  // R4 lane, beside resolution
  wire r4_clk;
  reg r4_hit;
  reg r4_thread;
  reg [7:0] r4_next_table;
  reg [7:0] r4_instr;
  reg [19:0] r4_action;
  reg [15:0] r4_stats;
  reg [13:0] r4_meter;

  halley_clock_gate u_lane_gate (
    .clk(clk),
    .enable(r3_hit),
    .test_mode(test_mode),
    .gclk(r4_clk)
  );

  always @(posedge r4_clk) begin
    r4_thread <= r3_thread;
    r4_next_table <= r3_next_table;
    r4_instr <= r3_instr;
    r4_action <= r3_action;
    r4_stats <= r3_stats;
    r4_meter <= r3_meter;
  end

  always @(posedge clk) begin
    if (rst)
      r4_hit <= 1'b0;
    else
      r4_hit <= r3_hit;
  end

  assign next_table = r4_next_table;

  // R5 lane output, south band
  wire r5_clk;
  reg r5_valid;
  reg r5_thread;
  reg [7:0] r5_instr;
  reg [19:0] r5_action;
  reg [15:0] r5_stats;
  reg [13:0] r5_meter;

  wire r5_load = r4_hit & ~rst;

  halley_clock_gate u_output_gate (
    .clk(clk),
    .enable(r4_hit | r5_valid | rst),
    .test_mode(test_mode),
    .gclk(r5_clk)
  );

  always @(posedge r5_clk) begin
    r5_valid <= r5_load;
    r5_thread <= r4_thread & r5_load;
    r5_instr <= r4_instr & {8{r5_load}};
    r5_action <= r4_action & {20{r5_load}};
    r5_stats <= r4_stats & {16{r5_load}};
    r5_meter <= r4_meter & {14{r5_load}};
  end

  assign ptr_valid = r5_valid;
  assign ptr_thread = r5_thread;
  assign ptr_instr = r5_instr;
  assign ptr_action = r5_action;
  assign ptr_stats = r5_stats;
  assign ptr_meter = r5_meter;

endmodule
