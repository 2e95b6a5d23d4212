diff -ruN a/rtl/gather.sv b/rtl/gather.sv
--- a/rtl/gather.sv
+++ b/rtl/gather.sv
@@ -14,6 +14,7 @@
 
   // start and settings
   input  logic             start,
+  input  logic             cancel,
   input  logic [7:0]       sounding_n_m1,
   input  logic [2:0]       cfg_ref_chain,
   input  logic [15:0]      cfg_h0,
@@ -54,7 +55,8 @@
   // A start that meets a running update or a pending swap is held, one at a
   // time, and begins in the first cycle with neither, as a start written then
   // would. A reset of either domain drops it without a refusal, also in the
-  // cycle in which it would begin.
+  // cycle in which it would begin. A cancel drops it without an event, except
+  // in the cycle in which it begins.
   logic busy;
   logic request;
   logic accept;
@@ -77,7 +79,7 @@
       end
       start_accepted <= accept;
       start_refused <= (request && !sounding_complete) || (start && start_held);
-      start_held <= aclk_rst_sync_n && busy && (start || start_held);
+      start_held <= aclk_rst_sync_n && busy && (start || start_held) && !cancel;
     end
   end
 
diff -ruN a/rtl/rcal.sv b/rtl/rcal.sv
--- a/rtl/rcal.sv
+++ b/rtl/rcal.sv
@@ -101,6 +101,7 @@
   logic [15:0]  cfg_h1;
   logic [15:0]  cfg_h2;
   logic         start_toggle;
+  logic         cancel_write;
   logic         access_toggle;
   logic         access_write;
   logic [4:0]   access_sel;
@@ -147,6 +148,7 @@
     .cfg_h1             (cfg_h1),
     .cfg_h2             (cfg_h2),
     .start_toggle       (start_toggle),
+    .cancel_write       (cancel_write),
     .access_toggle      (access_toggle),
     .access_write       (access_write),
     .access_sel         (access_sel),
@@ -164,6 +166,7 @@
 
   // Register bridge
   logic         start;
+  logic         cancel;
   logic         start_accepted;
   logic         start_refused;
   logic         start_held;
@@ -193,6 +196,7 @@
     .rst_sync_n         (clk_rst_sync_n),
     .aclk_rst_sync_n    (aclk_rst_sync_n),
     .start_toggle       (start_toggle),
+    .cancel_write       (cancel_write),
     .access_toggle      (access_toggle),
     .access_write       (access_write),
     .access_sel         (access_sel),
@@ -207,6 +211,7 @@
     .perf_group         (status_perf_group),
     .perf_solve         (status_perf_solve),
     .start              (start),
+    .cancel             (cancel),
     .start_accepted     (start_accepted),
     .start_refused      (start_refused),
     .running            (running),
@@ -316,6 +321,7 @@
     .aclk_rst_sync_n   (aclk_rst_sync_n),
     .scan_en           (scan_en),
     .start             (start),
+    .cancel            (cancel),
     .sounding_n_m1     (sounding_n_m1),
     .cfg_ref_chain     (cfg_ref_chain),
     .cfg_h0            (cfg_h0),
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -42,6 +42,7 @@
   output logic [15:0]  cfg_h2,
 
   output logic         start_toggle,
+  output logic         cancel_write,
   output logic         access_toggle,
   output logic         access_write,
   output logic [4:0]   access_sel,
@@ -167,6 +168,7 @@
   assign writing = state == WRITE;
   assign write_bytes = writing ? write_strobe : 4'b0000;
   assign start_write = (write_word == CTRL) && write_bytes[0] && write_data[0];
+  assign cancel_write = (write_word == CTRL) && write_bytes[0] && write_data[1];
   assign command_write = (write_word == MEM_CMD) && write_bytes[0];
   assign command = write_data[1:0];
   assign command_bad = (command != 2'b01) && (command != 2'b10);
@@ -536,7 +538,7 @@
 
   always_comb begin
     case (read_word)
-      CONFIG: read_value = {16'd0, 8'd2, 4'd0, 4'(LANES)};
+      CONFIG: read_value = {16'd0, 8'd3, 4'd0, 4'(LANES)};
       STATUS: read_value = {15'd0, !clk_rst_sync_n, status};
       IRQ_STATUS: read_value = {28'd0, irq_status};
       IRQ_ENABLE: read_value = {28'd0, irq_enable};
diff -ruN a/rtl/regs_bridge.sv b/rtl/regs_bridge.sv
--- a/rtl/regs_bridge.sv
+++ b/rtl/regs_bridge.sv
@@ -7,6 +7,7 @@
   input  logic         aclk_rst_sync_n,
 
   input  logic         start_toggle,
+  input  logic         cancel_write,
   input  logic         access_toggle,
   input  logic         access_write,
   input  logic [4:0]   access_sel,
@@ -23,6 +24,7 @@
   output logic [31:0]  perf_solve,
 
   output logic         start,
+  output logic         cancel,
   input  logic         start_accepted,
   input  logic         start_refused,
   input  logic         running,
@@ -55,12 +57,19 @@
   logic start_seen;
   logic access_seen;
   logic access_start;
+  logic cancel_seen;
 
   always_ff @(posedge clk) begin
     start_seen <= start_toggle;
     access_seen <= access_toggle;
+    cancel_seen <= cancel_write;
   end
 
+  // cancel_write is high for the write's aclk cycle, so at two clk edges, and
+  // only the first counts. It needs no reset, because a reset of either domain
+  // drops a held start anyway.
+  assign cancel = cancel_write && !cancel_seen;
+
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       start <= 1'b0;
