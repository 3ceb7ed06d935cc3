module halley_clock_gate (
  input clk,
  input enable,
  input test_mode,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(enable),
    .SE(test_mode),
    .CLK(clk)
  );

endmodule
