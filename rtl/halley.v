module halley #(
  parameter SLICES = 20,
  parameter [31:0] IDCODE = 32'h14854001
) (
  input in_ing_valid,
  output in_ing_ready,
  input in_ing_cfg,
  input [15:0] in_ing_tag,
  input [7:0] in_ing_next_table,
  input [15:0] in_ing_pred,
  input in_egr_valid,
  output in_egr_ready,
  input [15:0] in_egr_tag,
  input [7:0] in_egr_next_table,
  input [15:0] in_egr_pred,
  input rst_n,
  input clk,

  output [SLICES-1:0] slice_req_valid,
  output [SLICES-1:0] slice_req_thread,
  output [4*SLICES-1:0] slice_req_table,
  input [SLICES-1:0] slice_res_valid,
  input [SLICES-1:0] slice_res_hit,
  input [7*SLICES-1:0] slice_res_action,
  input [14*SLICES-1:0] slice_res_entry,

  output out_ing_valid,
  output out_ing_cfg,
  output [15:0] out_ing_tag,
  output [7:0] out_ing_next_table,
  output [15:0] out_ing_pred,
  output out_ing_hit,
  input out_ing_credit,
  output out_egr_valid,
  output [15:0] out_egr_tag,
  output [7:0] out_egr_next_table,
  output [15:0] out_egr_pred,
  output out_egr_hit,
  input out_egr_credit,
  output [SLICES-1:0] out_ptr_valid,
  output [SLICES-1:0] out_ptr_thread,
  output [8*SLICES-1:0] out_ptr_instr,
  output [20*SLICES-1:0] out_ptr_action,
  output [16*SLICES-1:0] out_ptr_stats,
  output [14*SLICES-1:0] out_ptr_meter,

  input tck,
  input tms,
  input tdi,
  output tdo,
  input trst_n,
  output tdo_en,
  input test_mode,
  input scan_en,
  input [23:0] scan_in,
  output [23:0] scan_out
);

  localparam MATCH_LATENCY = 4;
  localparam LENGTH = MATCH_LATENCY + 6;
  localparam MACROS = SLICES + 2;

  genvar s;

  // reset
  wire ready_en;
  wire rst;

  halley_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ready_en(ready_en),
    .rst(rst)
  );

  // memory BIST
  wire bist_run;
  wire bist_start;
  wire bist_idle;
  wire bist_hold;
  wire bist_sel;
  wire bist_done;
  wire op_valid;
  wire op_write;
  wire [7:0] op_addr;
  wire [2:0] op_background;
  wire op_invert;
  wire op_clear;
  wire [MACROS-1:0] macro_fail;
  wire [8*MACROS-1:0] macro_fail_addr;
  wire [9*MACROS-1:0] bist_status;

  halley_sync u_bist_start_sync (
    .clk(clk),
    .d(bist_run),
    .q(bist_start)
  );

  halley_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst(rst),
    .start(bist_start),
    .idle(bist_idle),
    .hold(bist_hold),
    .bist_sel(bist_sel),
    .done(bist_done),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_clear(op_clear)
  );

  generate
    for (s = 0; s < MACROS; s = s + 1) begin : gen_status
      assign bist_status[9*s +: 9] = {macro_fail_addr[8*s +: 8], macro_fail[s]};
    end
  endgenerate

  halley_tap #(
    .IDCODE(IDCODE),
    .STATUS_BITS(9*MACROS)
  ) u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .clk(clk),
    .test_mode(test_mode),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_status(bist_status)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = 24'd0;

  // configuration wires
  wire ing_block;
  wire egr_block;
  wire ing_ready_state;
  wire egr_ready_state;
  wire ing_overflow;
  wire egr_overflow;
  wire ing_busy;
  wire egr_busy;
  wire cfg_accept;
  wire [15:0] cfg_tag;
  wire [7:0] cfg_next_table;
  wire [15:0] cfg_data;
  wire [7:0] reply_next_table;
  wire [15:0] reply_pred;
  wire ing_table_ce;
  wire egr_table_ce;
  wire table_we;
  wire [7:0] table_addr;
  wire [31:0] table_wdata;
  wire [31:0] ing_table_word;
  wire [31:0] egr_table_word;
  wire [SLICES-1:0] ing_map_enable;
  wire [4*SLICES-1:0] ing_map_table;
  wire [SLICES-1:0] egr_map_enable;
  wire [4*SLICES-1:0] egr_map_table;
  wire [SLICES-1:0] cfg_mask;
  wire [SLICES-1:0] action_access;
  wire action_write;
  wire [7:0] action_addr;
  wire [63:0] action_wdata;
  wire [64*SLICES-1:0] action_word;
  wire [SLICES-1:0] unexpected;
  wire [SLICES-1:0] missing;

  // arbiter wires
  wire ing_head_valid;
  wire [SLICES-1:0] ing_head_mask;
  wire ing_head_cfg;
  wire [4*SLICES-1:0] ing_head_table;
  wire [15:0] ing_head_tag;
  wire [15:0] ing_head_pred;
  wire [7:0] ing_head_default;
  wire egr_head_valid;
  wire [SLICES-1:0] egr_head_mask;
  wire egr_head_cfg;
  wire [4*SLICES-1:0] egr_head_table;
  wire [15:0] egr_head_tag;
  wire [15:0] egr_head_pred;
  wire [7:0] egr_head_default;
  wire ing_issue;
  wire egr_issue;
  wire [SLICES-1:0] ing_grant;
  wire [SLICES-1:0] egr_grant;

  // front ends
  wire egr_cfg_accept;
  wire [15:0] egr_cfg_tag;
  wire [7:0] egr_cfg_next_table;
  wire [15:0] egr_cfg_data;

  halley_front #(
    .SLICES(SLICES),
    .CONFIG(1)
  ) u_front_ing (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .ready_en(ready_en),
    .in_valid(in_ing_valid),
    .in_cfg(in_ing_cfg),
    .in_tag(in_ing_tag),
    .in_next_table(in_ing_next_table),
    .in_pred(in_ing_pred),
    .in_ready(in_ing_ready),
    .credit(out_ing_credit),
    .hold(bist_hold),
    .block(ing_block),
    .ready_state(ing_ready_state),
    .credit_overflow(ing_overflow),
    .busy(ing_busy),
    .cfg_accept(cfg_accept),
    .cfg_tag(cfg_tag),
    .cfg_next_table(cfg_next_table),
    .cfg_data(cfg_data),
    .table_ce(ing_table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_word(ing_table_word),
    .map_enable(ing_map_enable),
    .map_table(ing_map_table),
    .cfg_mask(cfg_mask),
    .head_valid(ing_head_valid),
    .head_mask(ing_head_mask),
    .head_cfg(ing_head_cfg),
    .head_table(ing_head_table),
    .head_tag(ing_head_tag),
    .head_pred(ing_head_pred),
    .head_default(ing_head_default),
    .issue(ing_issue),
    .bist_sel(bist_sel),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_clear(op_clear),
    .bist_fail(macro_fail[0]),
    .bist_fail_addr(macro_fail_addr[7:0])
  );

  halley_front #(
    .SLICES(SLICES),
    .CONFIG(0)
  ) u_front_egr (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .ready_en(ready_en),
    .in_valid(in_egr_valid),
    .in_cfg(1'b0),
    .in_tag(in_egr_tag),
    .in_next_table(in_egr_next_table),
    .in_pred(in_egr_pred),
    .in_ready(in_egr_ready),
    .credit(out_egr_credit),
    .hold(bist_hold),
    .block(egr_block),
    .ready_state(egr_ready_state),
    .credit_overflow(egr_overflow),
    .busy(egr_busy),
    .cfg_accept(egr_cfg_accept),
    .cfg_tag(egr_cfg_tag),
    .cfg_next_table(egr_cfg_next_table),
    .cfg_data(egr_cfg_data),
    .table_ce(egr_table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_word(egr_table_word),
    .map_enable(egr_map_enable),
    .map_table(egr_map_table),
    .cfg_mask({SLICES{1'b0}}),
    .head_valid(egr_head_valid),
    .head_mask(egr_head_mask),
    .head_cfg(egr_head_cfg),
    .head_table(egr_head_table),
    .head_tag(egr_head_tag),
    .head_pred(egr_head_pred),
    .head_default(egr_head_default),
    .issue(egr_issue),
    .bist_sel(bist_sel),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_clear(op_clear),
    .bist_fail(macro_fail[1]),
    .bist_fail_addr(macro_fail_addr[15:8])
  );

  halley_arbiter #(
    .SLICES(SLICES)
  ) u_arbiter (
    .clk(clk),
    .rst(rst),
    .ing_valid(ing_head_valid),
    .ing_mask(ing_head_mask),
    .ing_cfg(ing_head_cfg),
    .egr_valid(egr_head_valid),
    .egr_mask(egr_head_mask),
    .ing_issue(ing_issue),
    .egr_issue(egr_issue),
    .ing_grant(ing_grant),
    .egr_grant(egr_grant)
  );

  // context delay lines
  wire [LENGTH-1:0] ing_stage_valid;
  wire [LENGTH-1:0] ing_stage_cfg;
  wire ing_ctx_valid;
  wire ing_ctx_cfg;
  wire [15:0] ing_ctx_tag;
  wire [15:0] ing_ctx_pred;
  wire [7:0] ing_ctx_default;
  wire [LENGTH-1:0] egr_stage_valid;
  wire [LENGTH-1:0] egr_stage_cfg;
  wire egr_ctx_valid;
  wire egr_ctx_cfg;
  wire [15:0] egr_ctx_tag;
  wire [15:0] egr_ctx_pred;
  wire [7:0] egr_ctx_default;

  halley_delay #(
    .LENGTH(LENGTH),
    .CONFIG(1)
  ) u_delay_ing (
    .clk(clk),
    .rst(rst),
    .issue(ing_issue),
    .cfg(ing_head_cfg),
    .tag(ing_head_tag),
    .pred(ing_head_pred),
    .miss_default(ing_head_default),
    .stage_valid(ing_stage_valid),
    .stage_cfg(ing_stage_cfg),
    .out_valid(ing_ctx_valid),
    .out_cfg(ing_ctx_cfg),
    .out_tag(ing_ctx_tag),
    .out_pred(ing_ctx_pred),
    .out_default(ing_ctx_default)
  );

  halley_delay #(
    .LENGTH(LENGTH),
    .CONFIG(0)
  ) u_delay_egr (
    .clk(clk),
    .rst(rst),
    .issue(egr_issue),
    .cfg(egr_head_cfg),
    .tag(egr_head_tag),
    .pred(egr_head_pred),
    .miss_default(egr_head_default),
    .stage_valid(egr_stage_valid),
    .stage_cfg(egr_stage_cfg),
    .out_valid(egr_ctx_valid),
    .out_cfg(egr_ctx_cfg),
    .out_tag(egr_ctx_tag),
    .out_pred(egr_ctx_pred),
    .out_default(egr_ctx_default)
  );

  // match slices
  wire [SLICES-1:0] hit_ing;
  wire [SLICES-1:0] hit_egr;
  wire [16*SLICES-1:0] hit_above;
  wire [8*SLICES-1:0] slice_next_table;

  generate
    for (s = 0; s < SLICES; s = s + 1) begin : gen_slice
      halley_slice #(
        .MATCH_LATENCY(MATCH_LATENCY)
      ) u_slice (
        .clk(clk),
        .rst(rst),
        .test_mode(test_mode),
        .ing_grant(ing_grant[s]),
        .egr_grant(egr_grant[s]),
        .ing_table(ing_head_table[4*s +: 4]),
        .egr_table(egr_head_table[4*s +: 4]),
        .req_valid(slice_req_valid[s]),
        .req_thread(slice_req_thread[s]),
        .req_table(slice_req_table[4*s +: 4]),
        .res_valid(slice_res_valid[s]),
        .res_hit(slice_res_hit[s]),
        .res_action(slice_res_action[7*s +: 7]),
        .res_entry(slice_res_entry[14*s +: 14]),
        .unexpected(unexpected[s]),
        .missing(missing[s]),
        .cfg_access(action_access[s]),
        .cfg_write(action_write),
        .cfg_addr(action_addr),
        .cfg_wdata(action_wdata),
        .action_word(action_word[64*s +: 64]),
        .hit_ing(hit_ing[s]),
        .hit_egr(hit_egr[s]),
        .hit_above(hit_above[16*s +: 16]),
        .next_table(slice_next_table[8*s +: 8]),
        .ptr_valid(out_ptr_valid[s]),
        .ptr_thread(out_ptr_thread[s]),
        .ptr_instr(out_ptr_instr[8*s +: 8]),
        .ptr_action(out_ptr_action[20*s +: 20]),
        .ptr_stats(out_ptr_stats[16*s +: 16]),
        .ptr_meter(out_ptr_meter[14*s +: 14]),
        .bist_sel(bist_sel),
        .op_valid(op_valid),
        .op_write(op_write),
        .op_addr(op_addr),
        .op_background(op_background),
        .op_invert(op_invert),
        .op_clear(op_clear),
        .bist_fail(macro_fail[2+s]),
        .bist_fail_addr(macro_fail_addr[8*(2+s) +: 8])
      );
    end
  endgenerate

  // resolution and outputs
  halley_resolve #(
    .SLICES(SLICES),
    .CONFIG(1)
  ) u_resolve_ing (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .hit(hit_ing),
    .hit_above(hit_above),
    .next_table(slice_next_table),
    .ctx_valid(ing_ctx_valid),
    .ctx_cfg(ing_ctx_cfg),
    .ctx_tag(ing_ctx_tag),
    .ctx_pred(ing_ctx_pred),
    .ctx_default(ing_ctx_default),
    .reply_next_table(reply_next_table),
    .reply_pred(reply_pred),
    .out_valid(out_ing_valid),
    .out_cfg(out_ing_cfg),
    .out_hit(out_ing_hit),
    .out_tag(out_ing_tag),
    .out_next_table(out_ing_next_table),
    .out_pred(out_ing_pred)
  );

  wire egr_out_cfg;

  halley_resolve #(
    .SLICES(SLICES),
    .CONFIG(0)
  ) u_resolve_egr (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .hit(hit_egr),
    .hit_above(hit_above),
    .next_table(slice_next_table),
    .ctx_valid(egr_ctx_valid),
    .ctx_cfg(egr_ctx_cfg),
    .ctx_tag(egr_ctx_tag),
    .ctx_pred(egr_ctx_pred),
    .ctx_default(egr_ctx_default),
    .reply_next_table(8'd0),
    .reply_pred(16'd0),
    .out_valid(out_egr_valid),
    .out_cfg(egr_out_cfg),
    .out_hit(out_egr_hit),
    .out_tag(out_egr_tag),
    .out_next_table(out_egr_next_table),
    .out_pred(out_egr_pred)
  );

  // configuration
  halley_config #(
    .SLICES(SLICES),
    .MATCH_LATENCY(MATCH_LATENCY)
  ) u_config (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .cfg_accept(cfg_accept),
    .cfg_tag(cfg_tag),
    .cfg_next_table(cfg_next_table),
    .cfg_data(cfg_data),
    .reply_next_table(reply_next_table),
    .reply_pred(reply_pred),
    .ing_ready_state(ing_ready_state),
    .egr_ready_state(egr_ready_state),
    .ing_block(ing_block),
    .egr_block(egr_block),
    .ing_table_ce(ing_table_ce),
    .egr_table_ce(egr_table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .ing_table_word(ing_table_word),
    .egr_table_word(egr_table_word),
    .ing_map_enable(ing_map_enable),
    .ing_map_table(ing_map_table),
    .egr_map_enable(egr_map_enable),
    .egr_map_table(egr_map_table),
    .cfg_mask(cfg_mask),
    .action_access(action_access),
    .action_write(action_write),
    .action_addr(action_addr),
    .action_wdata(action_wdata),
    .action_word(action_word),
    .unexpected(unexpected),
    .missing(missing),
    .ing_overflow(ing_overflow),
    .egr_overflow(egr_overflow),
    .ing_busy(ing_busy),
    .egr_busy(egr_busy),
    .ing_stage_valid(ing_stage_valid),
    .ing_stage_cfg(ing_stage_cfg),
    .egr_stage_valid(egr_stage_valid),
    .ing_out_valid(out_ing_valid),
    .ing_out_cfg(out_ing_cfg),
    .egr_out_valid(out_egr_valid),
    .idle(bist_idle)
  );

endmodule
