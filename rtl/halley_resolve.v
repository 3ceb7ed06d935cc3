module halley_resolve #(
  parameter SLICES = 16,
  parameter CONFIG = 0
) (
  input clk,
  input rst,
  input test_mode,
  input [SLICES-1:0] hit,
  input [16*SLICES-1:0] hit_above,
  input [8*SLICES-1:0] next_table,
  input ctx_valid,
  input ctx_cfg,
  input [15:0] ctx_tag,
  input [15:0] ctx_pred,
  input [7:0] ctx_default,
  input [7:0] reply_next_table,
  input [15:0] reply_pred,
  output out_valid,
  output out_cfg,
  output out_hit,
  output [15:0] out_tag,
  output [7:0] out_next_table,
  output [15:0] out_pred
);

  integer s;

  // R4 slices at the lowest hit table
  // each hit carries the tables at or above its own, so the union starts at
  // the lowest hit table and a slice whose own set covers it is a candidate
  reg [15:0] union_above;
  reg [SLICES-1:0] candidate;

  always @(*) begin
    union_above = 16'd0;
    for (s = 0; s < SLICES; s = s + 1)
      union_above = union_above | (hit_above[16*s +: 16] & {16{hit[s]}});
  end

  always @(*) begin
    for (s = 0; s < SLICES; s = s + 1)
      candidate[s] = hit[s] & ~|(union_above & ~hit_above[16*s +: 16]);
  end

  reg [SLICES-1:0] r4_candidate;
  reg r4_hit;

  always @(posedge clk) begin
    if (rst) begin
      r4_candidate <= {SLICES{1'b0}};
      r4_hit <= 1'b0;
    end else begin
      r4_candidate <= candidate;
      r4_hit <= |hit;
    end
  end

  // R5 lowest candidate slice and the output register
  reg [SLICES-1:0] slices_below;
  reg [7:0] winner_next_table;

  always @(*) begin
    slices_below[0] = 1'b0;
    for (s = 1; s < SLICES; s = s + 1)
      slices_below[s] = slices_below[s-1] | r4_candidate[s-1];
  end

  wire [SLICES-1:0] winner = r4_candidate & ~slices_below;

  always @(*) begin
    winner_next_table = 8'd0;
    for (s = 0; s < SLICES; s = s + 1)
      winner_next_table = winner_next_table | (next_table[8*s +: 8] & {8{winner[s]}});
  end

  wire load = ctx_valid & ~rst;
  wire packet = (CONFIG != 0) & ctx_cfg;
  wire context_hit = r4_hit & ~packet;
  wire [7:0] context_next_table = r4_hit ? winner_next_table : ctx_default;
  wire [7:0] resolved_next_table = packet ? reply_next_table : context_next_table;
  wire [15:0] resolved_pred = packet ? reply_pred : ctx_pred;

  wire out_clk;
  reg out_valid_q;
  reg out_hit_q;
  reg [15:0] out_tag_q;
  reg [7:0] out_next_table_q;
  reg [15:0] out_pred_q;

  halley_clock_gate u_output_gate (
    .clk(clk),
    .enable(ctx_valid | out_valid_q | rst),
    .test_mode(test_mode),
    .gclk(out_clk)
  );

  always @(posedge out_clk) begin
    out_valid_q <= load;
    out_hit_q <= context_hit & load;
    out_tag_q <= ctx_tag & {16{load}};
    out_next_table_q <= resolved_next_table & {8{load}};
    out_pred_q <= resolved_pred & {16{load}};
  end

  assign out_valid = out_valid_q;
  // reply flag, ingress only
  generate
    if (CONFIG != 0) begin : gen_packet
      reg out_cfg_q;

      always @(posedge out_clk) begin
        out_cfg_q <= packet & load;
      end

      assign out_cfg = out_cfg_q;
    end else begin : gen_context
      assign out_cfg = 1'b0;
    end
  endgenerate
  assign out_hit = out_hit_q;
  assign out_tag = out_tag_q;
  assign out_next_table = out_next_table_q;
  assign out_pred = out_pred_q;

endmodule
