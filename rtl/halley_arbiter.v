module halley_arbiter #(
  parameter SLICES = 16
) (
  input clk,
  input rst,
  input ing_valid,
  input [SLICES-1:0] ing_mask,
  input ing_cfg,
  input egr_valid,
  input [SLICES-1:0] egr_mask,
  output ing_issue,
  output egr_issue,
  output [SLICES-1:0] ing_grant,
  output [SLICES-1:0] egr_grant
);

  // 1 while ingress holds priority
  reg ing_priority;

  // the masks are 0 while their heads are empty
  wire overlap = |(ing_mask & egr_mask);

  assign ing_issue = ing_valid & (~overlap | ing_priority);
  assign egr_issue = egr_valid & (~overlap | ~ing_priority);

  // a configuration packet takes its slice without a match request
  assign ing_grant = ing_mask & {SLICES{ing_issue & ~ing_cfg}};
  assign egr_grant = egr_mask & {SLICES{egr_issue}};

  always @(posedge clk) begin
    if (rst)
      ing_priority <= 1'b1;
    else if (overlap)
      ing_priority <= ~ing_priority;
  end

endmodule
