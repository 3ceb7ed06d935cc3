`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 1024;
  localparam real PERIOD_NS = 5.0;

  `include "halley_ports.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // expected chains

  int length [CHAINS];
  bit inverted [CHAINS];
  int lockups [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int invert;
    int latches;
    int count;
    string line;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open the chain file %s", path);
      $fatal(1, "no chain file");
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%d %d %d %d", chain, flops, invert, latches);
      if (count != 4 || chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH || seen[chain]) begin
        $display("SCAN SHIFT FAIL: unreadable line in %s: %s", path, line);
        $fatal(1, "bad chain file");
      end
      seen[chain] = 1;
      length[chain] = flops;
      inverted[chain] = invert != 0;
      lockups[chain] = latches;
    end
    $fclose(file);
    foreach (seen[c])
      if (!seen[c]) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", c, path);
        $fatal(1, "bad chain file");
      end
  endtask

  // pattern

  int unsigned random_state = 32'h6A09_E667;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  initial begin
    string path;
    int longest;
    int shifts;
    int errors;
    int first_known [CHAINS];
    int compared [CHAINS];
    int wrong [CHAINS];
    logic [23:0] sent [2 * MAX_LENGTH + 64];
    logic [23:0] word;
    logic [23:0] pattern;
    logic [23:0] seen;
    logic expected;
    real start;

    test_mode = 1'b1;
    scan_en = 1'b1;
    trst_n = 1'b0;
    scan_in = 'x;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $fatal(1, "no chain file");
    end
    read_chains(path);
    longest = 0;
    foreach (length[c]) if (length[c] > longest) longest = length[c];
    shifts = 2 * longest + 64;
    foreach (first_known[c]) begin
      first_known[c] = -1;
      compared[c] = 0;
      wrong[c] = 0;
    end

    // TAP reset at power-up, then both resets inactive; scan_in stays X until the first
    // counted shift, so that the first known bit at scan_out measures the chain
    #(25.0);
    trst_n = 1'b1;

    // a bit into every chain at each edge, driven a quarter period after the edge before
    // and strobed while clk is low, when a lockup latch at the end would be open
    @(posedge clk);
    start = $realtime;
    #(PERIOD_NS * 0.25);
    for (int c = 0; c < CHAINS; c++) pattern[c] = random_bit();
    scan_in = pattern;
    sent[0] = pattern;
    for (int k = 1; k <= shifts; k++) begin
      @(posedge clk);
      #(PERIOD_NS * 0.25);
      for (int c = 0; c < CHAINS; c++) pattern[c] = random_bit();
      scan_in = pattern;
      sent[k] = pattern;
      #(PERIOD_NS * 0.5);
      seen = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && seen[c] !== 1'bx) first_known[c] = k;
        if (k < length[c]) continue;
        word = sent[k - length[c]];
        expected = word[c] ^ inverted[c];
        compared[c]++;
        if (seen[c] !== expected) begin
          wrong[c]++;
          if (wrong[c] <= 3)
            $display("chain %0d, shift %0d: scan_out %b, expected %b", c, k, seen[c], expected);
        end
      end
    end

    // the first known bit gives each chain's length apart from the trace
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops%s, %0d lockup latches, first known after %0d edges, %0d of %0d bits wrong",
               c, length[c], inverted[c] ? " inverting" : "", lockups[c], first_known[c], wrong[c],
               compared[c]);
      if (first_known[c] != length[c]) begin
        $display("chain %0d: scan_out became known after %0d edges, not %0d", c, first_known[c], length[c]);
        errors++;
      end
      if (wrong[c] != 0 || compared[c] == 0) errors++;
    end
    $display("scan shift: %0d chains, %0d shifts of %0.1f ns, %0.0f ns simulated", CHAINS, shifts,
             PERIOD_NS, $realtime - start);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d chain checks failed", errors);
    $fatal(1, "scan shift failed");
  end

endmodule
