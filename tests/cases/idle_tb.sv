`timescale 1ns/1ps

module idle_tb;

  localparam real TCK_HALF_NS = 10.0;
  localparam int RESET_EDGES = 8;
  localparam int INITIAL_CREDITS = 40;
  localparam int SETTLE_EDGES = 200;

  `include "halley_ports.svh"

  real period_ns = 0.625;
  int period_ps;
  int window_edges = 800;
  string vcd = "";

  initial begin
    if ($value$plusargs("period_ps=%d", period_ps)) period_ns = period_ps / 1000.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // tck runs as in the bench's workload, with tms high
  initial begin
    #(7.37);
    forever begin
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
    end
  end

  int edge_count;
  int errors;
  int checked;
  bit in_window;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // The links stay open and nothing leaves the block in the window. The
  // strobe comes before the window's closing quarter period, so the last
  // edge is checked too.
  always @(posedge clk) begin
    edge_count++;
    if (in_window) begin
      #(0.2 * period_ns);
      checked++;
      if (in_ing_ready !== 1'b1 || in_egr_ready !== 1'b1)
        fail($sformatf("ready %b%b in the idle window", in_ing_ready, in_egr_ready));
      if ({out_ing_valid, out_egr_valid} !== 2'b00 || out_ptr_valid !== '0 || slice_req_valid !== '0)
        fail($sformatf("output valid in the idle window: out %b%b, out_ptr_valid %b, slice_req_valid %b",
                       out_ing_valid, out_egr_valid, out_ptr_valid, slice_req_valid));
      if (tdo_en !== 1'b0)
        fail($sformatf("tdo_en is %b in the idle window", tdo_en));
    end
  end

  initial begin
    real start_ns;
    real end_ns;
    int release_edge;
    void'($value$plusargs("window_edges=%d", window_edges));
    void'($value$plusargs("vcd=%s", vcd));

    // both resets as the bench's power-up gives them
    #(0.1);
    rst_n = 1'b0;
    #(0.1);
    trst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    fork
      begin
        #(25.0);
        trst_n = 1'b1;
      end
      begin
        // the next stage returns its initial credits from the fifth edge on
        wait (edge_count >= release_edge + 5);
        @(posedge clk);
        #(0.2 * period_ns);
        out_ing_credit = 1'b1;
        out_egr_credit = 1'b1;
        repeat (INITIAL_CREDITS) @(posedge clk);
        #(0.2 * period_ns);
        out_ing_credit = 1'b0;
        out_egr_credit = 1'b0;
      end
    join
    repeat (SETTLE_EDGES) @(posedge clk);

    // the window starts and ends a quarter period after a rising edge, so it
    // holds whole clock periods
    #(0.25 * period_ns);
    start_ns = $realtime;
    in_window = 1;
    // +offer puts one context on the ingress link, which the checks must catch
    if ($test$plusargs("offer")) fork
      begin
        in_ing_valid = 1'b1;
        @(posedge clk);
        #(0.2 * period_ns);
        in_ing_valid = 1'b0;
      end
    join_none
    if (vcd != "") begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
    end
    repeat (window_edges) @(posedge clk);
    #(0.25 * period_ns);
    end_ns = $realtime;
    if (vcd != "") begin
      $dumpall;
      $dumpflush;
    end
    in_window = 0;

    if (checked != window_edges) fail($sformatf("%0d of %0d window edges checked", checked, window_edges));
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", end_ns);
    $display("idle: %0d edges in the window, %0d checked, %0d errors", window_edges, checked, errors);
    if (errors == 0) begin
      $display("IDLE PASS");
      $finish;
    end
    $display("IDLE FAIL");
    $fatal(1, "%0d errors", errors);
  end

endmodule
