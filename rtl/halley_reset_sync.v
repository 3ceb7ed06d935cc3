module halley_reset_sync (
  input clk,
  input rst_n,
  input test_mode,
  output ready_en,
  output rst
);

  // test_mode keeps the clear off, so scan sets rst through the plain flops
  wire clear_n = rst_n | test_mode;

  reg release_meta;
  reg release_out;
  reg reset_delay;
  reg reset_out;

  // asynchronous assertion, synchronized release
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_meta <= 1'b0;
      release_out <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_out <= release_meta;
    end
  end

  // core reset, timed as an ordinary path
  always @(posedge clk) begin
    reset_delay <= ~release_out;
    reset_out <= reset_delay;
  end

  assign ready_en = release_out;
  assign rst = reset_out;

endmodule
