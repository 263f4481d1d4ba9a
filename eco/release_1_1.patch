Release 1.1 sources: the multicast debt counts units of 4 bytes.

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
