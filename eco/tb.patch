--- a/tb/ventnor_agu_tb.sv
+++ b/tb/ventnor_agu_tb.sv
@@ -523,6 +523,13 @@
   longint two_trip_loads = 0;
   int     illegal_way_departures = 0;
 
+  // Departures from the replay queue, for the starvation mask and its bound
+  bit          queue_left [64];
+  logic [11:0] queue_bank [64];
+  longint      last_queue_departure = 0;
+  longint      bound_reported = -1;
+  int          masked_loads = 0;
+
   // Cache model
   logic [35:0] line_vtag [SETS][WAYS];
   bit          line_valid [SETS][WAYS];
@@ -601,10 +608,15 @@
     return register_value;
   endfunction
 
+  // Set that the block reads, from base + disp with the index left out
+  function automatic logic [5:0] set_of(logic [63:0] base, logic [31:0] disp);
+    logic [11:0] sum;
+    sum = base[11:0] + disp[11:0];
+    return sum[11:6];
+  endfunction
+
   function automatic bit carry_of(logic [63:0] base, logic [31:0] disp, logic [63:0] va);
-    logic [5:0] predicted;
-    predicted = base[11:6] + disp[11:6];
-    return predicted != va[11:6];
+    return set_of(base, disp) != va[11:6];
   endfunction
 
   // Operands are solved for the target in the transfer cycle, because a bus
@@ -666,6 +678,16 @@
     return op;
   endfunction
 
