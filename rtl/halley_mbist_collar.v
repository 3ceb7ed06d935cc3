module halley_mbist_collar #(
  parameter WIDTH = 64
) (
  input clk,
  input rst,
  input op_valid,
  input op_write,
  input [7:0] op_addr,
  input [2:0] op_background,
  input op_invert,
  input op_clear,
  output sram_ce,
  output sram_we,
  output [7:0] sram_addr,
  output [WIDTH-1:0] sram_wdata,
  input [WIDTH-1:0] sram_rdata,
  output fail,
  output [7:0] fail_addr
);

  localparam [63:0] BACKGROUND_1 = 64'h5555555555555555;
  localparam [63:0] BACKGROUND_2 = 64'h3333333333333333;
  localparam [63:0] BACKGROUND_3 = 64'h0F0F0F0F0F0F0F0F;
  localparam [63:0] BACKGROUND_4 = 64'h00FF00FF00FF00FF;
  localparam [63:0] BACKGROUND_5 = 64'h0000FFFF0000FFFF;
  localparam [63:0] BACKGROUND_6 = 64'h00000000FFFFFFFF;

  function [WIDTH-1:0] pattern;
    input [2:0] background;
    input invert;
    reg [WIDTH-1:0] word;
    begin
      case (background)
        3'd1: word = BACKGROUND_1[WIDTH-1:0];
        3'd2: word = BACKGROUND_2[WIDTH-1:0];
        3'd3: word = BACKGROUND_3[WIDTH-1:0];
        3'd4: word = BACKGROUND_4[WIDTH-1:0];
        3'd5: word = BACKGROUND_5[WIDTH-1:0];
        3'd6: word = BACKGROUND_6[WIDTH-1:0];
        default: word = {WIDTH{1'b0}};
      endcase
      pattern = word ^ {WIDTH{invert}};
    end
  endfunction

  // operation register, drives the macro
  reg issue_ce;
  reg issue_we;
  reg issue_clear;
  reg [7:0] issue_addr;
  reg [2:0] issue_background;
  reg issue_invert;

  always @(posedge clk) begin
    if (rst) begin
      issue_ce <= 1'b0;
      issue_we <= 1'b0;
      issue_clear <= 1'b0;
    end else begin
      issue_ce <= op_valid;
      issue_we <= op_valid & op_write;
      issue_clear <= op_clear & ~op_valid;
    end
  end

  always @(posedge clk) begin
    issue_addr <= op_addr;
    issue_background <= op_background;
    issue_invert <= op_invert;
  end

  assign sram_ce = issue_ce;
  assign sram_we = issue_we;
  assign sram_addr = issue_addr;
  assign sram_wdata = pattern(issue_background, issue_invert);

  // read at the macro, data valid in the next cycle
  reg read_pending;
  reg [7:0] read_addr;
  reg [2:0] read_background;
  reg read_invert;

  always @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= issue_ce & ~issue_we;
  end

  always @(posedge clk) begin
    read_addr <= issue_addr;
    read_background <= issue_background;
    read_invert <= issue_invert;
  end

  // compare on capture and keep one flop per byte, so the pattern decode
  // overlaps the macro access and the read word needs no register.
  // rdata is defined only in the cycle after a read and is taken only then.
  localparam GROUPS = WIDTH / 8;

  wire [WIDTH-1:0] difference = sram_rdata ^ pattern(read_background, read_invert);
  wire [GROUPS-1:0] group_difference;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
      assign group_difference[group] = |difference[8*group +: 8];
    end
  endgenerate

  reg check_valid;
  reg [7:0] check_addr;
  reg [GROUPS-1:0] group_error;

  always @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= read_pending;
  end

  always @(posedge clk) begin
    check_addr <= read_addr;
    if (read_pending)
      group_error <= group_difference;
  end

  wire mismatch = |group_error;

  // first failing read
  reg fail_seen;
  reg [7:0] fail_address;

  always @(posedge clk) begin
    if (rst | issue_clear) begin
      fail_seen <= 1'b0;
      fail_address <= 8'd0;
    end else if (check_valid & mismatch & ~fail_seen) begin
      fail_seen <= 1'b1;
      fail_address <= check_addr;
    end
  end

  assign fail = fail_seen;
  assign fail_addr = fail_address;

endmodule
