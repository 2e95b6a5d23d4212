diff -ruN a/rtl/coef.sv b/rtl/coef.sv
--- a/rtl/coef.sv
+++ b/rtl/coef.sv
@@ -273,8 +273,8 @@
       check |-> (ram_rdata[memory] == expected));
   end
 
-  // The smoother and the apply unit never meet, since a start is refused
-  // while a set waits for its swap.
+  // The smoother and the apply unit never meet, since a start waits while a
+  // set waits for its swap.
   a_write_read_apart: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
     !(|(smooth_use & apply_use)));
 
diff -ruN a/rtl/gather.sv b/rtl/gather.sv
--- a/rtl/gather.sv
+++ b/rtl/gather.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_sync_n,
+  input  logic             aclk_rst_sync_n,
   input  logic             scan_en,
 
   // start and settings
@@ -23,6 +24,7 @@
   input  logic             update_done,
   output logic             start_accepted,
   output logic             start_refused,
+  output logic             start_held,
 
   // update state
   output logic             running,
@@ -49,15 +51,23 @@
 );
 
   // Start
+  // A start that meets a running update or a pending swap is held, one at a
+  // time, and begins in the first cycle with neither, as a start written then
+  // would. A reset of either domain drops it without a refusal.
+  logic busy;
+  logic request;
   logic accept;
 
-  assign accept = start && sounding_complete && !running && !swap_pending;
+  assign busy = running || swap_pending;
+  assign request = (start || start_held) && !busy;
+  assign accept = request && sounding_complete;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       running <= 1'b0;
       start_accepted <= 1'b0;
       start_refused <= 1'b0;
+      start_held <= 1'b0;
     end else begin
       if (accept) begin
         running <= 1'b1;
@@ -65,7 +75,8 @@
         running <= 1'b0;
       end
       start_accepted <= accept;
-      start_refused <= start && !accept;
+      start_refused <= (request && !sounding_complete) || (start && start_held);
+      start_held <= aclk_rst_sync_n && busy && (start || start_held);
     end
   end
 
diff -ruN a/rtl/rcal.sv b/rtl/rcal.sv
--- a/rtl/rcal.sv
+++ b/rtl/rcal.sv
@@ -166,6 +166,7 @@
   logic         start;
   logic         start_accepted;
   logic         start_refused;
+  logic         start_held;
   logic         running;
   logic         sounding_complete;
   logic         update_done;
@@ -213,6 +214,7 @@
     .update_done        (update_done),
     .swapped            (swapped),
     .swap_pending       (swap_pending),
+    .start_held         (start_held),
     .active_valid       (active_valid),
     .active_set         (active_set),
     .active_n_m1        (active_n_m1),
@@ -311,6 +313,7 @@
   ) u_gather (
     .clk               (clk),
     .rst_sync_n        (clk_rst_sync_n),
+    .aclk_rst_sync_n   (aclk_rst_sync_n),
     .scan_en           (scan_en),
     .start             (start),
     .sounding_n_m1     (sounding_n_m1),
@@ -323,6 +326,7 @@
     .update_done       (update_done),
     .start_accepted    (start_accepted),
     .start_refused     (start_refused),
+    .start_held        (start_held),
     .running           (running),
     .gathered          (gathered),
     .n_m1              (update_n_m1),
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -536,7 +536,7 @@
 
   always_comb begin
     case (read_word)
-      CONFIG: read_value = {16'd0, 8'd1, 4'd0, 4'(LANES)};
+      CONFIG: read_value = {16'd0, 8'd2, 4'd0, 4'(LANES)};
       STATUS: read_value = {15'd0, !clk_rst_sync_n, status};
       IRQ_STATUS: read_value = {28'd0, irq_status};
       IRQ_ENABLE: read_value = {28'd0, irq_enable};
diff -ruN a/rtl/regs_bridge.sv b/rtl/regs_bridge.sv
--- a/rtl/regs_bridge.sv
+++ b/rtl/regs_bridge.sv
@@ -30,6 +30,7 @@
   input  logic         update_done,
   input  logic         swapped,
   input  logic         swap_pending,
+  input  logic         start_held,
   input  logic         active_valid,
   input  logic         active_set,
   input  logic [7:0]   active_n_m1,
@@ -179,7 +180,7 @@
       perf_group <= 16'd0;
       perf_solve <= 32'd0;
     end else begin
-      status <= {active_n_m1, 3'b000, active_set, active_valid, sounding_complete, swap_pending, running};
+      status <= {active_n_m1, 2'b00, start_held, active_set, active_valid, sounding_complete, swap_pending, running};
       perf_group <= lane_worst_cycles;
       perf_solve <= solve_cycles;
     end
