(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  output [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
  output [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);
endmodule
