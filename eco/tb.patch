--- a/tb/ocu_tb.sv
+++ b/tb/ocu_tb.sv
@@ -84,6 +84,10 @@
   // random numbers
   logic [63:0] rng;
 
+  function automatic void seed_rng(int unsigned value);
+    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hD1B5_4A32_D192_ED03);
+  endfunction
+
   function automatic logic [63:0] rnd64();
     rng = rng ^ (rng << 13);
     rng = rng ^ (rng >> 7);
@@ -394,6 +398,7 @@
     int seq;
     logic predicated;
     logic open_any;
+    logic disabled;
   } draw_t;
   draw_t draws [$];
   int draw_next;
@@ -418,6 +423,7 @@
   deferred_t deferred [$];
 
   bit [63:0] open_slots;
+  bit speculate_disable;
   logic [39:0] count [4][64];
   bit end_flag [4][64];
 
@@ -435,6 +441,7 @@
   int n_updates;
   int n_culls;
   int n_speculative;
+  int n_kinds [4];
   int measure_phase;
   int phase_cycles [4];
   int phase_requests [4];
@@ -444,6 +451,20 @@
   int phase_results [4];
   int phase_stalls [4][4];
 
+  function automatic void clear_phases();
+    for (int p = 0; p < 4; p++) begin
+      phase_cycles[p] = 0;
+      phase_requests[p] = 0;
+      phase_beats[p] = 0;
+      phase_latency[p] = 0;
+      phase_fastest[p] = 1000000;
+      phase_results[p] = 0;
+      for (int k = 0; k < 4; k++)
+        phase_stalls[p][k] = 0;
+    end
+    measure_phase = 0;
+  endfunction
+
   function automatic void model_reset();
     config_base = 2'b01;
     config_cycle.delete();
@@ -470,6 +491,7 @@
     speculative.delete();
     deferred.delete();
     open_slots = 64'd0;
+    speculate_disable = 1'b0;
     for (int k = 0; k < 4; k++)
       for (int s = 0; s < 64; s++) begin
         count[k][s] = 40'd0;
@@ -734,6 +756,7 @@
         w.predicated = d[16];
         w.query = youngest_end(w.bv);
         w.open_any = open_slots != 64'd0;
+        w.disabled = speculate_disable;
         w.first_valid = -1;
         w.kind = -1;
         w.seq = 0;
