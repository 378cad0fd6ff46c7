--- a/rtl/agu_load_port.v
+++ b/rtl/agu_load_port.v
@@ -182,8 +182,11 @@
     .misaligned (b_misaligned)
   );
 
-  // Predicted set, no carry from the low bits
-  assign read_set = b_base[11:6] + b_disp[11:6];
+  // Predicted set, with the carry of base + disp out of bit 5
+  // The index is left out, so a load whose scaled index moves bits 11:6 is still a carry mispredict.
+  wire [11:0] set_sum = b_base[11:0] + b_disp[11:0];
+
+  assign read_set = set_sum[11:6];
 
   // Stage A registers, the line tag is held in agu_utag
   reg        a_valid;
--- a/rtl/agu_arbiter.v
+++ b/rtl/agu_arbiter.v
@@ -2,7 +2,8 @@
 // A lane that hits asks for the bank of its way, and the lane priority rotates by one
 // every cycle. The head asks below all four lanes and borrows the lowest lane whose own
 // load does not leave. Whether the head leaves depends only on bank matches, never on the
-// rotation, which keeps the priority chain out of the head's path.
+// rotation, which keeps the priority chain out of the head's path. After eight losses of the
+// head in a row, the lanes that ask for its bank are held for a cycle and the head leaves.
 module agu_arbiter (
   input  wire        clk,
   input  wire        rst_n,
@@ -48,6 +49,23 @@
     end
   end
 
+  // Starvation count and mask
+  // The count stays at 7 after the eighth loss, so a head that loses in a mask cycle for want
+  // of a free lane gets the mask again in the next cycle.
+  reg  [2:0] loss_count;
+  reg        starve_mask;
+  wire       head_loss = ~freeze & head_request & ~head_leave;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      loss_count <= 3'd0;
+      starve_mask <= 1'b0;
+    end else begin
+      loss_count <= head_loss ? loss_count + {2'd0, loss_count != 3'd7} : 3'd0;
+      starve_mask <= head_loss & (loss_count == 3'd7);
+    end
+  end
+
   // Bank requests
   wire [3:0] lane_error;
   wire [3:0] lane_ask;
@@ -61,19 +79,24 @@
   endgenerate
 
   reg [3:0] same_bank [0:3];
+  reg [3:0] head_bank;
 
   always @* begin
     for (int lane = 0; lane < 4; lane = lane + 1) begin
       for (int other = 0; other < 4; other = other + 1) begin
         same_bank[lane][other] = (other != lane) & lane_ask[lane] & lane_ask[other] & (lane_way[4*lane +: 4] == lane_way[4*other +: 4]);
       end
+      head_bank[lane] = lane_ask[lane] & (lane_way[4*lane +: 4] == head_way);
     end
   end
 
+  // Lanes held by the mask
+  wire [3:0] lane_masked = {4{starve_mask}} & head_bank;
+
   // Lane outcomes
   always @* begin
     for (int lane = 0; lane < 4; lane = lane + 1) begin
-      lane_lose[lane] = 1'b0;
+      lane_lose[lane] = lane_masked[lane];
       for (int other = 0; other < 4; other = other + 1) begin
         if (same_bank[lane][other] && rank[other] < rank[lane]) begin
           lane_lose[lane] = 1'b1;
@@ -86,16 +109,16 @@
 
   // Head request
   // A bank asked for by any lane is won by one of them, so the head only needs the
-  // bank matches. A lane is free when it is empty, holds a carry mispredict, or two
-  // lanes ask for one bank.
+  // bank matches. A lane is free when it is empty, holds a carry mispredict, is held
+  // by the mask, or two lanes ask for one bank.
   reg head_blocked;
   reg lane_free;
 
   always @* begin
     head_blocked = 1'b0;
-    lane_free = 1'b0;
+    lane_free = |lane_masked;
     for (int lane = 0; lane < 4; lane = lane + 1) begin
-      if (lane_ask[lane] && lane_way[4*lane +: 4] == head_way) begin
+      if (head_bank[lane] && !starve_mask) begin
         head_blocked = 1'b1;
       end
       if (!lane_valid[lane] || (lane_carry[lane] && !lane_error[lane])) begin
