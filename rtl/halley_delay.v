module halley_delay #(
  parameter LENGTH = 10,
  parameter CONFIG = 0
) (
  input clk,
  input rst,
  input issue,
  input cfg,
  input [15:0] tag,
  input [15:0] pred,
  input [7:0] miss_default,
  output [LENGTH-1:0] stage_valid,
  output [LENGTH-1:0] stage_cfg,
  output out_valid,
  output out_cfg,
  output [15:0] out_tag,
  output [15:0] out_pred,
  output [7:0] out_default
);

  // the data shift every cycle and only the valid bit follows issue
  reg [LENGTH-1:0] valid_line;
  reg [16*LENGTH-1:0] tag_line;
  reg [16*LENGTH-1:0] pred_line;
  reg [8*LENGTH-1:0] default_line;

  always @(posedge clk) begin
    if (rst)
      valid_line <= {LENGTH{1'b0}};
    else
      valid_line <= {valid_line[LENGTH-2:0], issue};
  end

  always @(posedge clk) begin
    tag_line <= {tag_line[16*LENGTH-17:0], tag};
    pred_line <= {pred_line[16*LENGTH-17:0], pred};
    default_line <= {default_line[8*LENGTH-9:0], miss_default};
  end

  // packet flags, ingress only
  generate
    if (CONFIG != 0) begin : gen_packet
      reg [LENGTH-1:0] cfg_line;

      always @(posedge clk) begin
        cfg_line <= {cfg_line[LENGTH-2:0], cfg};
      end

      assign stage_cfg = cfg_line;
    end else begin : gen_context
      assign stage_cfg = {LENGTH{1'b0}};
    end
  endgenerate

  assign stage_valid = valid_line;
  assign out_valid = valid_line[LENGTH-1];
  assign out_cfg = stage_cfg[LENGTH-1];
  assign out_tag = tag_line[16*LENGTH-1 -: 16];
  assign out_pred = pred_line[16*LENGTH-1 -: 16];
  assign out_default = default_line[8*LENGTH-1 -: 8];

endmodule