@@ -759,6 +782,11 @@
         if (d[35:32] == 4'h0) begin
           config_cycle.push_back(cycle);
           config_value.push_back(d[1:0]);
+          speculate_disable = d[2];
+          // fe_ holds fe_room verdicts at most, one of them on the port, so any more undecided draws are
+          // still in the command path
+          if (fe_room > 0 && draws.size() - draw_next >= fe_room)
+            n_writes_behind_draws++;
         end
       end
       5: begin
@@ -895,6 +923,7 @@
     int bv = int'(d[23:14]);
     int id = int'(d[13:0]);
     n_fe++;
+    n_kinds[kind]++;
     vector_output(1, 64'(d));
     fe_current_kind = kind;
     fe_current_draw = -1;
@@ -997,16 +1026,16 @@
           if (!(t.done && t.retired <= a && (t.sum == 0 || (speculative[i].replayed && speculative[i].replay_cycle <= a))))
             high++;
         end
-        if (w.open_any || high >= 16)
+        if (w.open_any || w.disabled || high >= 16)
           allowed[0] = 1'b1;
-        if (!w.open_any && low < 16)
+        if (!w.open_any && !w.disabled && low < 16)
           allowed[2] = 1'b1;
       end
     end else
       allowed[0] = 1'b1;
     if (w.kind < 0 || w.kind > 2 || !allowed[w.kind])
-      fail($sformatf("draw %0d on bv %0d accepted in cycle %0d got kind %0d, allowed %b (query %0d, open %0d)",
-                     w.id, w.bv, a, w.kind, allowed, w.query < 0 ? -1 : ends[w.query].seq, w.open_any));
+      fail($sformatf("draw %0d on bv %0d accepted in cycle %0d got kind %0d, allowed %b (query %0d, open %0d, speculate_disable %0d)",
+                     w.id, w.bv, a, w.kind, allowed, w.query < 0 ? -1 : ends[w.query].seq, w.open_any, w.disabled));
   endfunction
 
   function automatic void check_replay(int index);
@@ -1125,6 +1154,7 @@
   int pm_predicated;
   int pm_greater;
   int pm_enable;
+  int pm_disable;
   int max_open;
   int end_delay;
   int next_id;
@@ -1354,6 +1384,10 @@
       logic [31:0] value = idle_junk ? rnd64()[31:0] : 32'd0;
       value[0] = chance(pm_enable);
       value[1] = chance(pm_greater);
+      // bit 2 is left clear unless the run asks for it, so that the other runs keep every draw's decision
+      value[2] = 1'b0;
+      if (pm_disable > 0)
+        value[2] = chance(pm_disable);
       cmd_queue.push_back(cmd_config(chance(850) ? 0 : 1 + urand(15), value));
       return;
     end
@@ -1414,6 +1448,7 @@
     pm_predicated = 800;
     pm_greater = 300;
     pm_enable = 900;
+    pm_disable = 0;
     max_open = 3;
     end_delay = 120;
     cc_offer = 1000;
@@ -1699,6 +1734,7 @@
   int work_next_switch;
   int link_slot [4];
   int link_switch [4];
+  int work_gap;
 
   function automatic logic [117:0] workload_beat(int k, bit with_updates);
     logic [117:0] d = 118'd0;
@@ -1734,6 +1770,8 @@
     if (cmd_queue.size() == 0 && chance(150)) begin
       if (cycle >= work_next_switch) begin
         cmd_queue.push_back(cmd_end(work_slot, work_bv));
+        repeat (work_gap)
+          cmd_queue.push_back(cmd_draw(push_id(), work_bv, 1'b1));
         work_slot = (work_slot + 1) % 64;
         work_bv = hot_bv[urand(6)];
         cmd_queue.push_back(cmd_begin(work_slot));
@@ -1760,10 +1798,7 @@
     measure_phase = 0;
   endtask
 
-  task automatic test_workload();
-    real rate;
-    directed_defaults();
-    idle_junk = 1'b0;
+  task automatic workload_traffic(int length);
     for (int bx = 0; bx < 8; bx++)
       for (int by = 0; by < 8; by++)
         block_depth[bx][by] = 16'h1800 + urand(16'hC000);
@@ -1795,8 +1830,8 @@
       workload_cycle(1'b0);
     end
 
-    workload_phase(1, run_cycles, 1'b0);
-    workload_phase(2, run_cycles / 2, 1'b1);
+    workload_phase(1, length, 1'b0);
+    workload_phase(2, length / 2, 1'b1);
 
     // close the last query and drain
     cmd_queue.push_back(cmd_end(work_slot, work_bv));
@@ -1807,6 +1842,14 @@
         push_samples(k, work_slot, 64'd0, 1'b1);
     wait_settled(3000);
     drain();
+  endtask
+
+  task automatic test_workload();
+    real rate;
+    directed_defaults();
+    idle_junk = 1'b0;
+    work_gap = 0;
+    workload_traffic(run_cycles);
 
     rate = 100.0 * real'(phase_requests[1]) / real'(phase_cycles[1]);
     $display("FIGURE cull_rate_pct %0.1f", rate);
@@ -1853,6 +1896,7 @@
       end
       2: begin
         w_config = 20;
+        pm_disable = 400;
         w_clear = 4;
         pm_greater = 500;
         pm_enable = 800;
@@ -2888,6 +2932,7 @@
     wait_cycles(600);
     drain();
     slice_backpressure();
+    held_query_commands();
   endtask
 
   // a 16 x 8 request at an odd local column needs a second bank cycle in every slice
@@ -2940,6 +2985,558 @@
     drain();
   endtask
 
+  // query commands behind a held command
+  int held_ids [$];
+
+  function automatic void push_held_draw();
+    held_ids.push_back(push_draw(urand(1024), 1'b0));
+  endfunction
+
+  // Every command taken and cmd_ready low: the last one stands in the port register and the one before
+  // it in the waiting entry. This needs the third command to be taken before cmd_ready falls, which the
+  // interface allows and the back-to-back offers here give.
+  function automatic bit path_full();
+    return !cmd_busy && cmd_queue.size() == 0 && !cmd_ready;
+  endfunction
+
+  function automatic void check_held(int verdicts, string what);
+    foreach (held_ids[i])
+      expect_kind(held_ids[i], 0, what);
+    if (n_fe - n_replays - verdicts != held_ids.size())
+      fail($sformatf("%s: %0d draw verdicts on fe_ for %0d draws", what, n_fe - n_replays - verdicts, held_ids.size()));
+    held_ids.delete();
+  endfunction
+
+  // A QUERY_BEGIN or QUERY_END that waits behind a held command gives no verdict on fe_ when it goes
+  // on. The hold is lifted for good, not for one cycle, so that fe_ has room for a draw in the cycle in
+  // which the query command leaves. The number of draws ahead of it grows until it is seen waiting.
+  task automatic held_query_commands();
+    directed_defaults();
+
+    // behind a draw on a held fe_
+    for (int ended = 0; ended < 2; ended++) begin
+      string command = ended != 0 ? "QUERY_END" : "QUERY_BEGIN";
+      int reached = 0;
+      for (int lead = 1; lead <= 16 && reached == 0; lead++) begin
+        int slot = 40 + lead;
+        int verdicts;
+        string what = $sformatf("%s behind %0d draws on a held fe_", command, lead);
+        if (ended != 0)
+          cmd_queue.push_back(cmd_begin(slot));
+        wait_quiet(300);
+        verdicts = n_fe - n_replays;
+        fe_force = 0;
+        repeat (lead)
+          push_held_draw();
+        cmd_queue.push_back(ended != 0 ? cmd_end(slot, 200 + lead) : cmd_begin(slot));
+        push_held_draw();
+        wait_cycles(30);
+        if (path_full()) begin
+          reached++;
+          note($sformatf("%s stands in the waiting entry", what));
+        end
+        fe_force = 1;
+        wait_quiet(300);
+        check_held(verdicts, what);
+        if (ended == 0)
+          cmd_queue.push_back(cmd_end(slot, 200 + lead));
+        push_end_beats(slot, lead % 3);
+        wait_settled(500);
+      end
+      if (reached == 0)
+        fail($sformatf("no %s stood in the waiting entry behind a draw on a held fe_", command));
+    end
+
+    // Behind a QUERY_END that waits for a full retire queue, with fe_ free. The two QUERY_END commands
+    // are for slots that are not open, so the queue holds them once the first two queries retire.
+    begin
+      string what = "QUERY_END behind a QUERY_END that waits for a full retire queue";
+      int verdicts = n_fe - n_replays;
+      for (int s = 0; s < 64; s++) begin
+        cmd_queue.push_back(cmd_begin(s));
+        cmd_queue.push_back(cmd_end(s, 300 + s));
+      end
+      wait_commands(n_commands + 128, 400, what);
+      cmd_queue.push_back(cmd_end(0, 400));
+      cmd_queue.push_back(cmd_end(1, 401));
+      push_held_draw();
+      wait_cycles(30);
+      if (!path_full())
+        fail($sformatf("%s: the commands behind it did not wait", what));
+      for (int s = 0; s < 64; s++)
+        push_end_beats(s, s % 3);
+      wait_results(n_qr + 64, 1000);
+      push_end_beats(0, 1);
+      push_end_beats(1, 0);
+      wait_settled(500);
+      check_held(verdicts, what);
+    end
+    drain();
+  endtask
+
+  // speculate_disable
+  localparam int HIDDEN_BV = 900;
+  localparam int SHOWN_BV = 901;
+
+  string part;
+  int fe_room;
+  int n_writes_behind_draws;
+  int case_ids [$];
+  int case_kinds [$];
+
+  function automatic logic [63:0] cmd_mode(bit off);
+    logic [31:0] value = idle_junk ? rnd64()[31:0] : 32'd0;
+    value[2:0] = {off, 2'b01};
+    return cmd_config(0, value);
+  endfunction
+
+  function automatic void push_pending(int slot, int bv);
+    cmd_queue.push_back(cmd_begin(slot));
+    cmd_queue.push_back(cmd_end(slot, bv));
+  endfunction
+
+  function automatic void push_case_draw(int bv, bit predicated, int kind);
+    case_ids.push_back(push_draw(bv, predicated));
+    case_kinds.push_back(kind);
+  endfunction
+
+  // mostly predicated draws on the pending volume, now and then one that the bit must leave alone
+  function automatic void case_draw(int bv, bit off);
+    case (urand(10))
+      7: push_case_draw(bv, 1'b0, 0);
+      8: push_case_draw(HIDDEN_BV, 1'b1, 1);
+      9: push_case_draw(SHOWN_BV, 1'b1, 0);
+      default: push_case_draw(bv, 1'b1, off ? 0 : 2);
+    endcase
+  endfunction
+
+  // unpredicated draws that take every place on a held fe_, so that the draws behind them wait in the
+  // command path
+  function automatic void push_fillers();
+    repeat (fe_room)
+      push_case_draw(SHOWN_BV, 1'b0, 0);
+  endfunction
+
+  function automatic void check_case_kinds(string what);
+    foreach (case_ids[i])
+      expect_kind(case_ids[i], case_kinds[i], $sformatf("%s, draw %0d", what, i));
+  endfunction
+
+  function automatic void check_case_replays(string what, bit nonzero);
+    foreach (case_ids[i])
+      expect_replay(case_ids[i], case_kinds[i] == 2 && nonzero, $sformatf("%s, draw %0d", what, i));
+    case_ids.delete();
+    case_kinds.delete();
+  endfunction
+
+  // volume HIDDEN_BV gets a zero visibility bit
+  task automatic speculate_setup();
+    directed_defaults();
+    cmd_queue.push_back(cmd_mode(1'b0));
+    push_pending(63, HIDDEN_BV);
+    push_end_beats(63, 0);
+    wait_settled(500);
+  endtask
+
+  // Two writes and the draws before, between and after them are offered back to back while fe_ready
+  // is low or mostly low, so that draws wait in the command path when a write is accepted.
+  task automatic speculate_order();
+    int round = 0;
+    int behind = n_writes_behind_draws;
+    speculate_setup();
+    for (int polarity = 0; polarity < 2; polarity++)
+      for (int style = 0; style < 2; style++)
+        for (int n0 = 0; n0 <= 2; n0++)
+          for (int n1 = 0; n1 <= 2; n1++)
+            for (int n2 = 0; n2 <= 2; n2++) begin
+              bit start = polarity == 1;
+              int slot = round % 48;
+              int bv = 40 + round % 8;
+              bit nonzero = round % 3 != 0;
+              string ready = style == 0 ? "low" : "random";
+              string what = $sformatf("order, bit %0d then %0d then %0d, draws %0d %0d %0d, fe_ready %s",
+                                      start, !start, start, n0, n1, n2, ready);
+              cmd_queue.push_back(cmd_mode(start));
+              cmd_queue.push_back(cmd_config(1 + urand(15), 32'hFFFF_FFFF));
+              push_pending(slot, bv);
+              wait_quiet(300);
+              if (style == 0)
+                fe_force = 0;
+              else begin
+                fe_force = -1;
+                fe_ready_pm = 250;
+              end
+              push_fillers();
+              repeat (n0)
+                case_draw(bv, start);
+              cmd_queue.push_back(cmd_mode(!start));
+              repeat (n1)
+                case_draw(bv, !start);
+              cmd_queue.push_back(cmd_mode(start));
+              repeat (n2)
+                case_draw(bv, start);
+              wait_cycles(10 + urand(16));
+              fe_force = 1;
+              wait_quiet(500);
+              check_case_kinds(what);
+              push_end_beats(slot, nonzero ? 1 + urand(40) : 0);
+              wait_settled(500);
+              check_case_replays(what, nonzero);
+              round++;
+            end
+    behind = n_writes_behind_draws - behind;
+    note($sformatf("order: %0d writes accepted while a draw waited in the command path", behind));
+    if (behind < 20)
+      fail($sformatf("order: only %0d writes accepted while a draw waited in the command path", behind));
+
+    // the writes pass a QUERY_END that waits for a full retire queue, and the draws behind it follow them
+    for (int polarity = 0; polarity < 2; polarity++) begin
+      bit start = polarity == 1;
+      string what = $sformatf("order behind a full retire queue, bit %0d then %0d then %0d", start, !start, start);
+      cmd_queue.push_back(cmd_mode(start));
+      for (int s = 0; s < 64; s++)
+        push_pending(s, 500 + s % 4);
+      wait_commands(n_commands + 129, 400, what);
+      cmd_queue.push_back(cmd_end(0, 610));
+      cmd_queue.push_back(cmd_mode(!start));
+      push_case_draw(610, 1'b1, !start ? 0 : 2);
+      cmd_queue.push_back(cmd_mode(start));
+      push_case_draw(610, 1'b1, start ? 0 : 2);
+      wait_cycles(100);
+      push_end_beats(0, 5);
+      wait_results(n_qr + 1, 500);
+      wait_quiet(500);
+      check_case_kinds(what);
+      for (int s = 1; s < 64; s++)
+        push_end_beats(s, s % 3);
+      wait_results(n_qr + 63, 3000);
+      push_end_beats(0, 1);
+      wait_settled(1000);
+      check_case_replays(what, 1'b1);
+    end
+    cmd_queue.push_back(cmd_mode(1'b0));
+    wait_quiet(100);
+  endtask
+
+  // Draws, then query commands, offered while fe_ready is low. fe_ready then rises for one cycle at a
+  // time, each time once the commands have stopped moving. Every transfer on fe_ makes room for one
+  // more draw, and the query commands must go on as soon as no draw is ahead of them, so the number
+  // of pulses needed grows by exactly one with each draw beyond those that fit at once. That number of
+  // draws is kept in fe_room for the cases that need draws to wait in the command path.
+  task automatic speculate_path();
+    int fit = -1;
+    speculate_setup();
+    for (int lead = 1; lead <= 14; lead++) begin
+      int pulses = 0;
+      int last = -1;
+      string what = $sformatf("query commands behind %0d draws on a held fe_", lead);
+      push_pending(20, 95);
+      wait_quiet(300);
+      fe_force = 0;
+      for (int i = 0; i < lead; i++)
+        push_case_draw(95, 1'b1, 2);
+      for (int s = 0; s < 3; s++)
+        push_pending(21 + s, 96 + s);
+      while (cmd_busy || cmd_queue.size() > 0) begin
+        if (n_commands == last) begin
+          if (pulses == lead) begin
+            fail($sformatf("%s: commands still wait after %0d transfers on fe_", what, pulses));
+            break;
+          end
+          fe_force = 1;
+          step();
+          fe_force = 0;
+          pulses++;
+        end
+        last = n_commands;
+        wait_cycles(30);
+      end
+      if (fit < 0 && pulses > 0)
+        fit = lead - 1;
+      if (fit >= 0 && pulses != lead - fit)
+        fail($sformatf("%s: the query commands went on after %0d transfers on fe_, expected %0d since %0d draws fit at once",
+                       what, pulses, lead - fit, fit));
+      fe_force = 1;
+      wait_quiet(300);
+      check_case_kinds(what);
+      for (int s = 20; s < 24; s++)
+        push_end_beats(s, s == 20 ? 2 : 0);
+      wait_settled(500);
+      check_case_replays(what, 1'b1);
+    end
+    note($sformatf("draws that fit at once on a held fe_: %0d", fit));
+    if (fit < 1 || fit > 12)
+      fail($sformatf("query commands behind draws on a held fe_: %0d draws fit at once, the case needs 1 to 12", fit));
+    fe_room = fit < 1 ? 1 : fit;
+  endtask
+
+  // Entries written before the bit is set resolve at their query's retire, one release or one replay
+  // each, with the write placed from before the retire to after it. A second query keeps its entries
+  // while the first retires, and retires with the bit still set in half of the rounds.
+  task automatic speculate_table();
+    int round = 0;
+    int early [$];
+    int second [$];
+    speculate_setup();
+    for (int nonzero = 0; nonzero < 2; nonzero++)
+      for (int offset = -6; offset <= 24; offset += 2) begin
+        int slot = (2 * round) % 48;
+        int bv = 70 + 2 * (round % 4);
+        int sum = nonzero != 0 ? 6 : 0;
+        bit keep_set = round % 2 == 1;
+        string what = $sformatf("table, bit set %0d cycles after the end beats, first sum %0d", offset, sum);
+        early.delete();
+        second.delete();
+        cmd_queue.push_back(cmd_mode(1'b0));
+        push_pending(slot, bv);
+        push_pending(slot + 1, bv + 1);
+        for (int i = 0; i < 3; i++)
+          early.push_back(push_draw(bv, 1'b1));
+        for (int i = 0; i < 2; i++)
+          second.push_back(push_draw(bv + 1, 1'b1));
+        wait_quiet(300);
+        foreach (early[i])
+          expect_kind(early[i], 2, what);
+        foreach (second[i])
+          expect_kind(second[i], 2, what);
+        for (int j = 0; j <= 40; j++) begin
+          if (j == 8)
+            push_end_beats(slot, sum);
+          if (j == 8 + offset) begin
+            cmd_queue.push_back(cmd_mode(1'b1));
+            void'(push_draw(bv, 1'b1));
+            push_case_draw(bv + 1, 1'b1, 0);
+          end
+          if (j == 14 + offset && !keep_set) begin
+            cmd_queue.push_back(cmd_mode(1'b0));
+            void'(push_draw(bv, 1'b1));
+            push_case_draw(bv + 1, 1'b1, 2);
+          end
+          step();
+        end
+        wait_settled(500);
+        check_case_kinds(what);
+        foreach (early[i])
+          expect_replay(early[i], sum != 0, what);
+        foreach (second[i])
+          expect_replay(second[i], 1'b0, $sformatf("%s, before the second retire", what));
+        push_end_beats(slot + 1, sum != 0 ? 0 : 4);
+        wait_settled(500);
+        foreach (second[i])
+          expect_replay(second[i], sum == 0, $sformatf("%s, second query", what));
+        check_case_replays($sformatf("%s, second query", what), sum == 0);
+        round++;
+      end
+
+    // A full table keeps its sixteen entries while the bit is set and empties at the retire. Draws with
+    // the bit set write nothing, so sixteen more fit once it is cleared.
+    for (int nonzero = 0; nonzero < 2; nonzero++) begin
+      string sum = nonzero != 0 ? "nonzero" : "zero";
+      string what = $sformatf("full table with the bit set, sum %s", sum);
+      cmd_queue.push_back(cmd_mode(1'b0));
+      push_pending(10, 90);
+      for (int i = 0; i < 16; i++)
+        push_case_draw(90, 1'b1, 2);
+      push_case_draw(90, 1'b1, 0);
+      cmd_queue.push_back(cmd_mode(1'b1));
+      push_case_draw(90, 1'b1, 0);
+      wait_quiet(300);
+      push_end_beats(10, nonzero != 0 ? 3 : 0);
+      wait_settled(500);
+      push_case_draw(90, 1'b1, nonzero != 0 ? 0 : 1);
+      push_pending(11, 91);
+      for (int i = 0; i < 5; i++)
+        push_case_draw(91, 1'b1, 0);
+      wait_quiet(300);
+      check_case_kinds(what);
+      check_case_replays(what, nonzero != 0);
+      cmd_queue.push_back(cmd_mode(1'b0));
+      for (int i = 0; i < 16; i++)
+        push_case_draw(91, 1'b1, 2);
+      push_case_draw(91, 1'b1, 0);
+      wait_quiet(300);
+      check_case_kinds($sformatf("%s, after the bit is cleared", what));
+      push_end_beats(11, 2);
+      wait_settled(500);
+      check_case_replays($sformatf("%s, after the bit is cleared", what), 1'b1);
+    end
+  endtask
+
+  // A write accepted from three cycles before to four after a draw. With fe_ held low and full, fe_ is
+  // released from two cycles before to two after the write, which moves the waiting draw's decision
+  // around it.
+  task automatic speculate_timing();
+    int round = 0;
+    speculate_setup();
+    for (int polarity = 0; polarity < 2; polarity++)
+      for (int offset = -3; offset <= 4; offset++)
+        for (int free_at = -3; free_at <= 2; free_at++) begin
+          bit start = polarity == 1;
+          int slot = round % 48;
+          int bv = 80 + round % 8;
+          bit nonzero = round % 2 == 0;
+          bit held = free_at > -3;
+          string ready = held ? $sformatf("fe_ released %0d cycles after the write", free_at) : "fe_ free";
+          string what = $sformatf("timing, bit %0d then %0d, write %0d cycles after the draw, %s", start, !start, offset, ready);
+          if (offset == 0)
+            continue;
+          cmd_queue.push_back(cmd_mode(start));
+          push_pending(slot, bv);
+          wait_quiet(300);
+          if (held) begin
+            fe_force = 0;
+            push_fillers();
+          end
+          for (int j = -4; j <= 8; j++) begin
+            if (j == offset) begin
+              cmd_queue.push_back(cmd_mode(!start));
+              if (offset > 0)
+                push_case_draw(bv, 1'b1, !start ? 0 : 2);
+            end
+            if (j == 0)
+              push_case_draw(bv, 1'b1, (offset < 0 ? !start : start) ? 0 : 2);
+            if (held && j == offset + free_at)
+              fe_force = 1;
+            step();
+          end
+          fe_force = 1;
+          wait_quiet(300);
+          check_case_kinds(what);
+          push_end_beats(slot, nonzero ? 3 : 0);
+          wait_settled(500);
+          check_case_replays(what, nonzero);
+          round++;
+        end
+    cmd_queue.push_back(cmd_mode(1'b0));
+    wait_quiet(100);
+  endtask
+
+  // The bit reads 0 after every reset, also when a write sets it in the last cycles before the reset
+  // and when draws wait on a held fe_ at the reset.
+  task automatic speculate_reset();
+    for (int round = 0; round < 8; round++) begin
+      int bv = 120 + round;
+      string ready = round % 2 == 0 ? "held low" : "free";
+      string what = $sformatf("reset %0d cycles after a write that sets the bit, fe_ %s", round / 2, ready);
+      directed_defaults();
+      cmd_queue.push_back(cmd_mode(1'b1));
+      push_pending(1, bv);
+      push_case_draw(bv, 1'b1, 0);
+      wait_quiet(300);
+      check_case_kinds($sformatf("%s, before the reset", what));
+      case_ids.delete();
+      case_kinds.delete();
+      fe_force = round % 2 == 0 ? 0 : 1;
+      if (round % 2 == 0)
+        repeat (fe_room)
+          void'(push_draw(SHOWN_BV, 1'b0));
+      void'(push_draw(bv, 1'b1));
+      wait_commands(n_commands + cmd_queue.size() + int'(cmd_busy), 100, what);
+      cmd_queue.push_back(cmd_mode(1'b1));
+      void'(push_draw(bv, 1'b1));
+      wait_cycles(round / 2);
+      reset_left = 4;
+      wait_cycles(4);
+      fe_force = 1;
+
+      // the first commands after the reset
+      push_pending(2, bv + 10);
+      push_case_draw(bv + 10, 1'b1, 2);
+      if (round % 4 == 3) begin
+        cmd_queue.push_back(cmd_mode(1'b1));
+        push_case_draw(bv + 10, 1'b1, 0);
+      end
+      wait_quiet(300);
+      check_case_kinds($sformatf("%s, after the reset", what));
+      push_end_beats(2, round % 3);
+      wait_settled(500);
+      check_case_replays($sformatf("%s, after the reset", what), round % 3 != 0);
+      cmd_queue.push_back(cmd_mode(1'b0));
+      wait_quiet(100);
+    end
+  endtask
+
+  // Random traffic that writes the bit often, with fe_ and the other outputs held for stretches.
+  // With one slot open at most, many draws find a pending query and no open slot.
+  task automatic speculate_random();
+    traffic_defaults();
+    w_config = 25;
+    pm_disable = 500;
+    max_open = 1;
+    end_delay = 60;
+    fe_ready_pm = 500;
+    hold_pm = 15;
+    hold_max = 40;
+    wait_cycles(run_cycles / 2);
+    drain();
+  endtask
+
+  // The workload twice from one seed, with draws between each query's end and the next begin, which
+  // are culled speculatively in the first pass and must be rendered in the second, with the bit set.
+  // Coarse cull and sample counting must not notice.
+  task automatic speculate_workload();
+    real cull_rate [2];
+    real update_rate [2];
+    real sample_rate [2];
+    int kinds [2][4];
+    for (int pass = 0; pass < 2; pass++) begin
+      reset_left = 4;
+      wait_cycles(4);
+      directed_defaults();
+      idle_junk = 1'b0;
+      seed_rng(seed + 1000);
+      clear_phases();
+      work_gap = 3;
+      cmd_queue.push_back(cmd_mode(pass == 1));
+      for (int k = 0; k < 4; k++)
+        kinds[pass][k] = n_kinds[k];
+      workload_traffic(2000);
+      for (int k = 0; k < 4; k++)
+        kinds[pass][k] = n_kinds[k] - kinds[pass][k];
+      work_gap = 0;
+      cull_rate[pass] = 100.0 * real'(phase_requests[1]) / real'(phase_cycles[1]);
+      update_rate[pass] = 100.0 * real'(phase_requests[2]) / real'(phase_cycles[2]);
+      sample_rate[pass] = 100.0 * real'(phase_beats[1]) / real'(4 * phase_cycles[1]);
+      note($sformatf("workload with speculate_disable %0d: cull rate %0.1f%%, with updates %0.1f%%, sample rate %0.1f%%, latency %0d and %0d, fe kinds %p",
+                     pass, cull_rate[pass], update_rate[pass], sample_rate[pass], phase_latency[1], phase_latency[2], kinds[pass]));
+      if (phase_requests[1] != phase_cycles[1] || phase_latency[1] != 7 || phase_fastest[1] != 7)
+        fail($sformatf("workload with speculate_disable %0d: %0d requests in %0d cycles, latency %0d to %0d",
+                       pass, phase_requests[1], phase_cycles[1], phase_fastest[1], phase_latency[1]));
+      if (update_rate[pass] < 40.0 || phase_latency[2] > 32)
+        fail($sformatf("workload with speculate_disable %0d and updates: cull rate %0.1f%% latency %0d",
+                       pass, update_rate[pass], phase_latency[2]));
+      for (int k = 0; k < 4; k++)
+        if (phase_stalls[1][k] > phase_results[1] + 2)
+          fail($sformatf("workload with speculate_disable %0d: link %0d refused %0d beats around %0d readouts",
+                         pass, k, phase_stalls[1][k], phase_results[1]));
+    end
+    if (kinds[0][2] == 0 || kinds[0][3] == 0)
+      fail($sformatf("workload without speculate_disable: %0d speculative culls and %0d replays, the case needs both",
+                     kinds[0][2], kinds[0][3]));
+    if (kinds[1][2] != 0 || kinds[1][3] != 0)
+      fail($sformatf("workload with speculate_disable: %0d speculative culls and %0d replays", kinds[1][2], kinds[1][3]));
+    if (update_rate[1] < update_rate[0] - 1.0 || sample_rate[1] < sample_rate[0] - 0.5)
+      fail($sformatf("workload with speculate_disable: cull rate with updates %0.1f%% and sample rate %0.1f%%, %0.1f%% and %0.1f%% without",
+                     update_rate[1], sample_rate[1], update_rate[0], sample_rate[0]));
+  endtask
+
+  task automatic test_speculate();
+    speculate_path();
+    if (part == "all" || part == "order")
+      speculate_order();
+    if (part == "all" || part == "table")
+      speculate_table();
+    if (part == "all" || part == "timing")
+      speculate_timing();
+    if (part == "all" || part == "reset")
+      speculate_reset();
+    if (part == "all" || part == "random")
+      speculate_random();
+    if (part == "all" || part == "workload")
+      speculate_workload();
+    drain();
+  endtask
+
 `ifdef COUNT_PRELOAD
   localparam int CARRY_SLOTS = 33;
 
@@ -3106,7 +3703,11 @@
       watch_tile = -1;
     if (!$value$plusargs("trace_to=%d", trace_to))
       trace_to = -2;
-    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
+    if (!$value$plusargs("part=%s", part))
+      part = "all";
+    fe_room = -1;
+    n_writes_behind_draws = 0;
+    seed_rng(seed);
     errors = 0;
     rising_seen = 1'b0;
     cycle = 1;
@@ -3120,17 +3721,7 @@
     end
     for (int k = 0; k < 4; k++)
       n_link_beats[k] = 0;
-    for (int p = 0; p < 4; p++) begin
-      phase_cycles[p] = 0;
-      phase_requests[p] = 0;
-      phase_beats[p] = 0;
-      phase_latency[p] = 0;
-      phase_fastest[p] = 1000000;
-      phase_results[p] = 0;
-      for (int k = 0; k < 4; k++)
-        phase_stalls[p][k] = 0;
-    end
-    measure_phase = 0;
+    clear_phases();
     vrd_hold = 0;
     fe_hold = 0;
     qr_hold = 0;
@@ -3144,6 +3735,9 @@
     n_updates = 0;
     n_culls = 0;
     n_speculative = 0;
+    for (int i = 0; i < 4; i++)
+      n_kinds[i] = 0;
+    work_gap = 0;
     region_x = 16 * urand(4);
     region_y = 8 * urand(4);
     started = 1'b0;
@@ -3201,6 +3795,7 @@
       "review": test_review();
       "predicate": test_predicate();
       "backpressure": test_backpressure();
+      "speculate": test_speculate();
       "vectors": test_vectors(vector_file);
 `ifdef COUNT_PRELOAD
       "count_carry": test_count_carry();
