`timescale 1ns/1ps

// The reference sits beside the netlist under test, never shifts, and has its
// registers loaded by name. A flop whose reference value is X after capture (SRAM read
// data after a cycle without a read) is counted and skipped, up to +unknown_limit percent.

module scan_capture_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 1024;
  localparam real PERIOD_NS = 5.0;
  localparam real TCK_HALF_NS = 10.0;

  `include "halley_ports.svh"

  // reading by name in both designs, depositing into the SRAM models, and the arrays used
  `include "capture_access.svh"

  // reference, with its own test_mode, clock and outputs, and the two ports through which
  // the bench sets its scan registers

  logic             ref_test_mode = 1'b1;
  logic             ref_clock_on = 1'b1;
  logic             ref_load_clock = 1'b0;
  wire              ref_clk = clk & ref_clock_on | ref_load_clock;  // ref_clock_on changes only while clk is low
  wire              ref_in_ing_ready;
  wire              ref_in_egr_ready;
  wire  [S-1:0]     ref_slice_req_valid;
  wire  [S-1:0]     ref_slice_req_thread;
  wire  [4*S-1:0]   ref_slice_req_table;
  wire              ref_out_ing_valid;
  wire              ref_out_ing_cfg;
  wire  [15:0]      ref_out_ing_tag;
  wire  [7:0]       ref_out_ing_next_table;
  wire  [15:0]      ref_out_ing_pred;
  wire              ref_out_ing_hit;
  wire              ref_out_egr_valid;
  wire  [15:0]      ref_out_egr_tag;
  wire  [7:0]       ref_out_egr_next_table;
  wire  [15:0]      ref_out_egr_pred;
  wire              ref_out_egr_hit;
  wire  [S-1:0]     ref_out_ptr_valid;
  wire  [S-1:0]     ref_out_ptr_thread;
  wire  [8*S-1:0]   ref_out_ptr_instr;
  wire  [20*S-1:0]  ref_out_ptr_action;
  wire  [16*S-1:0]  ref_out_ptr_stats;
  wire  [14*S-1:0]  ref_out_ptr_meter;
  wire              ref_tdo;
  wire              ref_tdo_en;
  wire  [23:0]      ref_scan_out;
  logic                 capture_set = 1'b0;
  logic [MAP_FLOPS-1:0] capture_load;

  halley_reference reference (
    .capture_set(capture_set), .capture_load(capture_load),
    .clk(ref_clk), .rst_n(rst_n),
    .in_ing_valid(in_ing_valid), .in_ing_ready(ref_in_ing_ready), .in_ing_cfg(in_ing_cfg),
    .in_ing_tag(in_ing_tag), .in_ing_next_table(in_ing_next_table), .in_ing_pred(in_ing_pred),
    .in_egr_valid(in_egr_valid), .in_egr_ready(ref_in_egr_ready), .in_egr_tag(in_egr_tag),
    .in_egr_next_table(in_egr_next_table), .in_egr_pred(in_egr_pred),
    .slice_req_valid(ref_slice_req_valid), .slice_req_thread(ref_slice_req_thread),
    .slice_req_table(ref_slice_req_table),
    .slice_res_valid(slice_res_valid), .slice_res_hit(slice_res_hit),
    .slice_res_action(slice_res_action), .slice_res_entry(slice_res_entry),
    .out_ing_valid(ref_out_ing_valid), .out_ing_cfg(ref_out_ing_cfg), .out_ing_tag(ref_out_ing_tag),
    .out_ing_next_table(ref_out_ing_next_table), .out_ing_pred(ref_out_ing_pred),
    .out_ing_hit(ref_out_ing_hit), .out_ing_credit(out_ing_credit),
    .out_egr_valid(ref_out_egr_valid), .out_egr_tag(ref_out_egr_tag),
    .out_egr_next_table(ref_out_egr_next_table), .out_egr_pred(ref_out_egr_pred),
    .out_egr_hit(ref_out_egr_hit), .out_egr_credit(out_egr_credit),
    .out_ptr_valid(ref_out_ptr_valid), .out_ptr_thread(ref_out_ptr_thread),
    .out_ptr_instr(ref_out_ptr_instr), .out_ptr_action(ref_out_ptr_action),
    .out_ptr_stats(ref_out_ptr_stats), .out_ptr_meter(ref_out_ptr_meter),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(ref_tdo), .trst_n(trst_n), .tdo_en(ref_tdo_en),
    .test_mode(ref_test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(ref_scan_out)
  );

  // every output but scan_out, which the reference ties low
  localparam int OUTPUT_BITS = 89 + 66 * S;
  wire [OUTPUT_BITS-1:0] dut_outputs = {
    in_ing_ready, in_egr_ready, slice_req_valid, slice_req_thread, slice_req_table, out_ing_valid,
    out_ing_cfg, out_ing_tag, out_ing_next_table, out_ing_pred, out_ing_hit, out_egr_valid, out_egr_tag,
    out_egr_next_table, out_egr_pred, out_egr_hit, out_ptr_valid, out_ptr_thread, out_ptr_instr,
    out_ptr_action, out_ptr_stats, out_ptr_meter, tdo, tdo_en};
  wire [OUTPUT_BITS-1:0] ref_outputs = {
    ref_in_ing_ready, ref_in_egr_ready, ref_slice_req_valid, ref_slice_req_thread, ref_slice_req_table,
    ref_out_ing_valid, ref_out_ing_cfg, ref_out_ing_tag, ref_out_ing_next_table, ref_out_ing_pred,
    ref_out_ing_hit, ref_out_egr_valid, ref_out_egr_tag, ref_out_egr_next_table, ref_out_egr_pred,
    ref_out_egr_hit, ref_out_ptr_valid, ref_out_ptr_thread, ref_out_ptr_instr, ref_out_ptr_action,
    ref_out_ptr_stats, ref_out_ptr_meter, ref_tdo, ref_tdo_en};

  // the loaded state into the reference's scan registers at once, by one edge of its own
  // clock with capture_set high, while ref_clock_on keeps clk away from it
  task automatic reference_load();
    for (int i = 0; i < MAP_FLOPS; i++) capture_load[i] = loaded[i];
    capture_set = 1'b1;
    #(0.1) ref_load_clock = 1'b1;
    #(0.1) ref_load_clock = 1'b0;
    #(0.1) capture_set = 1'b0;
  endtask

  // clk on a fixed grid of half periods; while held it stays low
  bit clk_held;

  always begin
    #(PERIOD_NS / 2.0);
    if (clk || !clk_held) clk = ~clk;
  end

  // the chains, traced from the netlist under test

  int length [CHAINS];
  bit inverted [CHAINS];
  int lockups [CHAINS];
  int flop_chain [MAP_FLOPS];
  int flop_position [MAP_FLOPS];
  bit flop_inversions [MAP_FLOPS];
  bit flop_behind_lockup [MAP_FLOPS];
  string flop_name [MAP_FLOPS];
  int index_at [CHAINS][MAX_LENGTH];
  int longest;

  function automatic void give_up(string message);
    $display("SCAN CAPTURE FAIL: %s", message);
    $fatal(1, "%s", message);
  endfunction

  task automatic read_map(input string path);
    int file;
    int count;
    int chain;
    int flops;
    int invert;
    int latches;
    int index;
    int position;
    int latches_before;
    int seen_flops;
    string line;
    string kind;
    string name;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) give_up($sformatf("cannot open the map %s", path));
    foreach (index_at[c, p]) index_at[c][p] = -1;
    seen_flops = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%s", kind);
      if (kind == "chain") begin
        count = $sscanf(line, "%s %d %d %d %d", kind, chain, flops, invert, latches);
        if (count != 5 || chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH || seen[chain])
          give_up($sformatf("unreadable line in %s: %s", path, line));
        seen[chain] = 1;
        length[chain] = flops;
        inverted[chain] = invert != 0;
        lockups[chain] = latches;
      end else if (kind == "flop") begin
        count = $sscanf(line, "%s %d %d %d %d %d %s", kind, index, chain, position, invert, latches_before, name);
        if (count != 7 || index != seen_flops || index >= MAP_FLOPS || chain < 0 || chain >= CHAINS
            || position < 0 || position >= MAX_LENGTH || index_at[chain][position] >= 0)
          give_up($sformatf("unreadable line in %s: %s", path, line));
        flop_chain[index] = chain;
        flop_position[index] = position;
        flop_inversions[index] = invert != 0;
        flop_behind_lockup[index] = latches_before % 2 != 0;
        flop_name[index] = name;
        index_at[chain][position] = index;
        seen_flops++;
      end else begin
        give_up($sformatf("unreadable line in %s: %s", path, line));
      end
    end
    $fclose(file);
    if (seen_flops != MAP_FLOPS)
      give_up($sformatf("%s lists %0d flops, the bench was built for %0d", path, seen_flops, MAP_FLOPS));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) give_up($sformatf("chain %0d missing from %s", c, path));
      for (int p = 0; p < length[c]; p++)
        if (index_at[c][p] < 0) give_up($sformatf("chain %0d has no flop at position %0d", c, p));
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // pattern, from a generator of its own so that it never depends on the simulator's

  int unsigned random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // TAP, one tck cycle
  task automatic tap_step(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS) tck = 1'b1;
    #(TCK_HALF_NS) tck = 1'b0;
  endtask

  // errors are counted where they arise; this prints the first ones
  int shown;

  function automatic void show(string message);
    shown++;
    if (shown <= 30) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    string path;
    string tap;
    int seed;
    int captures;
    int capture_test_mode;
    int instruction;
    int unknown_limit;
    real start;
    real last_edge;
    logic [CHAINS-1:0] sent [MAX_LENGTH];
    logic [CHAINS-1:0] pattern;
    logic [CHAINS-1:0] seen;
    logic expected;
    logic [OUTPUT_BITS-1:0] dut_seen;
    logic [OUTPUT_BITS-1:0] ref_seen;
    int index;
    int load_wrong;
    int set_wrong;
    int others_wrong;
    int others_before;
    int others_after;
    int others_known;
    int first_unknown;
    int direct_compared;
    int direct_wrong;
    int changed;
    int behind_changed;
    string behind_names;
    int skipped;
    int skipped_known;
    int sram_compared;
    int sram_wrong;
    int sram_unknown;
    int outputs_wrong;
    int compared;
    int wrong;
    int behind_compared;
    int behind_wrong;
    int chain_wrong [CHAINS];
    int unload_edges;
    int checks_wrong;
    int errors;

    if (!$value$plusargs("map=%s", path)) give_up("no +map=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("captures=%d", captures)) captures = 1;
    if (!$value$plusargs("tap=%s", tap)) tap = "reset";
    if (!$value$plusargs("instruction=%b", instruction)) instruction = 4'b1001;
    if (!$value$plusargs("capture_test_mode=%d", capture_test_mode)) capture_test_mode = 1;
    if (!$value$plusargs("unknown_limit=%d", unknown_limit)) unknown_limit = 15;
    if (captures < 1) give_up("+captures must be at least 1");
    if (tap != "reset" && tap != "idle" && tap != "capture_dr" && tap != "shift_dr")
      give_up($sformatf("+tap=%s is none of reset, idle, capture_dr, shift_dr", tap));
    random_state = 32'h6A09_E667 ^ (32'h9E37_79B9 * (seed + 1));
    if (random_state == 0) random_state = 1;
    read_map(path);
    $display("scan capture: map %s, %0d flops in %0d chains of up to %0d; seed %0d, TAP %s%s, %0d capture edges with test_mode %0d",
             path, MAP_FLOPS, CHAINS, longest, seed, tap,
             tap == "reset" ? "" : $sformatf(" with instruction %b", instruction[3:0]), captures, capture_test_mode);

    // every primary input at a fixed random value, both designs in test mode, tck still and
    // trst_n low at power-up, as the interface asks
    test_mode = 1'b1;
    scan_en = 1'b1;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = random_bit();
    rst_n = random_bit();
    in_ing_valid = random_bit();
    in_ing_cfg = random_bit();
    foreach (in_ing_tag[b]) in_ing_tag[b] = random_bit();
    foreach (in_ing_next_table[b]) in_ing_next_table[b] = random_bit();
    foreach (in_ing_pred[b]) in_ing_pred[b] = random_bit();
    in_egr_valid = random_bit();
    foreach (in_egr_tag[b]) in_egr_tag[b] = random_bit();
    foreach (in_egr_next_table[b]) in_egr_next_table[b] = random_bit();
    foreach (in_egr_pred[b]) in_egr_pred[b] = random_bit();
    foreach (slice_res_valid[b]) slice_res_valid[b] = random_bit();
    foreach (slice_res_hit[b]) slice_res_hit[b] = random_bit();
    foreach (slice_res_action[b]) slice_res_action[b] = random_bit();
    foreach (slice_res_entry[b]) slice_res_entry[b] = random_bit();
    out_ing_credit = random_bit();
    out_egr_credit = random_bit();
    foreach (scan_in[b]) scan_in[b] = random_bit();
    $display("scan capture: rst_n %b, which test_mode must keep from the core", rst_n);
    #(25.0);
    trst_n = 1'b1;

    // the reference has no chains, so its clock rests while the dut shifts; it has had the
    // edges that its reset synchronizer needs by now
    @(negedge clk);
    ref_clock_on = 1'b0;

    // load: the bit sent at shift k of longest ends in position longest-1-k of every chain
    // that long, and shorter chains drop the first bits
    @(posedge clk);
    start = $realtime;
    for (int k = 0; k < longest; k++) begin
      #(PERIOD_NS * 0.25);
      for (int c = 0; c < CHAINS; c++) pattern[c] = random_bit();
      scan_in = pattern;
      sent[k] = pattern;
      @(posedge clk);
    end
    for (int i = 0; i < MAP_FLOPS; i++) begin
      pattern = sent[longest - 1 - flop_position[i]];
      loaded[i] = pattern[flop_chain[i]] ^ flop_inversions[i];
    end

    // clk stops low; the loaded state into the reference, the same SRAM state into both
    #(PERIOD_NS * 0.25);
    clk_held = 1'b1;
    scan_en = 1'b0;
    foreach (scan_in[b]) scan_in[b] = random_bit();
    reference_load();
    for (int m = 0; m < MAP_MACROS; m++) begin
      for (int w = 0; w < MAP_MACRO_WORDS; w++)
        for (int b = 0; b < $bits(sram_read[0]); b++) sram_words[m][w][b] = random_bit();
      for (int b = 0; b < $bits(sram_read[0]); b++) sram_read[m][b] = random_bit();
    end
    deposit_srams();
    #(PERIOD_NS * 0.5);
    ref_clock_on = 1'b1;

    // the same TAP state in both: Test-Logic-Reset, or the instruction shifted in and the
    // controller parked in Run-Test/Idle, Capture-DR or Shift-DR. The data registers are on
    // the stopped clk in test mode, so the moves leave them as loaded.
    if (tap != "reset") begin
      tap_step(1, 0);  // Test-Logic-Reset
      tap_step(0, 0);  // Run-Test/Idle
      tap_step(1, 0);  // Select-DR
      tap_step(1, 0);  // Select-IR
      tap_step(0, 0);  // Capture-IR
      tap_step(0, 0);  // Shift-IR
      for (int b = 0; b < 4; b++) tap_step(b == 3, instruction[b]);  // to Exit1-IR
      tap_step(1, 0);  // Update-IR
      if (tap == "idle") begin
        tap_step(0, 0);  // Run-Test/Idle
      end else begin
        tap_step(1, 0);  // Select-DR
        tap_step(0, 0);  // Capture-DR
        if (tap == "shift_dr") tap_step(0, 0);  // Shift-DR
      end
    end
    tdi = random_bit();
    tms = random_bit();  // tck stays still, so tms has no effect
    if (capture_test_mode == 0) test_mode = 1'b0;  // clk and tck both low, so no edge
    #(PERIOD_NS * 0.5);

    // the load read directly in the dut, the state set in the reference, and the registers
    // on no chain, which must be alike in both before the first capture edge
    read_flops();
    read_others();
    load_wrong = 0;
    set_wrong = 0;
    for (int i = 0; i < MAP_FLOPS; i++) begin
      if (dut_value[i] !== loaded[i]) begin
        load_wrong++;
        if (load_wrong <= 5)
          show($sformatf("load: %s (chain %0d, position %0d) holds %b, loaded %b", flop_name[i],
                         flop_chain[i], flop_position[i], dut_value[i], loaded[i]));
      end
      if (ref_value[i] !== loaded[i]) begin
        set_wrong++;
        if (set_wrong <= 5) show($sformatf("reference: %s reads %b, set to %b", flop_name[i], ref_value[i], loaded[i]));
      end
    end
    others_before = 0;
    others_wrong = 0;
    for (int j = 0; j < MAP_OTHERS; j++) begin
      if (other_dut[j] === other_ref[j]) begin
        others_before++;
      end else begin
        others_wrong++;
        show($sformatf("before capture: %s is %b, in the reference %b", MAP_OTHER_NAMES[j], other_dut[j],
                       other_ref[j]));
      end
    end

    // capture edges
    first_unknown = 0;
    clk_held = 1'b0;
    for (int e = 1; e <= captures; e++) begin
      @(posedge clk);
      last_edge = $realtime;
      if (e == 1) begin
        #(PERIOD_NS * 0.2);
        read_flops();
        for (int i = 0; i < MAP_FLOPS; i++)
          if ($isunknown(ref_value[i])) begin
            first_unknown++;
            if (first_unknown <= 5) show($sformatf("reference unknown after the first capture edge: %s", flop_name[i]));
          end
      end
    end

    // after the last capture edge, while clk is still high, both designs read by name
    #(last_edge + PERIOD_NS * 0.3 - $realtime);
    read_flops();
    read_others();
    direct_compared = 0;
    direct_wrong = 0;
    skipped = 0;
    skipped_known = 0;
    changed = 0;
    behind_changed = 0;
    behind_names = "";
    for (int i = 0; i < MAP_FLOPS; i++) begin
      if ($isunknown(ref_value[i])) begin
        skipped++;
        if (!$isunknown(dut_value[i])) skipped_known++;
        continue;
      end
      direct_compared++;
      if (ref_value[i] !== loaded[i]) begin
        changed++;
        if (flop_behind_lockup[i]) begin
          behind_changed++;
          if (behind_changed <= 4) behind_names = {behind_names, " ", flop_name[i]};
        end
      end
      if (dut_value[i] !== ref_value[i]) begin
        direct_wrong++;
        if (direct_wrong <= 5)
          show($sformatf("captured, read directly: %s (chain %0d, position %0d) holds %b, reference %b",
                         flop_name[i], flop_chain[i], flop_position[i], dut_value[i], ref_value[i]));
      end
    end
    others_after = 0;
    others_known = 0;
    for (int j = 0; j < MAP_OTHERS; j++) begin
      if (!$isunknown(other_ref[j])) others_known++;
      if (other_dut[j] === other_ref[j]) begin
        others_after++;
      end else begin
        others_wrong++;
        show($sformatf("after capture: %s is %b, in the reference %b", MAP_OTHER_NAMES[j], other_dut[j],
                       other_ref[j]));
      end
    end
    sram_compared = 0;
    sram_wrong = 0;
    sram_unknown = 0;
    compare_srams(sram_compared, sram_wrong, sram_unknown);
    dut_seen = dut_outputs;
    ref_seen = ref_outputs;
    outputs_wrong = 0;
    for (int b = 0; b < OUTPUT_BITS; b++)
      if (dut_seen[b] !== ref_seen[b]) outputs_wrong++;
    if (outputs_wrong != 0) show($sformatf("%0d output bits differ from the reference after capture", outputs_wrong));

    // unload with scan_en 1 and test_mode 1, strobing scan_out while clk is low, when a lockup
    // latch at the end of a chain is open; after k shifts scan_out shows position length-1-k
    scan_en = 1'b1;
    #(last_edge + PERIOD_NS * 0.6 - $realtime);
    test_mode = 1'b1;
    ref_clock_on = 1'b0;
    compared = 0;
    wrong = 0;
    behind_compared = 0;
    behind_wrong = 0;
    foreach (chain_wrong[c]) chain_wrong[c] = 0;
    unload_edges = 0;
    for (int k = 0; k < longest; k++) begin
      if (k == 0) begin
        #(last_edge + PERIOD_NS * 0.75 - $realtime);
      end else begin
        @(posedge clk);
        unload_edges++;
        #(PERIOD_NS * 0.25);
        for (int c = 0; c < CHAINS; c++) pattern[c] = random_bit();
        scan_in = pattern;
        #(PERIOD_NS * 0.5);
      end
      seen = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) continue;
        index = index_at[c][length[c] - 1 - k];
        if ($isunknown(ref_value[index])) continue;
        expected = ref_value[index] ^ flop_inversions[index] ^ inverted[c];
        compared++;
        if (flop_behind_lockup[index]) behind_compared++;
        if (seen[c] !== expected) begin
          wrong++;
          chain_wrong[c]++;
          if (flop_behind_lockup[index]) behind_wrong++;
          if (wrong <= 10)
            show($sformatf("unload: chain %0d, position %0d, %s: scan_out %b, expected %b (reference %b)", c,
                           length[c] - 1 - k, flop_name[index], seen[c], expected, ref_value[index]));
        end
      end
    end

    checks_wrong = 0;
    if (compared == 0) begin
      checks_wrong++;
      show("no flop compared");
    end
    if (compared + skipped != MAP_FLOPS) begin
      checks_wrong++;
      show($sformatf("%0d flops compared and %0d skipped of %0d", compared, skipped, MAP_FLOPS));
    end
    if (skipped * 100 > unknown_limit * MAP_FLOPS) begin
      checks_wrong++;
      show($sformatf("%0d flops unknown in the reference, more than %0d %%", skipped, unknown_limit));
    end
    errors = load_wrong + set_wrong + others_wrong + first_unknown + direct_wrong + sram_wrong
             + (outputs_wrong != 0) + wrong + checks_wrong;

    for (int c = 0; c < CHAINS; c++)
      if (chain_wrong[c] != 0)
        $display("chain %0d: %0d flops, %0d lockup latches, %0d wrong", c, length[c], lockups[c], chain_wrong[c]);
    $display("scan capture: load, read directly: %0d of %0d flops differ from the loaded state", load_wrong,
             MAP_FLOPS);
    $display("scan capture: reference after the first capture edge: %0d of %0d flops unknown", first_unknown,
             MAP_FLOPS);
    $display("scan capture: after %0d capture edges, read directly: %0d compared, %0d differ; %0d unknown in the reference, %0d of them known in the dut; the reference changed %0d from the loaded state, %0d of them behind lockup latches",
             captures, direct_compared, direct_wrong, skipped, skipped_known, changed, behind_changed);
    if (behind_changed != 0)
      $display("scan capture: changed behind lockup latches:%s%s", behind_names, behind_changed > 4 ? " ..." : "");
    $display("scan capture: registers on no chain: %0d of %0d alike before capture, %0d after, %0d known",
             others_before, MAP_OTHERS, others_after, others_known);
    $display("scan capture: SRAMs: %0d words compared, %0d differ, %0d unknown in the reference",
             sram_compared, sram_wrong, sram_unknown);
    $display("scan capture: outputs but scan_out: %0d of %0d bits differ", outputs_wrong, OUTPUT_BITS);
    $display("scan capture: unload: %0d of %0d flops compared through the chains, %0d mismatches; %0d of them behind lockup latches, %0d mismatches; %0d unknown in the reference",
             compared, MAP_FLOPS, wrong, behind_compared, behind_wrong, skipped);
    $display("scan capture: %0d load shifts, %0d capture edges, %0d unload shifts of %0.1f ns, %0.0f ns simulated",
             longest, captures, unload_edges, PERIOD_NS, $realtime - start);
    if (errors == 0) begin
      $display("SCAN CAPTURE PASS");
      $finish;
    end
    $display("SCAN CAPTURE FAIL: %0d errors, %0d unload mismatches", errors, wrong);
    $fatal(1, "scan capture failed");
  end

endmodule
