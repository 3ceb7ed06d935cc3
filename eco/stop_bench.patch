diff -ruN a/tb/halley_tb.sv b/tb/halley_tb.sv
--- a/tb/halley_tb.sv
+++ b/tb/halley_tb.sv
@@ -132,6 +132,8 @@
 
   int    error_count;
   int    edge_number;
+  int    check_count;
+  int    check_failures;
   string test_name = "workload";
 
   function automatic void fail(string message);
@@ -145,6 +147,8 @@
   endfunction
 
   function automatic void finish_bench();
+    if (check_count > 0)
+      $display("%s: %0d checks of its own, %0d failed", test_name, check_count, check_failures);
     $display("%s: %0d errors at %0.3f ns after %0d edges", test_name, error_count, $realtime,
              edge_number);
     if (error_count == 0) begin
@@ -573,6 +577,7 @@
     item_c it;
     logic [S-1:0] hits;
     logic [S-1:0][7:0] hit_next;
+    logic [S-1:0] hit_stop;
     logic [63:0] word;
     int address;
     int slot;
@@ -615,6 +620,7 @@
       end
       hits = '0;
       hit_next = '0;
+      hit_stop = '0;
       for (int s = 0; s < S; s++) begin
         if (!it.requested[s] || !slice_res_valid[s] || !slice_res_hit[s]) continue;
         address = {it.thread[0], slice_res_action[7*s +: 7]};
@@ -623,13 +629,14 @@
           fail($sformatf("bench: slice %0d action word %0d is not known", s, address));
         hits[s] = 1'b1;
         hit_next[s] = word[7:0];
+        hit_stop[s] = word[STOP_BIT];
         lane_value[slot][s] = pointer_lane(it.thread, word, slice_res_entry[14*s +: 14]);
       end
       out_set[it.thread][slot] = 1;
       out_item[it.thread][slot] = it;
       out_known[it.thread][slot] = '1;
-      out_value[it.thread][slot][0] = resolve(it.tag, it.pred, it.look[0], hits, hit_next);
-      out_value[it.thread][slot][1] = resolve(it.tag, it.pred, it.look[1], hits, hit_next);
+      out_value[it.thread][slot][0] = resolve(it.tag, it.pred, it.look[0], hits, hit_next, hit_stop);
+      out_value[it.thread][slot][1] = resolve(it.tag, it.pred, it.look[1], hits, hit_next, hit_stop);
     end
   endfunction
 
@@ -889,6 +896,16 @@
   int      drop_percent;
   int      extra_percent;
   bit      inject_enable;
+  result_t scripted [S][RING];
+  int      scripted_head [S];
+  int      scripted_tail [S];
+
+  // a ring of results for each slice, since an array of queues lost its entries in Verilator
+  function automatic void script_result(int s, result_t r);
+    if (scripted_tail[s] - scripted_head[s] >= RING) fail($sformatf("bench: slice %0d has too many scripted results", s));
+    scripted[s][scripted_tail[s] % RING] = r;
+    scripted_tail[s]++;
+  endfunction
 
   function automatic result_t choose_result(int s);
     result_t r;
