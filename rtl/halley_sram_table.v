module halley_sram_table (
  input clk,
  input ce,
  input we,
  input [7:0] addr,
  input [31:0] wdata,
  input bist_sel,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input [31:0] bist_wdata,
  output [31:0] rdata
);

  wire macro_ce = bist_sel ? bist_ce : ce;
  wire macro_we = bist_sel ? bist_we : we;
  wire [7:0] macro_addr = bist_sel ? bist_addr : addr;
  wire [31:0] macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram7_256x32 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
