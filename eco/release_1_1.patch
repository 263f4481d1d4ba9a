Release 1.1 sources: the multicast debt counts units of 4 bytes, and the testbench checks its holds.

diff --git a/rtl/slice/hqs_slice_debt.sv b/rtl/slice/hqs_slice_debt.sv
index b84a978..729761e 100644
--- a/rtl/slice/hqs_slice_debt.sv
+++ b/rtl/slice/hqs_slice_debt.sv
@@ -3,7 +3,8 @@
 // walk write. Accounting adds the length to each member's debt, charges its port
 // shaper and holds the group when a debt passes DEBT_LIMIT. The walk repays
 // DEBT_REPAY on one group a frame and releases it once every debt is back at or
-// below the limit.
+// below the limit. Debts count 4-byte units, so that the largest limit and the
+// three frames that can pass it fit in 15 bits.
 module hqs_slice_debt
   import hqs_pkg::*;
 (
@@ -96,6 +97,25 @@ module hqs_slice_debt
   assign event_mask = fifo[0][17:14];
   assign event_length = fifo[0][13:0];
 
+  // Debt units
+  // A charge is rounded up to whole units and a repayment down, so the debt
+  // never falls below the bytes decided. A whole unit above the limit in bytes
+  // is the same as a unit above the limit's whole units.
+  logic [12:0]      limit_units;
+  logic [12:0]      event_units;
+  logic [12:0]      charge_units;
+  logic [3:0][12:0] repay_units;
+
+  assign limit_units = debt_limit[14:2];
+  assign event_units = 13'((15'(event_length) + 15'd3) >> 2);
+  assign charge_units = 13'((15'(charge_length) + 15'd3) >> 2);
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      repay_units[p] = debt_repay[p][14:2];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       account <= 1'b0;
@@ -108,8 +128,8 @@ module hqs_slice_debt
     charge_length <= event_length;
     // debt + add > limit exactly when debt > limit - add
     for (int p = 0; p < 4; p++) begin
-      hold_threshold[p] <= {1'b0, debt_limit} - (event_mask[p] ? {2'd0, event_length} : 16'd0);
-      release_threshold[p] <= {1'b0, debt_limit} + {1'b0, debt_repay[p]};
+      hold_threshold[p] <= {3'd0, limit_units} - (event_mask[p] ? {3'd0, event_units} : 16'd0);
+      release_threshold[p] <= {3'd0, limit_units} + {3'd0, repay_units[p]};
     end
     limit_saturated <= debt_limit == 15'h7FFF;
   end
@@ -152,11 +172,11 @@ module hqs_slice_debt
       logic [15:0] remaining;
       debt[p] = read_data[DEBT_BITS*p +: DEBT_BITS];
 
-      total = {1'b0, debt[p]} + (charge_mask[p] ? {2'd0, charge_length} : 16'd0);
+      total = {1'b0, debt[p]} + (charge_mask[p] ? {3'd0, charge_units} : 16'd0);
       charged[p] = total[15] ? 15'h7FFF : total[14:0];
       over[p] = !limit_saturated && ({1'b0, debt[p]} > hold_threshold[p] || hold_threshold[p][15]);
 
-      remaining = {1'b0, debt[p]} - {1'b0, debt_repay[p]};
+      remaining = {1'b0, debt[p]} - {3'd0, repay_units[p]};
       repaid[p] = remaining[15] ? 15'd0 : remaining[14:0];
       settled[p] = {1'b0, debt[p]} <= release_threshold[p];
     end
diff --git a/rtl/slice/hqs_slice_queue_state.sv b/rtl/slice/hqs_slice_queue_state.sv
index 9de7dcf..c7f0c02 100644
--- a/rtl/slice/hqs_slice_queue_state.sv
+++ b/rtl/slice/hqs_slice_queue_state.sv
@@ -1,4 +1,4 @@
-// Occupancy and head index of the 512 queues of the slice.
+// Occupancy and head index of the 256 queues of the slice.
 // A queue's window is a ring of three length fields in its queue word, and
 // these flops say how many are in use and which one is the head. An enqueue
 // adds one, a decision removes the head. Each port's eligible vector (backlogged
diff --git a/tb/hqs_model_pkg.sv b/tb/hqs_model_pkg.sv
index d3e728c..75c9190 100644
--- a/tb/hqs_model_pkg.sv
+++ b/tb/hqs_model_pkg.sv
@@ -511,7 +511,9 @@ package hqs_model_pkg;
     // Debt bound: a group is held once a debt passes DEBT_LIMIT, and the walk repays
     // DEBT_REPAY once every 1024 cycles. A debt is at most DEBT_LIMIT plus the
     // frames that passed it, of which three may be decided before the hold
-    // reaches the multicast partition.
+    // reaches the multicast partition. Debts count 4-byte units, a frame is
+    // charged its length rounded up and a visit repays DEBT_REPAY rounded down,
+    // so the bound takes both settings in whole units.
     function void debt_track(int g, bit [15:0] mask, int len);
       for (int p = 0; p < 16; p++) begin
         int s = p / 4;
@@ -525,7 +527,7 @@ package hqs_model_pkg;
         if (!debt_cum.exists(key)) debt_cum[key] = 0;
         debt_cum[key] += len;
         foreach (debt_recent[key][i]) recent += debt_recent[key][i];
-        bound = longint'(debt_limit[s]) + longint'(debt_repay[p]) * ((cycle - debt_t0[s]) / 1024 + 1) + recent;
+        bound = 4 * longint'(debt_limit[s] / 4) + 4 * longint'(debt_repay[p] / 4) * ((cycle - debt_t0[s]) / 1024 + 1) + recent;
         if (debt_cum[key] > bound)
           fail($sformatf("group %0d decided %0d bytes on port %0d since the debt settings changed, above the hold bound %0d",
                          g, debt_cum[key], p, bound));
diff --git a/tb/hqs_tb.sv b/tb/hqs_tb.sv
index 2190f3b..716af9c 100644
--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -133,6 +133,32 @@ module hqs_tb;
     lane_took_data[1] <= enq1_data;
   end
 
+  // Held groups
+  // A watched group may take only so many more decisions before an edge. The
+  // monitor judges this ahead of the model, so the first failure names the
+  // hold that did not last.
+  int watch_left[int];
+  longint watch_from[int];
+  longint watch_until[int];
+  string watch_why[int];
+
+  function automatic void watch_group(int id, int frames, longint last_edge, string why);
+    watch_left[id] = frames;
+    watch_from[id] = cycle;
+    watch_until[id] = last_edge;
+    watch_why[id] = why;
+  endfunction
+
+  function automatic void watch_decision(int id);
+    if (!watch_left.exists(id) || cycle > watch_until[id]) return;
+    if (watch_left[id] > 0) watch_left[id]--;
+    else fail($sformatf("group %0d decided %0d cycles after %s", id - MC_BASE, cycle - watch_from[id], watch_why[id]));
+  endfunction
+
+  function automatic void watch_end(int id);
+    if (watch_left.exists(id)) watch_left.delete(id);
+  endfunction
+
   // Per-cycle monitor and drivers, on the falling edge of clk
   always @(negedge clk) begin
     bit [63:0] next_credit;
@@ -172,6 +198,7 @@ module hqs_tb;
         if (dec_mc_valid === 1'b1) begin
           int serial;
           int id;
+          watch_decision(MC_BASE + int'(dec_mc_data[21:14]));
           id = model.mc_decision(dec_mc_data, serial);
           if (serial >= 0) framers.push_mc(dec_mc_data[37:22], id, serial);
         end else if (dec_mc_valid !== 1'b0) begin
@@ -1400,10 +1427,13 @@ module hqs_tb;
     check_drop_counters("stuck_framer");
   endtask
 
-  // Lanes: order, malformed events, two lanes into one slice, and two
-  // multicast decisions whose accounting only together passes DEBT_LIMIT
+  // Lanes: order, malformed events, two lanes into one slice, two
+  // multicast decisions whose accounting only together passes DEBT_LIMIT,
+  // and holds of groups whose debts reach the top of their range
   task automatic test_lanes();
     int h;
+    int held;
+    access_t list[$];
     longint t2;
     longint t3;
     longint lane_count[2];
@@ -1461,11 +1491,29 @@ module hqs_tb;
       fail($sformatf("two lanes into one slice: %0d and %0d events, expected them to alternate", lane_count[0], lane_count[1]));
     drain(10000, "two lanes into one slice");
 
-    // Port 11 full; two frames of group 90 wait, then go out together
-    wr(slice_hop(2), A_DEBT_LIMIT, 10000);
-    wr(slice_hop(2), A_DEBT_REPAY + 12, 2000);
-    set_member(90, 16'h0800);
+    // Port 11 full; two frames of group 90 wait, then go out together.
+    // Meanwhile group 120 on port 13 is backlogged with frames of 16,383 bytes
+    // against DEBT_LIMIT 32,766 and DEBT_REPAY 100. Its debt bound lets five
+    // frames (81,915 bytes) go in the first walk visit, and a sixth only after
+    // 164 visits. A debt that saturates at 32,767 bytes is released at the next
+    // visit instead.
     h = MC_BASE + 90;
+    held = MC_BASE + 120;
+    list.push_back(sweep_item(slice_hop(2), A_DEBT_LIMIT, 10000));
+    list.push_back(sweep_item(slice_hop(2), A_DEBT_REPAY + 12, 2000));
+    list.push_back(sweep_item(slice_hop(3), A_DEBT_LIMIT, 32766));
+    list.push_back(sweep_item(slice_hop(3), A_DEBT_REPAY + 4, 100));
+    if (model.mem_hi[HOP_MCAST] != 0) list.push_back(sweep_item(HOP_MCAST, A_MEM_HI, 0));
+    list.push_back(sweep_item(HOP_MCAST, A_MEM_ADDR, 'h100 | 90));
+    list.push_back(sweep_item(HOP_MCAST, A_MEM_LO, 'h0800));
+    list.push_back(sweep_item(HOP_MCAST, A_MEM_CMD, 1));
+    list.push_back(sweep_item(HOP_MCAST, A_MEM_ADDR, 'h100 | 120));
+    list.push_back(sweep_item(HOP_MCAST, A_MEM_LO, 'h2000));
+    list.push_back(sweep_item(HOP_MCAST, A_MEM_CMD, 1));
+    sweep_writes(list);
+    watch_group(held, 5, cycle + 100000,
+                "its backlog of 16,383-byte frames began, a sixth frame where DEBT_LIMIT 32,766 and DEBT_REPAY 100 allow five in the first 164 walk visits");
+    manager.set_backlog(held, 1, 16383, 16383);
     framers.mode[11] = STUCK;
     manager.add_frames(11 * 128 + 2, '{400, 400, 400, 400, 400, 400, 400, 400});
     wait_decided(11 * 128 + 2, 8, 3000, "filling port 11");
@@ -1478,7 +1526,21 @@ module hqs_tb;
     wait_decided(h, 2, 600, "two frames released together");
     t2 = model.last_dec[h];
     framers.set_prompt(11);
-    tick(200);
+
+    // Group 120 has been held for more than one walk visit by now. DEBT_REPAY
+    // releases it while group 90 waits for its third frame.
+    while (cycle < watch_from[held] + 1200) tick(10);
+    $display("lanes: group 120 took %0d frames of 16,383 bytes in %0d cycles, the last %0d cycles ago",
+             model.id_count(held), cycle - watch_from[held], cycle - model.last_dec[held]);
+    if (model.id_count(held) < 2)
+      fail($sformatf("bench: group 120 took %0d frames of 16,383 bytes, too few to pass DEBT_LIMIT 32,766", model.id_count(held)));
+    manager.set_backlog(held, 0);
+    watch_end(held);
+    list.delete();
+    list.push_back(sweep_item(slice_hop(3), A_DEBT_REPAY + 4, 'h7FFF));
+    list.push_back(sweep_item(slice_hop(3), A_DEBT_LIMIT, 'h7FFF));
+    sweep_writes(list);
+
     manager.add_frame(h, 9000);
     wait_decided(h, 3, 6000, "third frame of group 90");
     t3 = model.last_dec[h];
diff --git a/tb/hqs_tb_sweeps.svh b/tb/hqs_tb_sweeps.svh
index de96634..cd576a6 100644
--- a/tb/hqs_tb_sweeps.svh
+++ b/tb/hqs_tb_sweeps.svh
@@ -773,35 +773,32 @@
 
   // Group debts at their limit
 
-  // A group on all sixteen ports takes frames of exactly L bytes, one at a
-  // time, while DEBT_REPAY is 0. With DEBT_LIMIT 2L the first two frames
-  // leave every debt at or below the limit, so the third goes too, and its
-  // accounting holds the group. A debt charged a few bytes too high holds it
-  // one frame early. With DEBT_LIMIT 3L - 1 the third frame passes the limit
-  // by one byte, so a debt charged a few bytes too low holds nothing.
-  task automatic sweep_debt_limit(int g, int length, int limit, int free_frames);
+  // Groups 230 and 231 have every port as a member, DEBT_LIMIT is 32,766 in
+  // every slice (8,191 units of 4 bytes) and DEBT_REPAY 3 repays no whole
+  // unit. Group 230 takes frames of 16,383 and 16,380 bytes, which leave every
+  // debt at exactly 8,191 units, so its third frame goes too. That frame, the
+  // largest, takes the debts to 12,287 units and holds the group for good,
+  // while a debt that saturates at 32,767 bytes is released at the next walk
+  // visit. Group 231 takes 16,383 and 16,381 bytes, 8,192 units, which hold it
+  // although 32,764 bytes would not pass the limit.
+  task automatic debt_frames(int g, int lengths[$], int last);
     int id = MC_BASE + g;
     longint prior = model.id_count(id);
-    access_t list[$];
-    for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_LIMIT, limit));
-    sweep_writes(list);
-    for (int i = 0; i < free_frames; i++) begin
-      manager.add_frame(id, length);
+    foreach (lengths[i]) begin
+      manager.add_frame(id, lengths[i]);
       wait_decided(id, prior + i + 1, 100, $sformatf("frame %0d of group %0d with every debt at most DEBT_LIMIT", i + 1, g));
       // Room for the accounting and a hold to come back
       tick(60);
     end
-    manager.add_frame(id, length);
-    tick(200);
-    if (model.id_count(id) != prior + free_frames)
-      fail($sformatf("group %0d decided with DEBT_REPAY 0 after its debts passed DEBT_LIMIT %0d", g, limit));
+    manager.add_frame(id, last);
   endtask
 
   task automatic sweep_debts();
     access_t list[$];
-    int length = 'h2AAA;
+    longint window_end;
     for (int lp = 0; lp < 4; lp++)
-      for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_REPAY + 4 * lp, 0));
+      for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_REPAY + 4 * lp, 3));
+    for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_LIMIT, 32766));
     list.push_back(sweep_item(HOP_MCAST, A_MEM_LO, 'hFFFF));
     list.push_back(sweep_item(HOP_MCAST, A_MEM_HI, 0));
     for (int g = 230; g < 232; g++) begin
@@ -809,12 +806,25 @@
       list.push_back(sweep_item(HOP_MCAST, A_MEM_CMD, 1));
     end
     sweep_writes(list);
-    sweep_debt_limit(230, length, 2 * length, 3);
-    sweep_debt_limit(231, length, 3 * length - 1, 3);
-    // With the limit at its top the walk releases both groups at its next
-    // visit, whatever DEBT_REPAY is
+
+    // Both held for one walk visit and the cycles for a release to show
+    debt_frames(230, '{16383, 16380, 16383}, 16383);
+    window_end = cycle + 1200;
+    watch_group(MC_BASE + 230, 0, window_end,
+                "its fourth frame was announced, with debts of 12,287 units over DEBT_LIMIT 32,766 (8,191 units) and DEBT_REPAY 3, which repays nothing");
+    debt_frames(231, '{16383, 16381}, 100);
+    watch_group(MC_BASE + 231, 0, window_end,
+                "its third frame was announced, with debts of 8,192 units over DEBT_LIMIT 32,766 (8,191 units) and DEBT_REPAY 3, which repays nothing");
+    while (cycle <= window_end) tick(10);
+    watch_end(MC_BASE + 230);
+    watch_end(MC_BASE + 231);
+
+    // DEBT_REPAY at its reset value releases both groups at their next visit.
+    // DEBT_LIMIT 0x7FFF alone would not, since 12,287 units stay above the
+    // 8,191 that it allows.
     list.delete();
-    for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_LIMIT, 'h7FFF));
+    for (int lp = 0; lp < 4; lp++)
+      for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_REPAY + 4 * lp, 'h7FFF));
     sweep_writes(list);
     drain(3000, "groups held at DEBT_LIMIT");
   endtask
