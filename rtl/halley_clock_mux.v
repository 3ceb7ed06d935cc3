module halley_clock_mux (
  input clk_func,
  input clk_test,
  input select,
  output clk_out
);

  wire select_n;

  // not glitch-free, which is safe because select is static in each mode
  INVx1_ASAP7_75t_R u_select_inv (
    .Y(select_n),
    .A(select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_test),
    .B2(select)
  );

endmodule
