`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD_NS = 0.68;
  localparam real TCK_HALF_NS = 10.0;
  localparam int RESET_EDGES = 4;
  localparam real TRST_NS = 20.0;
  localparam int RUN_EDGES = 100;
  localparam int CREDITS = 3;

  `include "halley_ports.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  bit tck_running;

  initial begin
    #(3.1);
    forever begin
      if (tck_running) begin
        #(TCK_HALF_NS) tck = 1'b1;
        #(TCK_HALF_NS) tck = 1'b0;
      end else begin
        #(1.0);
      end
    end
  end

  // what is checked, and from when

  typedef struct packed {
    logic         in_ing_ready;
    logic         in_egr_ready;
    logic         out_ing_valid;
    logic         out_ing_cfg;
    logic         out_egr_valid;
    logic [S-1:0] out_ptr_valid;
    logic [S-1:0] slice_req_valid;
  } control_t;

  typedef struct packed {
    logic [15:0]   out_ing_tag;
    logic [7:0]    out_ing_next_table;
    logic [15:0]   out_ing_pred;
    logic          out_ing_hit;
    logic [15:0]   out_egr_tag;
    logic [7:0]    out_egr_next_table;
    logic [15:0]   out_egr_pred;
    logic          out_egr_hit;
    logic [S-1:0]  out_ptr_thread;
    logic [8*S-1:0] out_ptr_instr;
    logic [20*S-1:0] out_ptr_action;
    logic [16*S-1:0] out_ptr_stats;
    logic [14*S-1:0] out_ptr_meter;
    logic [S-1:0]  slice_req_thread;
    logic [4*S-1:0] slice_req_table;
  } fields_t;

  control_t control;
  fields_t fields;

  assign control = '{in_ing_ready, in_egr_ready, out_ing_valid, out_ing_cfg, out_egr_valid, out_ptr_valid,
                     slice_req_valid};
  assign fields = '{out_ing_tag, out_ing_next_table, out_ing_pred, out_ing_hit, out_egr_tag,
                    out_egr_next_table, out_egr_pred, out_egr_hit, out_ptr_thread, out_ptr_instr,
                    out_ptr_action, out_ptr_stats, out_ptr_meter, slice_req_thread, slice_req_table};

  int errors;
  int checked;
  int edge_count;
  int fall_edge = -1;
  int rise_edge = -1;
  bit trst_applied;
  bit ready_seen [2];
  string skip = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic string describe(control_t value);
    return $sformatf("ready %b%b, out valid %b%b cfg %b, out_ptr_valid %b, slice_req_valid %b",
                     value.in_ing_ready, value.in_egr_ready, value.out_ing_valid, value.out_egr_valid,
                     value.out_ing_cfg, value.out_ptr_valid, value.slice_req_valid);
  endfunction

  // strobe late in each cycle, when every flop has settled
  always @(posedge clk) begin
    edge_count++;
    #(0.8 * PERIOD_NS);
    if (fall_edge >= 0 && rst_n === 1'b0 && (in_ing_ready !== 1'b0 || in_egr_ready !== 1'b0))
      fail($sformatf("ready %b%b while rst_n is low", in_ing_ready, in_egr_ready));
    if (trst_applied && tdo_en !== 1'b0)
      fail($sformatf("tdo_en is %b after trst_n", tdo_en));
    if (fall_edge >= 0 && edge_count >= fall_edge + 2) begin
      checked++;
      if ($isunknown(control)) fail($sformatf("unknown control output: %s", describe(control)));
      if ($isunknown(fields)) fail("unknown output field");
      if ({control.out_ing_valid, control.out_ing_cfg, control.out_egr_valid, control.out_ptr_valid,
           control.slice_req_valid} !== '0)
        fail($sformatf("output driven with no traffic: %s", describe(control)));
      else if (fields !== '0)
        fail("output field not 0 while its valid is low");
      if (edge_count < rise_edge + 4)
        if (control.in_ing_ready !== 1'b0 || control.in_egr_ready !== 1'b0)
          fail($sformatf("ready %b%b before the core reset was released", control.in_ing_ready,
                         control.in_egr_ready));
      if (control.in_ing_ready === 1'b1) ready_seen[0] = 1;
      if (control.in_egr_ready === 1'b1) ready_seen[1] = 1;
    end
  end

  initial begin
    real start;
    void'($value$plusargs("skip=%s", skip));
    start = $realtime;

    // a few cycles from X with both resets high, then both low at once for their shortest
    // lengths: four edges of clk, and 20 ns with tms high
    repeat (3) @(posedge clk);
    #(0.3 * PERIOD_NS);
    fall_edge = edge_count + 1;
    rise_edge = fall_edge + RESET_EDGES;
    fork
      begin
        if (skip != "rst_n") rst_n = 1'b0;
        repeat (RESET_EDGES) @(posedge clk);
        #(0.5 * PERIOD_NS);
        rst_n = 1'b1;
      end
      begin
        if (skip != "trst_n") trst_n = 1'b0;
        #(0.1);
        trst_applied = skip != "trst_n";
        #(TRST_NS - 0.1);
        trst_n = 1'b1;
        tck_running = 1;
      end
    join

    // credits after the fifth edge past the release, then the links must open
    wait (edge_count >= rise_edge + 5);
    @(posedge clk);
    #(0.2 * PERIOD_NS);
    out_ing_credit = 1'b1;
    out_egr_credit = 1'b1;
    repeat (CREDITS) @(posedge clk);
    #(0.2 * PERIOD_NS);
    out_ing_credit = 1'b0;
    out_egr_credit = 1'b0;
    while (edge_count < fall_edge + RUN_EDGES) @(posedge clk);
    #(PERIOD_NS);

    if (!ready_seen[0] || !ready_seen[1])
      fail($sformatf("ready never rose after reset and %0d credits (ingress %b, egress %b)", CREDITS,
                     ready_seen[0], ready_seen[1]));
    if (checked == 0) fail("nothing was checked");
    $display("reset: %0d cycles checked after the core reset, %0d errors, %0.1f ns simulated", checked,
             errors, $realtime - start);
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end
    $display("RESET FAIL");
    $fatal(1, "%0d errors", errors);
  end

endmodule
