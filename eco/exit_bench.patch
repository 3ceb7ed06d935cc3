diff -ruN a/tb/halley_tb.sv b/tb/halley_tb.sv
--- a/tb/halley_tb.sv
+++ b/tb/halley_tb.sv
@@ -1027,6 +1027,7 @@
   logic [S-1:0] exit_lanes [int];
   logic [S-1:0] exit_lane_threads [int];
   context_out_t replies_seen [$];
+  int           packet_accept_seen [$];
 
   function automatic int watch_key(int thread, logic [15:0] tag);
     return thread * 65536 + int'(tag);
@@ -1036,6 +1037,8 @@
     context_out_t seen;
     if (in_ing_valid === 1'b1 && in_ing_ready === 1'b1 && in_ing_cfg === 1'b0)
       accept_seen[watch_key(0, in_ing_tag)] = edge_number;
+    if (in_ing_valid === 1'b1 && in_ing_ready === 1'b1 && in_ing_cfg === 1'b1)
+      packet_accept_seen.push_back(edge_number);
     if (in_egr_valid === 1'b1 && in_egr_ready === 1'b1)
       accept_seen[watch_key(1, in_egr_tag)] = edge_number;
     for (int t = 0; t < 2; t++) begin
@@ -2892,6 +2895,12 @@
   localparam int ACTION_STOP = 9;
   localparam int ACTION_PLAIN = 10;
   localparam int ACTION_REWRITE = 11;
+  localparam int ACTION_EXIT = 12;
+  localparam logic [7:0] EXIT_NEXT_TABLE = 8'hFF;
+  localparam logic [31:0] RELEASE_IDCODE = 32'h3485_4001;
+  localparam int EXIT_WORD = 'hA0;
+  localparam int EXIT_NO_MASK_WORD = 'hA9;
+  localparam int SLOT_WORD = 'hB0;
 
   typedef struct {
     int           thread;
@@ -2904,6 +2913,7 @@
   } exit_due_t;
 
   int           lane_table [5] = '{2, 2, 5, 1, 7};
+  int           slot_table [5] = '{9, 8, 12, 13, 8};
   int           lane_base [2] = '{0, 10};
   exit_due_t    exits_due [$];
   context_out_t replies_due [$];
@@ -2911,6 +2921,7 @@
   bit           stop_replies_flag [$];
   logic [63:0]  rewrite_word [2];
   bit           rewrite_stop [2];
+  logic [31:0]  directed_table [2][256];
 
   function automatic void check(bit ok, string message);
     check_count++;
@@ -2922,6 +2933,7 @@
 
   function automatic logic [7:0] lane_next_table(int thread, int lane, int action);
     int base;
+    if (action == ACTION_EXIT) return EXIT_NEXT_TABLE;
     base = (action == ACTION_STOP) ? 'h40 : (action == ACTION_PLAIN) ? 'h60 : 'h50;
     return 8'(base + 16 * thread + lane);
   endfunction
@@ -2934,16 +2946,33 @@
     return word;
   endfunction
 
+  function automatic int letter_action(byte letter);
+    case (letter)
+      "p": return ACTION_PLAIN;
+      "w": return ACTION_REWRITE;
+      "x": return ACTION_EXIT;
+      default: return ACTION_STOP;
+    endcase
+  endfunction
+
+  function automatic void set_directed_table(int thread, int word, logic [31:0] value);
+    directed_table[thread][word] = value;
+    preload_table(thread, word, value);
+  endfunction
+
   function automatic logic [15:0] rewrite_address(int thread);
     return action_address(lane_base[thread] + 3, 128 * thread + ACTION_REWRITE);
   endfunction
 
   // The plan gives each lane a letter: . not requested, m miss, p hit on a word without the
-  // flag, s hit on a word with it, w hit on the rewritten word. Lanes 0 and 1 serve one table.
-  function automatic logic [15:0] directed(int thread, string plan, int winner, string what);
+  // flag, s hit on a word with it, w hit on the rewritten word, x hit on a word whose next-table
+  // ID is the exit ID. Lanes 0 and 1 serve one table.
+  function automatic logic [15:0] directed(int thread, string plan, int winner, string what,
+                                           int word = STOP_WORD);
     exit_due_t expect_exit;
     result_t result;
     logic [15:0] pred;
+    logic [7:0] miss_next;
     byte letter;
     int action;
     bit stop;
@@ -2956,7 +2985,7 @@
       if (letter == ".") continue;
       pred[lane_table[k]] = 1'b1;
       result.hit = letter != "m";
-      result.action = 7'((letter == "p") ? ACTION_PLAIN : (letter == "w") ? ACTION_REWRITE : ACTION_STOP);
+      result.action = 7'(letter_action(letter));
       result.entry = 14'(random_word());
       script_result(lane_base[thread] + k, result);
       if (result.hit) expect_exit.lanes[lane_base[thread] + k] = 1'b1;
@@ -2966,16 +2995,18 @@
     expect_exit.tag = tag_counter[thread];
     expect_exit.hit = winner >= 0;
     expect_exit.what = what;
-    expect_exit.next_table = 8'hD0 + 8'(thread);
+    miss_next = directed_table[thread][word][23:16];
+    expect_exit.next_table = miss_next;
     stop = 0;
     if (winner >= 0) begin
       letter = plan.getc(winner);
-      action = (letter == "p") ? ACTION_PLAIN : (letter == "w") ? ACTION_REWRITE : ACTION_STOP;
+      action = letter_action(letter);
       expect_exit.next_table = lane_next_table(thread, winner, action);
       stop = letter == "s" || (letter == "w" && rewrite_stop[thread]);
     end
-    expect_exit.pred = stop ? 16'h0000 : pred & ~STOP_MASK;
-    push_context(thread, 8'(STOP_WORD), pred);
+    if (stop || (winner < 0 && miss_next == EXIT_NEXT_TABLE)) expect_exit.pred = 16'h0000;
+    else expect_exit.pred = pred & ~directed_table[thread][word][15:0];
+    push_context(thread, 8'(word), pred);
     exits_due.push_back(expect_exit);
     return expect_exit.tag;
   endfunction
@@ -3032,12 +3063,12 @@
                     exit_edge[egress_key]));
   endfunction
 
-  function automatic void expect_reply(logic [15:0] tag, logic [15:0] pred);
+  function automatic void expect_reply(logic [15:0] tag, logic [15:0] pred, logic [7:0] next_table = 8'h00);
     context_out_t reply;
     reply.valid = 1'b1;
     reply.cfg = 1'b1;
     reply.tag = tag;
-    reply.next_table = 8'h00;
+    reply.next_table = next_table;
     reply.pred = pred;
     reply.hit = 1'b0;
     replies_due.push_back(reply);
@@ -3095,6 +3126,32 @@
     stop_replies_flag.push_back(rewrite_stop[thread]);
   endfunction
 
+  function automatic string exit_case(int thread, int word, string plan);
+    return $sformatf("exit case, plan %s at word %h (D %h)", plan, 8'(word),
+                     directed_table[thread][word][23:16]);
+  endfunction
+
+  task automatic exit_alone(int thread, int word, string plan, int winner);
+    void'(directed(thread, plan, winner, exit_case(thread, word, plan), word));
+    wait_quiet();
+  endtask
+
+  // the round's first packet accepted in the cycle after the ingress context
+  task automatic check_packet_round(logic [15:0] tag, string what);
+    int key;
+    wait_quiet();
+    key = watch_key(0, tag);
+    if (!accept_seen.exists(key) || packet_accept_seen.size() == 0)
+      check(0, $sformatf("%s: context or packet not accepted", what));
+    else
+      check(packet_accept_seen[0] == accept_seen[key] + 1,
+            $sformatf("%s: packet accepted at edge %0d, context at %0d", what, packet_accept_seen[0],
+                      accept_seen[key]));
+    packet_accept_seen.delete();
+    check_exits();
+    check_replies(what);
+  endtask
+
   task automatic test_stop();
     logic [255:0] captured;
     logic [15:0] tags [2][$];
@@ -3102,19 +3159,22 @@
     logic [15:0] egress_tag;
     string plans [$];
     int winners [$];
+    int words [$];
+    logic [63:0] word;
     int k;
     power_up();
 
-    // identification code, version 2
+    // identification code, version 3
     tap_step(1);
     tap_step(0);
     tap_scan_dr(32, '0, captured);
-    check(captured[31:0] === IDCODE, $sformatf("IDCODE selected in Test-Logic-Reset: read %h, expected %h",
-                                               captured[31:0], IDCODE));
+    check(captured[31:0] === RELEASE_IDCODE,
+          $sformatf("IDCODE selected in Test-Logic-Reset: read %h, expected %h", captured[31:0],
+                    RELEASE_IDCODE));
     tap_instruction(IR_IDCODE);
     tap_scan_dr(32, '0, captured);
-    check(captured[31:28] === 4'h2 && captured[27:12] === 16'h4854 && captured[11:0] === 12'h001,
-          $sformatf("IDCODE read %h: version %h part %h manufacturer %h, expected 2, 4854 and 000",
+    check(captured[31:28] === 4'h3 && captured[27:12] === 16'h4854 && captured[11:0] === 12'h001,
+          $sformatf("IDCODE read %h: version %h part %h manufacturer %h, expected 3, 4854 and 000",
                     captured[31:0], captured[31:28], captured[27:12], captured[11:1]));
 
     // tables, action words and maps
@@ -3122,17 +3182,33 @@
     fill_tables(1, 16'hFFFF, 16'h0000);
     fill_actions();
     for (int t = 0; t < 2; t++) begin
-      preload_table(t, STOP_WORD, {8'(random_word()), 8'hD0 + 8'(t), STOP_MASK});
+      set_directed_table(t, STOP_WORD, {8'(random_word()), 8'hD0 + 8'(t), STOP_MASK});
       for (int lane = 0; lane < 5; lane++) begin
         preload_action(lane_base[t] + lane, 128 * t + ACTION_STOP, lane_action_word(t, lane, ACTION_STOP, 1));
         preload_action(lane_base[t] + lane, 128 * t + ACTION_PLAIN, lane_action_word(t, lane, ACTION_PLAIN, 0));
+        preload_action(lane_base[t] + lane, 128 * t + ACTION_EXIT, lane_action_word(t, lane, ACTION_EXIT, 0));
       end
+      // Defaults one bit off the exit ID carry it in their unused top byte, and word FF, whose
+      // address is the exit ID, has another default, so that only bits 23:16 can make an exit.
+      set_directed_table(t, EXIT_WORD, {8'(random_word()), EXIT_NEXT_TABLE, STOP_MASK});
+      for (int b = 0; b < 8; b++)
+        set_directed_table(t, EXIT_WORD + 1 + b, {EXIT_NEXT_TABLE, EXIT_NEXT_TABLE ^ (8'h80 >> b), STOP_MASK});
+      set_directed_table(t, EXIT_NO_MASK_WORD, {8'(random_word()), EXIT_NEXT_TABLE, 16'h0000});
+      set_directed_table(t, EXIT_NEXT_TABLE, {EXIT_NEXT_TABLE, 8'hE0 + 8'(t), STOP_MASK});
+      set_directed_table(t, SLOT_WORD, {8'(random_word()), 8'hB0 + 8'(t), 16'h3300});
       rewrite_word[t] = lane_action_word(t, 3, ACTION_REWRITE, 0);
       preload_action(lane_base[t] + 3, 128 * t + ACTION_REWRITE, rewrite_word[t]);
     end
     commit_preload();
+
+    // An ingress context goes ahead of the first packet, which would otherwise carry the default
+    // of a table word never read, unknown in a four-state simulator.
+    push_context(0, 8'(STOP_WORD), 16'(random_word()));
     for (int t = 0; t < 2; t++)
-      for (int lane = 0; lane < 5; lane++) push_map(t, lane_base[t] + lane, 1, lane_table[lane]);
+      for (int lane = 0; lane < 5; lane++) begin
+        push_map(t, lane_base[t] + lane, 1, lane_table[lane]);
+        push_map(t, lane_base[t] + 5 + lane, 1, slot_table[lane]);
+      end
     wait_quiet();
     watching = 1;
 
@@ -3204,6 +3280,125 @@
       check_replies($sformatf("write %0d and read-back", round));
     end
 
+    // exit ID, one context at a time on each thread
+    for (int t = 0; t < 2; t++) begin
+      plans = '{"...m.", "mm.m.", "mmmmm", "....."};
+      foreach (plans[i]) exit_alone(t, EXIT_WORD, plans[i], -1);
+      exit_alone(t, EXIT_NO_MASK_WORD, ".....", -1);
+      check_exits();
+
+      for (int b = 1; b <= 8; b++) begin
+        exit_alone(t, EXIT_WORD + b, "...m.", -1);
+        exit_alone(t, EXIT_WORD + b, ".....", -1);
+      end
+      exit_alone(t, EXIT_WORD + 8, "...x.", 3);
+      check_exits();
+
+      plans = '{"...p.", "..pm.", "...s.", "...x.", "mmmmp", "mx.m."};
+      winners = '{3, 2, 3, 3, 4, 1};
+      foreach (plans[i]) exit_alone(t, EXIT_WORD, plans[i], winners[i]);
+      exit_alone(t, EXIT_NEXT_TABLE, ".....", -1);
+      exit_alone(t, EXIT_NEXT_TABLE, "...m.", -1);
+      exit_alone(t, EXIT_NEXT_TABLE, "...x.", 3);
+      check_exits();
+    end
+
+    // both threads in one cycle, the exit on one of them or on both
+    ingress_tag = directed(0, "...m.", -1, exit_case(0, EXIT_WORD, "...m."), EXIT_WORD);
+    egress_tag = directed(1, "...m.", -1, exit_case(1, EXIT_WORD + 8, "...m."), EXIT_WORD + 8);
+    wait_quiet();
+    check_same_cycle(ingress_tag, egress_tag, "exit case, exit on ingress only");
+    ingress_tag = directed(0, ".....", -1, exit_case(0, EXIT_WORD + 1, "....."), EXIT_WORD + 1);
+    egress_tag = directed(1, ".....", -1, exit_case(1, EXIT_WORD, "....."), EXIT_WORD);
+    wait_quiet();
+    check_same_cycle(ingress_tag, egress_tag, "exit case, exit on egress only");
+    ingress_tag = directed(0, "mmmmm", -1, exit_case(0, EXIT_WORD, "mmmmm"), EXIT_WORD);
+    egress_tag = directed(1, ".....", -1, exit_case(1, EXIT_NO_MASK_WORD, "....."), EXIT_NO_MASK_WORD);
+    wait_quiet();
+    check_same_cycle(ingress_tag, egress_tag, "exit case, exit on both threads");
+    check_exits();
+
+    // exits between other contexts, back to back and at full rate
+    plans = '{"...m.", "...m.", ".....", "...p.", "mmmmm", "...x.", ".....", ".....", "...x.", "..pm."};
+    winners = '{-1, -1, -1, 3, -1, 3, -1, -1, 3, 2};
+    words = '{EXIT_WORD, EXIT_WORD + 8, EXIT_WORD, EXIT_WORD, EXIT_WORD, EXIT_WORD + 1, EXIT_NO_MASK_WORD,
+              EXIT_NEXT_TABLE, EXIT_NEXT_TABLE, EXIT_WORD + 4};
+    for (int t = 0; t < 2; t++) begin
+      tags[t].delete();
+      foreach (plans[i])
+        tags[t].push_back(directed(t, plans[i], winners[i], exit_case(t, words[i], plans[i]), words[i]));
+    end
+    wait_quiet();
+    for (int t = 0; t < 2; t++) check_back_to_back(t, tags[t], "exit case, back to back");
+    check_exits();
+    tags[0].delete();
+    tags[1].delete();
+    for (int i = 0; i < 24; i++)
+      for (int t = 0; t < 2; t++) begin
+        k = random_below(plans.size());
+        tags[t].push_back(directed(t, plans[k], winners[k], exit_case(t, words[k], plans[k]), words[k]));
+      end
+    wait_quiet();
+    for (int t = 0; t < 2; t++) check_back_to_back(t, tags[t], "exit case, full rate");
+    check_exits();
+
+    // Packets right behind an ingress context that leaves at the exit ID. A packet reads no
+    // table word and carries the last one's default, so each reply must keep its data.
+    packet_accept_seen.delete();
+    ingress_tag = directed(0, ".....", -1, exit_case(0, EXIT_WORD, "....."), EXIT_WORD);
+    push_config(OP_READ, table_address(0, EXIT_WORD), 16'hC3A5);
+    expect_reply(table_address(0, EXIT_WORD), 16'hC3A5);
+    for (int p = 1; p >= 0; p--) begin
+      push_config(OP_STAGE_READ, 16'(p), 16'h0000);
+      expect_reply(16'(p), directed_table[0][EXIT_WORD][16*p +: 16]);
+    end
+    check_packet_round(ingress_tag, "exit case, packet read of a table word and its pieces");
+
+    ingress_tag = directed(0, "...m.", -1, exit_case(0, EXIT_WORD, "...m."), EXIT_WORD);
+    push_config(OP_STAGE_READ, 16'h0001, 16'h0000);
+    expect_reply(16'h0001, directed_table[0][EXIT_WORD][31:16]);
+    check_packet_round(ingress_tag, "exit case, packet stage read of the table word");
+
+    ingress_tag = directed(0, "...p.", 3, exit_case(0, EXIT_WORD, "...p."), EXIT_WORD);
+    push_config(OP_READ, rewrite_address(0), 16'h5AA5);
+    expect_reply(rewrite_address(0), 16'h5AA5);
+    check_packet_round(ingress_tag, "exit case, packet read of an action word behind a hit");
+
+    word = rewrite_word[0];
+    word[STOP_BIT] = rewrite_stop[0];
+    for (int p = 3; p >= 0; p--) begin
+      ingress_tag = directed(0, "mmmmm", -1, exit_case(0, EXIT_WORD, "mmmmm"), EXIT_WORD);
+      push_config(OP_STAGE_READ, 16'(p), 16'h0000);
+      expect_reply(16'(p), word[16*p +: 16]);
+      check_packet_round(ingress_tag, $sformatf("exit case, packet stage read %0d of the action word", p));
+    end
+
+    ingress_tag = directed(0, ".....", -1, exit_case(0, EXIT_NO_MASK_WORD, "....."), EXIT_NO_MASK_WORD);
+    push_config(OP_STAGE_WRITE, 16'h0002, 16'h8001);
+    expect_reply(16'h0002, 16'h8001);
+    check_packet_round(ingress_tag, "exit case, packet stage write");
+
+    ingress_tag = directed(0, ".....", -1, exit_case(0, EXIT_WORD, "....."), EXIT_WORD);
+    push_config(OP_WRITE, 16'h0041, 16'h7E7E);
+    expect_reply(16'h0041, 16'h7E7E);
+    check_packet_round(ingress_tag, "exit case, packet write of the information register");
+
+    ingress_tag = directed(0, "...m.", -1, exit_case(0, EXIT_WORD, "...m."), EXIT_WORD);
+    push_config(OP_DONE, 16'hBEEF, 16'hCAFE, 5'd6);
+    expect_reply(16'hBEEF, 16'hCAFE, {5'd6, OP_DONE});
+    check_packet_round(ingress_tag, "exit case, packet passed on done");
+
+    ingress_tag = directed(0, ".....", -1, exit_case(0, EXIT_WORD, "....."), EXIT_WORD);
+    push_config(OP_READ, map_address(0, 3), 16'hFFFF, 5'd3);
+    expect_reply(map_address(0, 3), 16'hFFFF, {5'd2, OP_READ});
+    check_packet_round(ingress_tag, "exit case, packet forwarded");
+
+    // Twelve contexts on each thread take every queue slot twice with requests to tables above 7,
+    // which no other case uses, so that each slot's table numbers carry bit 1 low.
+    for (int i = 0; i < 12; i++)
+      for (int t = 0; t < 2; t++) push_context(t, 8'(SLOT_WORD), 16'(random_word()) | 16'h0100);
+    wait_quiet();
+
     watching = 0;
     for (int s = 0; s < S; s++)
       if (scripted_head[s] != scripted_tail[s])