@@ -921,6 +938,10 @@
         if (slice_req_valid[s] !== 1'b1) continue;
         slot = (e + MATCH_LATENCY) % RING;
         r = choose_result(s);
+        if (scripted_head[s] != scripted_tail[s]) begin
+          r = scripted[s][scripted_head[s] % RING];
+          scripted_head[s]++;
+        end
         if (drop_count[s] > 0 && injection_allowed()) begin
           drop_count[s]--;
           continue;
@@ -997,6 +1018,40 @@
     driven.out_egr_credit = returned[1];
   endfunction
 
+  // exits, acceptances and replies as seen at the ports, by thread and tag
+
+  bit           watching;
+  int           accept_seen [int];
+  int           exit_edge [int];
+  context_out_t exit_seen [int];
+  logic [S-1:0] exit_lanes [int];
+  logic [S-1:0] exit_lane_threads [int];
+  context_out_t replies_seen [$];
+
+  function automatic int watch_key(int thread, logic [15:0] tag);
+    return thread * 65536 + int'(tag);
+  endfunction
+
+  function automatic void watch_edge();
+    context_out_t seen;
+    if (in_ing_valid === 1'b1 && in_ing_ready === 1'b1 && in_ing_cfg === 1'b0)
+      accept_seen[watch_key(0, in_ing_tag)] = edge_number;
+    if (in_egr_valid === 1'b1 && in_egr_ready === 1'b1)
+      accept_seen[watch_key(1, in_egr_tag)] = edge_number;
+    for (int t = 0; t < 2; t++) begin
+      seen = seen_context(t);
+      if (seen.valid !== 1'b1) continue;
+      if (seen.cfg === 1'b1) begin
+        replies_seen.push_back(seen);
+        continue;
+      end
+      exit_edge[watch_key(t, seen.tag)] = edge_number;
+      exit_seen[watch_key(t, seen.tag)] = seen;
+      exit_lanes[watch_key(t, seen.tag)] = out_ptr_valid;
+      exit_lane_threads[watch_key(t, seen.tag)] = out_ptr_thread;
+    end
+  endfunction
+
   // inputs change a fifth of a period after the edge, so that a netlist with a clock tree
   // samples them like the RTL
   typedef struct packed {
@@ -1041,6 +1096,7 @@
   always @(posedge clk) begin
     edge_number++;
     scoreboard_edge();
+    if (watching) watch_edge();
     drive_senders();
     drive_responder();
     drive_credits();
@@ -2828,6 +2884,334 @@
     read_errors();
   endtask
 
+  // stop flag
+
+  localparam int ACCEPT_TO_EXIT = 15;
+  localparam int STOP_WORD = 'h5A;
+  localparam logic [15:0] STOP_MASK = 16'h00FF;
+  localparam int ACTION_STOP = 9;
+  localparam int ACTION_PLAIN = 10;
+  localparam int ACTION_REWRITE = 11;
+
+  typedef struct {
+    int           thread;
+    logic [15:0]  tag;
+    bit           hit;
+    logic [7:0]   next_table;
+    logic [15:0]  pred;
+    logic [S-1:0] lanes;
+    string        what;
+  } exit_due_t;
+
+  int           lane_table [5] = '{2, 2, 5, 1, 7};
+  int           lane_base [2] = '{0, 10};
+  exit_due_t    exits_due [$];
+  context_out_t replies_due [$];
+  int           stop_replies [$];
+  bit           stop_replies_flag [$];
+  logic [63:0]  rewrite_word [2];
+  bit           rewrite_stop [2];
+
+  function automatic void check(bit ok, string message);
+    check_count++;
+    if (!ok) begin
+      check_failures++;
+      fail(message);
+    end
+  endfunction
+
+  function automatic logic [7:0] lane_next_table(int thread, int lane, int action);
+    int base;
+    base = (action == ACTION_STOP) ? 'h40 : (action == ACTION_PLAIN) ? 'h60 : 'h50;
+    return 8'(base + 16 * thread + lane);
+  endfunction
+
+  function automatic logic [63:0] lane_action_word(int thread, int lane, int action, bit stop);
+    logic [63:0] word;
+    word = random_wide();
+    word[7:0] = lane_next_table(thread, lane, action);
+    word[STOP_BIT] = stop;
+    return word;
+  endfunction
+
+  function automatic logic [15:0] rewrite_address(int thread);
+    return action_address(lane_base[thread] + 3, 128 * thread + ACTION_REWRITE);
+  endfunction
+
+  // The plan gives each lane a letter: . not requested, m miss, p hit on a word without the
+  // flag, s hit on a word with it, w hit on the rewritten word. Lanes 0 and 1 serve one table.
+  function automatic logic [15:0] directed(int thread, string plan, int winner, string what);
+    exit_due_t expect_exit;
+    result_t result;
+    logic [15:0] pred;
+    byte letter;
+    int action;
+    bit stop;
+    if ((plan.getc(0) == ".") != (plan.getc(1) == "."))
+      fail($sformatf("bench: plan %s requests only one of the two lanes of table 2", plan));
+    pred = {8'(random_word()) | 8'h81, 8'(random_word()) & 8'h59};
+    expect_exit.lanes = '0;
+    for (int k = 0; k < 5; k++) begin
+      letter = plan.getc(k);
+      if (letter == ".") continue;
+      pred[lane_table[k]] = 1'b1;
+      result.hit = letter != "m";
+      result.action = 7'((letter == "p") ? ACTION_PLAIN : (letter == "w") ? ACTION_REWRITE : ACTION_STOP);
+      result.entry = 14'(random_word());
+      script_result(lane_base[thread] + k, result);
+      if (result.hit) expect_exit.lanes[lane_base[thread] + k] = 1'b1;
+    end
+
+    expect_exit.thread = thread;
+    expect_exit.tag = tag_counter[thread];
+    expect_exit.hit = winner >= 0;
+    expect_exit.what = what;
+    expect_exit.next_table = 8'hD0 + 8'(thread);
+    stop = 0;
+    if (winner >= 0) begin
+      letter = plan.getc(winner);
+      action = (letter == "p") ? ACTION_PLAIN : (letter == "w") ? ACTION_REWRITE : ACTION_STOP;
+      expect_exit.next_table = lane_next_table(thread, winner, action);
+      stop = letter == "s" || (letter == "w" && rewrite_stop[thread]);
+    end
+    expect_exit.pred = stop ? 16'h0000 : pred & ~STOP_MASK;
+    push_context(thread, 8'(STOP_WORD), pred);
+    exits_due.push_back(expect_exit);
+    return expect_exit.tag;
+  endfunction
+
+  function automatic void check_exits();
+    exit_due_t due;
+    context_out_t seen;
+    logic [S-1:0] own;
+    int key;
+    string name;
+    foreach (exits_due[i]) begin
+      due = exits_due[i];
+      key = watch_key(due.thread, due.tag);
+      name = $sformatf("%s, %s tag %h", due.what, thread_name(due.thread), due.tag);
+      check(exit_edge.exists(key) && accept_seen.exists(key), $sformatf("%s: not accepted or never left", name));
+      if (!exit_edge.exists(key) || !accept_seen.exists(key)) continue;
+      seen = exit_seen[key];
+      check(seen.pred === due.pred, $sformatf("%s: pred %h, expected %h", name, seen.pred, due.pred));
+      check(seen.hit === due.hit && seen.next_table === due.next_table,
+            $sformatf("%s: hit %b next_table %h, expected hit %b next_table %h", name, seen.hit,
+                      seen.next_table, due.hit, due.next_table));
+      own = exit_lanes[key] & (due.thread ? exit_lane_threads[key] : ~exit_lane_threads[key]);
+      check(own === due.lanes, $sformatf("%s: pointer lanes %h, expected %h", name, own, due.lanes));
+      check(exit_edge[key] - accept_seen[key] == ACCEPT_TO_EXIT,
+            $sformatf("%s: left %0d cycles after acceptance, expected %0d", name,
+                      exit_edge[key] - accept_seen[key], ACCEPT_TO_EXIT));
+    end
+    exits_due.delete();
+  endfunction
+
+  // accepted and left on consecutive cycles
+  function automatic void check_back_to_back(int thread, logic [15:0] tags [$], string what);
+    int first;
+    int key;
+    foreach (tags[i]) begin
+      key = watch_key(thread, tags[i]);
+      if (!accept_seen.exists(key) || !exit_edge.exists(key)) return;
+      if (i == 0) first = accept_seen[key];
+      check(accept_seen[key] == first + i && exit_edge[key] == first + i + ACCEPT_TO_EXIT,
+            $sformatf("%s, %s context %0d: accepted at edge %0d and left at %0d, expected %0d and %0d",
+                      what, thread_name(thread), i, accept_seen[key], exit_edge[key], first + i,
+                      first + i + ACCEPT_TO_EXIT));
+    end
+  endfunction
+
+  function automatic void check_same_cycle(logic [15:0] ingress_tag, logic [15:0] egress_tag, string what);
+    int ingress_key;
+    int egress_key;
+    ingress_key = watch_key(0, ingress_tag);
+    egress_key = watch_key(1, egress_tag);
+    if (!exit_edge.exists(ingress_key) || !exit_edge.exists(egress_key)) return;
+    check(exit_edge[ingress_key] == exit_edge[egress_key],
+          $sformatf("%s: ingress left at edge %0d, egress at %0d", what, exit_edge[ingress_key],
+                    exit_edge[egress_key]));
+  endfunction
+
+  function automatic void expect_reply(logic [15:0] tag, logic [15:0] pred);
+    context_out_t reply;
+    reply.valid = 1'b1;
+    reply.cfg = 1'b1;
+    reply.tag = tag;
+    reply.next_table = 8'h00;
+    reply.pred = pred;
+    reply.hit = 1'b0;
+    replies_due.push_back(reply);
+  endfunction
+
+  function automatic void check_replies(string what);
+    check(replies_seen.size() == replies_due.size(),
+          $sformatf("%s: %0d replies, expected %0d", what, replies_seen.size(), replies_due.size()));
+    foreach (replies_due[i])
+      if (i < replies_seen.size())
+        check(replies_seen[i] === replies_due[i],
+              $sformatf("%s, reply %0d: %s, expected %s", what, i, describe_context(replies_seen[i]),
+                        describe_context(replies_due[i])));
+    foreach (stop_replies[i])
+      if (stop_replies[i] < replies_seen.size())
+        check(replies_seen[stop_replies[i]].pred[15] === stop_replies_flag[i],
+              $sformatf("%s: bit 63 read back as %b, written as %b", what,
+                        replies_seen[stop_replies[i]].pred[15], stop_replies_flag[i]));
+    replies_seen.delete();
+    replies_due.delete();
+    stop_replies.delete();
+    stop_replies_flag.delete();
+  endfunction
+
+  // the write and read replies carry all ones, which a stop flag would clear
+  function automatic void write_stop_flag(int thread, bit stop);
+    logic [63:0] word;
+    word = rewrite_word[thread];
+    word[STOP_BIT] = stop;
+    rewrite_stop[thread] = stop;
+    for (int p = 0; p < 4; p++) begin
+      push_config(OP_STAGE_WRITE, 16'(p), word[16*p +: 16]);
+      expect_reply(16'(p), word[16*p +: 16]);
+    end
+    push_config(OP_WRITE, rewrite_address(thread), 16'hFFFF);
+    expect_reply(rewrite_address(thread), 16'hFFFF);
+  endfunction
+
+  // staging is cleared before the read, so the stage-read replies carry the SRAM's bits
+  function automatic void read_stop_flag(int thread);
+    logic [63:0] word;
+    word = rewrite_word[thread];
+    word[STOP_BIT] = rewrite_stop[thread];
+    for (int p = 0; p < 4; p++) begin
+      push_config(OP_STAGE_WRITE, 16'(p), 16'h0000);
+      expect_reply(16'(p), 16'h0000);
+    end
+    push_config(OP_READ, rewrite_address(thread), 16'hFFFF);
+    expect_reply(rewrite_address(thread), 16'hFFFF);
+    for (int p = 0; p < 4; p++) begin
+      push_config(OP_STAGE_READ, 16'(p), 16'h0000);
+      expect_reply(16'(p), word[16*p +: 16]);
+    end
+    stop_replies.push_back(replies_due.size() - 1);
+    stop_replies_flag.push_back(rewrite_stop[thread]);
+  endfunction
+
+  task automatic test_stop();
+    logic [255:0] captured;
+    logic [15:0] tags [2][$];
+    logic [15:0] ingress_tag;
+    logic [15:0] egress_tag;
+    string plans [$];
+    int winners [$];
+    int k;
+    power_up();
+
+    // identification code, version 2
+    tap_step(1);
+    tap_step(0);
+    tap_scan_dr(32, '0, captured);
+    check(captured[31:0] === IDCODE, $sformatf("IDCODE selected in Test-Logic-Reset: read %h, expected %h",
+                                               captured[31:0], IDCODE));
+    tap_instruction(IR_IDCODE);
+    tap_scan_dr(32, '0, captured);
+    check(captured[31:28] === 4'h2 && captured[27:12] === 16'h4854 && captured[11:0] === 12'h001,
+          $sformatf("IDCODE read %h: version %h part %h manufacturer %h, expected 2, 4854 and 000",
+                    captured[31:0], captured[31:28], captured[27:12], captured[11:1]));
+
+    // tables, action words and maps
+    fill_tables(0, 16'hFFFF, 16'h0000);
+    fill_tables(1, 16'hFFFF, 16'h0000);
+    fill_actions();
+    for (int t = 0; t < 2; t++) begin
+      preload_table(t, STOP_WORD, {8'(random_word()), 8'hD0 + 8'(t), STOP_MASK});
+      for (int lane = 0; lane < 5; lane++) begin
+        preload_action(lane_base[t] + lane, 128 * t + ACTION_STOP, lane_action_word(t, lane, ACTION_STOP, 1));
+        preload_action(lane_base[t] + lane, 128 * t + ACTION_PLAIN, lane_action_word(t, lane, ACTION_PLAIN, 0));
+      end
+      rewrite_word[t] = lane_action_word(t, 3, ACTION_REWRITE, 0);
+      preload_action(lane_base[t] + 3, 128 * t + ACTION_REWRITE, rewrite_word[t]);
+    end
+    commit_preload();
+    for (int t = 0; t < 2; t++)
+      for (int lane = 0; lane < 5; lane++) push_map(t, lane_base[t] + lane, 1, lane_table[lane]);
+    wait_quiet();
+    watching = 1;
+
+    // one context at a time on each thread
+    plans = '{"...s.", "...p.", "..sp.", "..ps.", "..sm.", "..pm.", "...m.", ".....", "mm.m.",
+              "sp...", "ps...", "ms...", "mp..s", "sssss", "ss.p.", "pp.ps", "mmsmm"};
+    winners = '{3, 3, 3, 3, 2, 2, -1, -1, -1, 0, 0, 1, 1, 3, 3, 3, 2};
+    for (int t = 0; t < 2; t++)
+      foreach (plans[i]) begin
+        void'(directed(t, plans[i], winners[i], $sformatf("alone, plan %s", plans[i])));
+        wait_quiet();
+      end
+    check_exits();
+
+    // both threads in one cycle, the flag on one of them
+    ingress_tag = directed(0, "...s.", 3, "with egress in the same cycle");
+    egress_tag = directed(1, "...p.", 3, "with ingress in the same cycle");
+    wait_quiet();
+    check_same_cycle(ingress_tag, egress_tag, "stop on ingress only");
+    ingress_tag = directed(0, "ps...", 0, "with egress in the same cycle");
+    egress_tag = directed(1, "sp...", 0, "with ingress in the same cycle");
+    wait_quiet();
+    check_same_cycle(ingress_tag, egress_tag, "stop on egress only");
+    check_exits();
+
+    // back to back on each thread: stop, no stop, stop, then the reverse
+    for (int t = 0; t < 2; t++) begin
+      tags[t].delete();
+      tags[t].push_back(directed(t, "...s.", 3, "back to back"));
+      tags[t].push_back(directed(t, "...p.", 3, "back to back"));
+      tags[t].push_back(directed(t, "...s.", 3, "back to back"));
+      tags[t].push_back(directed(t, "..p..", 2, "back to back"));
+      tags[t].push_back(directed(t, "sp...", 0, "back to back"));
+      tags[t].push_back(directed(t, "mp...", 1, "back to back"));
+    end
+    wait_quiet();
+    for (int t = 0; t < 2; t++) check_back_to_back(t, tags[t], "stop, no stop, stop");
+    check_exits();
+
+    // both threads at full rate
+    plans = '{"...s.", "...p.", "..sp.", "..ps.", "sp...", "ps...", "ms...", "...m.", ".....", "sssss"};
+    winners = '{3, 3, 3, 3, 0, 0, 1, -1, -1, 3};
+    tags[0].delete();
+    tags[1].delete();
+    for (int i = 0; i < 24; i++)
+      for (int t = 0; t < 2; t++) begin
+        k = random_below(plans.size());
+        tags[t].push_back(directed(t, plans[k], winners[k], $sformatf("full rate, plan %s", plans[k])));
+      end
+    wait_quiet();
+    for (int t = 0; t < 2; t++) check_back_to_back(t, tags[t], "full rate");
+    check_exits();
+
+    // bit 63 set, cleared and set again by configuration writes, with contexts after each
+    for (int round = 0; round < 3; round++) begin
+      write_stop_flag(0, round != 1);
+      write_stop_flag(1, round != 1);
+      void'(directed(0, "...w.", 3, $sformatf("right behind write %0d", round)));
+      wait_settled();
+      void'(directed(1, "...w.", 3, $sformatf("after write %0d", round)));
+      void'(directed(0, "..pw.", 3, $sformatf("after write %0d", round)));
+      void'(directed(1, "..sw.", 3, $sformatf("after write %0d", round)));
+      void'(directed(0, "mmsw.", 3, $sformatf("after write %0d", round)));
+      wait_quiet();
+      read_stop_flag(0);
+      read_stop_flag(1);
+      wait_quiet();
+      check_exits();
+      check_replies($sformatf("write %0d and read-back", round));
+    end
+
+    watching = 0;
+    for (int s = 0; s < S; s++)
+      if (scripted_head[s] != scripted_tail[s])
+        fail($sformatf("bench: %0d scripted results of slice %0d unused", scripted_tail[s] - scripted_head[s],
+                       s));
+    read_errors();
+  endtask
+
   // run control
 
   initial begin
@@ -2842,6 +3226,8 @@
       force_action[s] = -1;
       drop_count[s] = 0;
       extra_count[s] = 0;
+      scripted_head[s] = 0;
+      scripted_tail[s] = 0;
     end
     clear_faults();
     model = new();
@@ -2892,6 +3278,7 @@
       "tap":         test_tap();
       "bist":        test_bist();
       "bist_faults": test_bist_faults();
+      "stop":        test_stop();
       default:       fail($sformatf("unknown test %s", name));
     endcase
   endtask