+  // Register-operand op whose scaled index is one line (8 << 3), so that
+  // base + disp lies in the line below va and the load is a carry mispredict
+  function automatic op_t index_carry_op(logic [63:0] va, logic [31:0] disp, logic [1:0] size);
+    op_t op;
+    op = plain_op(va - 64'h40, disp, size);
+    op.index = 64'd8;
+    op.scale = 2'd3;
+    return op;
+  endfunction
+
   // Random traffic
   function automatic logic [63:0] pick_resident(output bit found);
     int set;
@@ -727,26 +749,31 @@
       2: op.disp = 32'(below(1 << 20)) << 4;
       default: op.disp = 32'(random64());
     endcase
-    if (traffic == FAULT_CARRY && offset != 6'd63) begin
-      // Register operands with disp[5:0] above the offset carry out of bit 5
+    if (traffic == FAULT_CARRY) begin
       op.base_src = 4'd0;
       op.index_src = 4'd0;
-      op.index = 64'd0;
-      op.disp[5:0] = offset + 6'd1 + 6'(below(63 - int'(offset)));
+      op.index = 64'd8;
+      op.scale = 2'd3;
     end
     return op;
   endfunction
 
-  // Load-rate workload op: 8 bytes aligned, register operands, index 0,
-  // and a carry out of bits [5:0] exactly when disp[5:0] is above the offset
+  // Load-rate workload op: 8 bytes aligned and register operands. A carry
+  // mispredict takes a scaled index of one line, and the other loads index 0.
+  // With displacement_carries set, the carry comes from disp[5:0] above the
+  // word offset instead, which the block now predicts.
+  bit displacement_carries = 1'b0;
+
   function automatic op_t workload_op();
     op_t op;
     bit found;
+    bit carry;
     logic [63:0] va;
     int slot;
     int low;
     va = pick_resident(found);
-    if (permille(carry_permille)) begin
+    carry = permille(carry_permille);
+    if (carry && displacement_carries) begin
       slot = below(7);
       low = 8 * (slot + 1 + below(7 - slot));
     end else begin
@@ -754,7 +781,8 @@
       low = 8 * below(slot + 1);
     end
     va = va + 64'(8 * slot);
-    op = plain_op(va, 32'(below(64)) << 6 | 32'(low), 2'd3);
+    if (carry && !displacement_carries) op = index_carry_op(va, 32'(below(64)) << 6 | 32'(low), 2'd3);
+    else op = plain_op(va, 32'(below(64)) << 6 | 32'(low), 2'd3);
     return op;
   endfunction
 
@@ -1089,6 +1117,14 @@
       stall_reported = 1'b0;
       if (counting && dc_hit[lane]) expect_count[7]++;
       tag = int'(dc_tag[lane]);
+
+      // A first pass leaves on its own lane four cycles after transfer, or
+      // later only after a freeze. Anything else came from the queue.
+      if (live[tag] && (loads[tag].departures != 0 || cycle - loads[tag].issued != 4 || lane != loads[tag].port)) begin
+        queue_left[int'(cycle % 64)] = 1'b1;
+        queue_bank[int'(cycle % 64)] |= dc_bank[lane];
+        last_queue_departure = cycle;
+      end
       if (dc_hit[lane]) begin
 
         // A report with an illegal way comes back as that way with no bank
@@ -1213,10 +1249,21 @@
                      tag, lane, loads[tag].issued + 5));
   endtask
 
+  // Banks that the mask may have held at the stage-R cycle before this one:
+  // a replay leaves with the bank at this edge, the cycles before were
+  // running, and no replay left in the eight before, in which the head lost
+  function automatic logic [11:0] mask_release(longint c);
+    if (!calm_span(c - 12, c - 1)) return '0;
+    for (longint d = c - 8; d < c; d++)
+      if (queue_left[int'(d % 64)]) return '0;
+    return queue_bank[int'(c % 64)];
+  endfunction
+
   // First-pass deadline: loads transferred four cycles ago
   task automatic check_first_pass();
     load_t l;
     logic [11:0] beaten;
+    logic [11:0] held;
     for (int tag = 0; tag < LOAD_TAGS; tag++) begin
       if (!live[tag] || loads[tag].issued != cycle - 4 || loads[tag].departures != 0) continue;
       loads[tag].quiet = calm_span(loads[tag].issued, loads[tag].issued + 3);
@@ -1233,20 +1280,42 @@
         if (lane != l.port && sent[lane][int'(cycle % 4)].valid && sent[lane][int'(cycle % 4)].hit &&
             ranks_above(l.port, lane, cycle - 1))
           beaten = beaten | 12'(1 << sent[lane][int'(cycle % 4)].way);
-      if (beaten == '0)
-        fail($sformatf("tag %0d: port %0d load without carry did not leave four cycles after transfer, and no higher lane took a bank",
+      held = mask_release(cycle);
+      if (beaten == '0 && held == '0)
+        fail($sformatf("tag %0d: port %0d load without carry did not leave four cycles after transfer, and no higher lane or masked replay took a bank",
                        tag, l.port));
       else if (l.model_hit == 0)
         fail($sformatf("tag %0d: port %0d load that the table cannot predict did not leave four cycles after transfer",
                        tag, l.port));
-      else if (l.model_hit == 1 && !beaten[l.model_way])
-        fail($sformatf("tag %0d: port %0d load predicted in way %0d was held back, but no higher lane took bank %0d (%03h)",
-                       tag, l.port, l.model_way, l.model_way, beaten));
+      else if (l.model_hit == 1 && !beaten[l.model_way] && !held[l.model_way])
+        fail($sformatf("tag %0d: port %0d load predicted in way %0d was held back, but no higher lane took bank %0d (%03h) and no masked replay left with it (%03h)",
+                       tag, l.port, l.model_way, l.model_way, beaten, held));
+      if (l.model_hit == 1 && held[l.model_way]) masked_loads++;
       loads[tag].lost = 1'b1;
-      loads[tag].beaten = beaten;
+      loads[tag].beaten = beaten | held;
     end
   endtask
 
+  // A way-known head leaves by the fourth running cycle after its eighth loss
+  // in a row, so a replay leaves within 12 running cycles of the last one, or
+  // of the stage-R edge at which a known loser entered the queue. Loads that
+  // bank arbitration held back are way-known. The bound is not judged while a
+  // carry mispredict, a way-unknown entry, may be in the queue.
+  task automatic check_head_bound();
+    longint anchor;
+    anchor = -1;
+    for (int tag = 0; tag < LOAD_TAGS; tag++) begin
+      if (!live[tag] || loads[tag].departures != 0) continue;
+      if (loads[tag].carry) return;
+      if (loads[tag].lost && (anchor < 0 || loads[tag].issued + 4 < anchor)) anchor = loads[tag].issued + 4;
+    end
+    if (anchor < 0) return;
+    if (last_queue_departure > anchor) anchor = last_queue_departure;
+    if (cycle - anchor <= 12 || anchor == bound_reported || !calm_span(anchor, cycle)) return;
+    fail($sformatf("no replay has left since cycle %0d, although a way-known loser waits and no cycle froze", anchor));
+    bound_reported = anchor;
+  endtask
+
   // Stores
   task automatic take_stores();
     store_t s;
@@ -1405,6 +1474,36 @@
     iss_tag[port] = 7'(below(128));
   endtask
 
+  // Ops planned for a cycle. Port -1 takes the lowest ready load link that
+  // has nothing else offered, as a scheduler polling one line would.
+  typedef struct {
+    longint at;
+    int     port;
+    op_t    op;
+  } planned_t;
+
+  planned_t plan [$];
+  logic [35:0] poll_line = '0;
+
+  task automatic offer_planned();
+    int port;
+    int id;
+    op_t op;
+    while (plan.size() != 0 && plan[0].at <= cycle) begin
+      port = plan[0].port;
+      for (int p = 0; p < LOAD_PORTS && port < 0; p++)
+        if (iss_ready[p] === 1'b1 && first_offered(p) < 0) port = p;
+      if (plan[0].at < cycle || port < 0)
+        fail($sformatf("planned op for cycle %0d found no ready load link", plan[0].at));
+      else begin
+        op = plan[0].op;
+        op.at_cycle = cycle;
+        id = Sequencer::push_op(port, op);
+      end
+      void'(plan.pop_front());
+    end
+  endtask
+
   function automatic int first_offered(int port);
     foreach (offered[i]) if (offered[i].port == port) return i;
     return -1;
@@ -1426,6 +1525,7 @@
     load_t l;
     store_t s;
     first = released_cycle == cycle;
+    if (rst_n) offer_planned();
     for (int port = 0; port < PORTS; port++) begin
       next = first_offered(port);
       if (next < 0 && traffic != QUIET && rst_n) begin
@@ -1489,7 +1589,7 @@
         l.known_way = '0;
         l.lost = 1'b0;
         l.beaten = '0;
-        l.read_set = b[11:6] + op.disp[11:6];
+        l.read_set = set_of(b, op.disp);
         l.looked_up = 1'b0;
         l.seen_tags = '0;
         l.seen_valid = '0;
@@ -1744,6 +1844,8 @@
       // What the block did in this cycle
       previous_edge_rst_n = edge_rst_n;
       edge_rst_n = rst_n;
+      queue_left[int'(cycle % 64)] = 1'b0;
+      queue_bank[int'(cycle % 64)] = '0;
 
       // Micro-tag table and bubbles in this cycle
       follow_config();
@@ -1764,6 +1866,7 @@
         end
         take_departures();
         check_first_pass();
+        check_head_bound();
         take_stores();
 
         // Even frozen, the block sends its head every few cycles
@@ -1883,7 +1986,7 @@
       bit busy;
       spent = 0;
       forever begin
-        busy = fills.size() != 0 || offered.size() != 0;
+        busy = fills.size() != 0 || offered.size() != 0 || plan.size() != 0;
         for (int t = 0; t < LOAD_TAGS; t++) if (live[t]) busy = 1'b1;
         if (stores.size() != 0) busy = 1'b1;
         if (!busy || finished) break;
@@ -2141,10 +2244,11 @@
       // Predicted miss, then a true miss
       load_alone(2, expecting(plain_op(a4 + 64'h8, 32'h0, 2'd3), 0, 0, 4, 2));
 
-      // Carry out of bits [5:0], replayed through a bubble at the true set
-      op = expecting(plain_op(a1 + 64'h30, 32'h1F8, 2'd3), 1, 7, 9);
+      // Carry from the scaled index, replayed through a bubble at the true set
+      op = expecting(index_carry_op(a1 + 64'h30, 32'h1F8, 2'd3), 1, 7, 9);
       op.expect_bubble_lane = 1'b1;
       load_alone(2, op);
+      revised_sets();
 
       // Two hits on bank 7 in one cycle, at every priority offset
       for (int k = 0; k < 8; k++) begin
@@ -2179,7 +2283,7 @@
         wait_fills();
         at = cycle + 6;
         at = at + (k - (at + 3 - priority_zero) % 4 + 4) % 4;
-        op = plain_op(line_address(predicted_line, set + 1) + 64'h8, 32'h30, 2'd3);
+        op = index_carry_op(line_address(predicted_line, set + 1) + 64'h8, 32'h30, 2'd3);
         op.at_cycle = at;
         other = expecting(plain_op(line_address(other_line, set - 16) + 64'h10, 32'h0, 2'd3), 1, way, 4, lane);
         other.at_cycle = at;
@@ -2252,7 +2356,7 @@
       // and then again with the reported way
       set_ctrl(4'h2);
       load_alone(0, expecting(plain_op(a1, 32'h0, 2'd3), 0, 0, 4));
-      load_alone(2, expecting(plain_op(a1 + 64'h30, 32'h1F8, 2'd3), 0, 0, 9));
+      load_alone(2, expecting(index_carry_op(a1 + 64'h30, 32'h1F8, 2'd3), 0, 0, 9));
       set_ctrl(4'h3);
       if (two_trip_loads != 2) fail($sformatf("%0d loads left twice with prediction off, expected 2", two_trip_loads));
 
@@ -2341,6 +2445,17 @@
       stop_traffic();
       drain();
       check_counters();
+
+      // The same stream with its carries in the displacement, all predicted now
+      displacement_carries = 1'b1;
+      start_traffic(WORKLOAD);
+      wait_cycles(1000);
+      measure(length, rate);
+      $display("FIGURE load_rate_displacement_carries %0.3f", rate);
+      if (rate < 3.0) fail($sformatf("load rate %0.3f below 3.0 with displacement carries", rate));
+      stop_traffic();
+      drain();
+      check_counters();
     endtask
 
     static task run_reset_core();
@@ -2647,7 +2762,7 @@
         a = line_address(line_vtag[set][below(8)], set) + 64'h30;
         if (k % 2 == 0) a = a ^ (64'd1 << (48 + below(16)));
         else a = a + 64'h1;
-        load_alone(k % 4, expecting(plain_op(a, 32'h38 | 32'(below(1 << 20)) << 6, k % 2 == 0 ? 2'd3 : 2'(1 + below(3))),
+        load_alone(k % 4, expecting(index_carry_op(a, 32'h38 | 32'(below(1 << 20)) << 6, k % 2 == 0 ? 2'd3 : 2'(1 + below(3))),
                                     0, 0, 4, k % 4));
       end
 
@@ -2818,6 +2933,161 @@
       for (int i = 0; i < 8; i++) expect_register(COUNTERS + 12'(4 * i), 32'h0);
     endtask
 
+    // Sets of base + disp with the carry out of bit 5. Each load goes alone
+    // to a line at its true set, base[47:12] as in the worked example.
+    static task revised_sets();
+      logic [63:0] base [9];
+      logic [31:0] disp [9];
+      logic [63:0] index [9];
+      logic [1:0]  scale [9];
+      int          latency [9];
+      int          way_of [logic [41:0]];
+      logic [63:0] va;
+      logic [41:0] line;
+      op_t op;
+      base = '{64'h7F12_3456_7A38, 64'h7F12_3456_7A30, 64'h7F12_3456_7FF8, 64'h7F12_3456_7A00, 64'h7F12_3456_7A00,
+               64'h7F12_3456_7A00, 64'h7F12_3456_7A08, 64'h7F12_3456_7A00, 64'h7F12_3456_7A01};
+      disp = '{32'h148, 32'hFFFF_FFF8, 32'h10, 32'h170, 32'h140, 32'h0, 32'h0, 32'h0, 32'h170};
+      index = '{64'd0, 64'd0, 64'd0, 64'd2, 64'd2, 64'h10, '1, '1, 64'd2};
+      scale = '{2'd0, 2'd0, 2'd0, 2'd3, 2'd3, 2'd2, 2'd3, 2'd3, 2'd3};
+      latency = '{4, 4, 4, 9, 4, 9, 4, 9, 4};
+      for (int k = 0; k < 9; k++) begin
+        va = base[k] + (index[k] << scale[k]) + sext32(disp[k]);
+        line = {va[47:12], va[11:6]};
+        if (!way_of.exists(line)) begin
+          way_of[line] = 1 + way_of.num();
+          fill_line(int'(va[11:6]), way_of[line], va[47:12]);
+          wait_fills();
+        end
+        op = blank_op();
+        op.base = base[k];
+        op.disp = disp[k];
+        op.index = index[k];
+        op.scale = scale[k];
+        if (fault_of(va, 2'd3) != 2'b00) op = expecting(op, 0, 0, latency[k], k % 4);
+        else op = expecting(op, 1, way_of[line], latency[k]);
+        op.expect_bubble_lane = latency[k] == 9;
+        load_alone(k % 4, op);
+      end
+    endtask
+
+    // Starvation mask. One line (set 5, way 3) is polled by a load a cycle on
+    // the lowest ready load link. Each case starts with a head H that loses
+    // to its first poll at stage R, so H is the replay head from t+4.
+    static function op_t poll_op(int latency);
+      return expecting(plain_op(line_address(poll_line, 5) + 64'h18, 32'h8, 2'd3), 1, 3, latency);
+    endfunction
+
+    static task plan_op(longint at, int port, op_t op);
+      plan.push_back('{at, port, op});
+    endtask
+
+    // Start at t: H on the lane after the first in the order of cycle t+3,
+    // its first poll on the first
+    static task plan_head(longint t, int head_latency);
+      int first;
+      first = int'((t + 3 - priority_zero) % 4);
+      plan_op(t, (first + 1) % 4, poll_op(head_latency));
+      plan_op(t, first, poll_op(4));
+    endtask
+
+    static task finish_case(string name, int replays, int held);
+      drain();
+      if (masked_loads != held) fail($sformatf("%s: %0d loads held by the mask, expected %0d", name, masked_loads, held));
+      masked_loads = 0;
+      expect_count[2] += replays;
+      check_counters(1'b1);
+    endtask
+
+    static task run_starve();
+      longint t;
+      longint restart;
+      int held;
+      logic [35:0] other [4];
+      logic [35:0] absent;
+      bus_rate = 50;
+      poll_line = distinct_vtag(5, 1'b1);
+      fill_line(5, 3, poll_line);
+      for (int k = 0; k < 4; k++) begin
+        other[k] = distinct_vtag(6, 1'b1);
+        fill_line(6, 4 + k, other[k]);
+      end
+      wait_fills();
+
+      // Polling loop. H is held eight times, then the poll in the mask cycle
+      // (every ninth) is held and becomes the next head.
+      t = cycle + 8;
+      plan_head(t, 13);
+      held = 0;
+      for (int i = 1; i <= 296; i++) begin
+        plan_op(t + i, -1, poll_op(i % 9 == 0 ? 13 : 4));
+        if (i % 9 == 0) held++;
+      end
+      finish_case("polling loop", 1 + held, held);
+
+      // Three loads on bank 3 make two heads. The first leaves in the cycle
+      // after its fifth loss, when no poll reaches stage R, and the second
+      // counts eight losses of its own.
+      t = cycle + 8;
+      begin
+        int first;
+        int lower;
+        int upper;
+        first = int'((t + 3 - priority_zero) % 4);
+        lower = (first + 1) % 4 < (first + 2) % 4 ? (first + 1) % 4 : (first + 2) % 4;
+        upper = (first + 1) % 4 + (first + 2) % 4 - lower;
+        plan_op(t, first, poll_op(4));
+        plan_op(t, lower, poll_op(10));
+        plan_op(t, upper, poll_op(19));
+      end
+      for (int i = 1; i <= 15; i++)
+        if (i != 6) plan_op(t + i, -1, poll_op(i == 15 ? 5 : 4));
+      finish_case("head change", 3, 1);
+
+      // The mask lasts one cycle. Two polls in the mask cycle are both held,
+      // and the poll after them wins its bank.
+      t = cycle + 8;
+      plan_head(t, 13);
+      for (int i = 1; i <= 8; i++) plan_op(t + i, -1, poll_op(4));
+      plan_op(t + 9, -1, poll_op(6));
+      plan_op(t + 9, -1, poll_op(7));
+      plan_op(t + 10, -1, poll_op(4));
+      finish_case("one mask cycle", 3, 2);
+
+      // A head that finds no free lane in its mask cycle, because four loads
+      // on other banks fill stage R, gets the mask again in the next cycle.
+      // The bubble slots reach stage R at t+8, t+12 and so on.
+      t = cycle + 8;
+      plan_head(t, 13);
+      for (int i = 1; i <= 17; i++) plan_op(t + i, -1, poll_op(i == 9 ? 14 : 4));
+      plan[plan.size() - 9].op.expect_lane = 0;
+      for (int k = 0; k < 4; k++)
+        plan_op(t + 18, k, expecting(plain_op(line_address(other[k], 6) + 64'h10, 32'h0, 2'd3), 1, 4 + k, 4));
+      plan_op(t + 19, -1, poll_op(9));
+      for (int i = 20; i <= 23; i++) plan_op(t + i, -1, poll_op(4));
+      finish_case("mask without a free lane", 3, 2);
+
+      // rst_n after five losses. The links take loads in the first cycle
+      // after it, to a line that the cache does not hold, since reset has
+      // cleared the table. The line is filled again in that cycle, and the
+      // next head is held after eight losses of its own.
+      t = cycle + 8;
+      plan_head(t, -1);
+      for (int i = 1; i <= 8; i++) plan_op(t + i, -1, poll_op(-1));
+      core_reset_from = t + 9;
+      core_reset_request = 2;
+      while (rst_n && !finished) @(posedge clk);
+      while (!rst_n && !finished) @(posedge clk);
+      restart = released_cycle;
+      absent = distinct_vtag(7, 1'b1);
+      for (int k = 0; k < 4; k++)
+        plan_op(restart, k, expecting(plain_op(line_address(absent, 7) + 64'(8 * k), 32'h0, 2'd3), 0, 0, 4));
+      fill_at(5, 3, poll_line, restart);
+      plan_head(restart + 4, 13);
+      for (int i = 1; i <= 12; i++) plan_op(restart + 4 + i, -1, poll_op(i == 9 ? 8 : 4));
+      finish_case("reset in mid-count", 2, 1);
+    endtask
+
     static task push_load(int port);
       bit found;
       int id;
@@ -2902,6 +3172,7 @@
       "murphi": Sequencer::run_murphi();
       "workload": Sequencer::run_workload();
       "utag": Sequencer::run_utag();
+      "starve": Sequencer::run_starve();
       default: fail({"unknown test ", test});
     endcase
     finish_run();
