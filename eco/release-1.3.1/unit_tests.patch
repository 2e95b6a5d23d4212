diff -ruN a/tests/held_start_tb.sv b/tests/held_start_tb.sv
--- a/tests/held_start_tb.sv
+++ b/tests/held_start_tb.sv
@@ -76,6 +76,7 @@
   logic [15:0]  cfg_h1;
   logic [15:0]  cfg_h2;
   logic         start_toggle;
+  logic         cancel_write;
   logic         access_toggle;
   logic         access_write;
   logic [4:0]   access_sel;
@@ -91,6 +92,7 @@
   logic [31:0]  status_perf_solve;
 
   logic         start;
+  logic         cancel;
   logic         start_accepted;
   logic         start_refused;
   logic         start_held;
@@ -162,6 +164,7 @@
     .cfg_h1             (cfg_h1),
     .cfg_h2             (cfg_h2),
     .start_toggle       (start_toggle),
+    .cancel_write       (cancel_write),
     .access_toggle      (access_toggle),
     .access_write       (access_write),
     .access_sel         (access_sel),
@@ -183,6 +186,7 @@
     .rst_sync_n         (clk_rst_sync_n),
     .aclk_rst_sync_n    (aclk_rst_sync_n),
     .start_toggle       (start_toggle),
+    .cancel_write       (cancel_write),
     .access_toggle      (access_toggle),
     .access_write       (access_write),
     .access_sel         (access_sel),
@@ -197,6 +201,7 @@
     .perf_group         (status_perf_group),
     .perf_solve         (status_perf_solve),
     .start              (start),
+    .cancel             (cancel),
     .start_accepted     (start_accepted),
     .start_refused      (start_refused),
     .start_held         (start_held),
@@ -229,6 +234,7 @@
     .aclk_rst_sync_n   (aclk_rst_sync_n),
     .scan_en           (1'b0),
     .start             (start),
+    .cancel            (cancel),
     .sounding_n_m1     (8'd3),
     .cfg_ref_chain     (cfg_ref_chain),
     .cfg_h0            (cfg_h0),
diff -ruN a/tests/register_tb.sv b/tests/register_tb.sv
--- a/tests/register_tb.sv
+++ b/tests/register_tb.sv
@@ -73,6 +73,7 @@
   logic [15:0]  cfg_h1;
   logic [15:0]  cfg_h2;
   logic         start_toggle;
+  logic         cancel_write;
   logic         access_toggle;
   logic         access_write;
   logic [4:0]   access_sel;
@@ -150,6 +151,7 @@
     .cfg_h1             (cfg_h1),
     .cfg_h2             (cfg_h2),
     .start_toggle       (start_toggle),
+    .cancel_write       (cancel_write),
     .access_toggle      (access_toggle),
     .access_write       (access_write),
     .access_sel         (access_sel),
@@ -171,6 +173,7 @@
     .rst_sync_n         (clk_rst_sync_n),
     .aclk_rst_sync_n    (aclk_rst_sync_n),
     .start_toggle       (start_toggle),
+    .cancel_write       (cancel_write),
     .access_toggle      (access_toggle),
     .access_write       (access_write),
     .access_sel         (access_sel),
@@ -469,7 +472,7 @@
 
     // Reset values
     $display("%0t: Reset values", $time);
-    read_check(12'h000, 32'h0000_0202, OKAY);
+    read_check(12'h000, 32'h0000_0302, OKAY);
     read_check(12'h004, 32'h0, OKAY);
     read_check(12'h008, 32'h0, OKAY);
     read_check(12'h00c, 32'h0, OKAY);
@@ -486,7 +489,7 @@
     for (int index = 0; index < 4; index++) begin
       read_check(12'h050 + 12'(4 * index), 32'h0, OKAY);
     end
-    read_check(12'h003, 32'h0000_0202, OKAY);
+    read_check(12'h003, 32'h0000_0302, OKAY);
 
     // Addresses not listed
     $display("%0t: Addresses not listed", $time);
@@ -535,7 +538,7 @@
     write_check(12'h008, 32'hffff_ffff, 4'hf, OKAY);
     write_check(12'h024, 32'hffff_ffff, 4'hf, OKAY);
     write_check(12'h048, 32'hffff_ffff, 4'hf, OKAY);
-    read_check(12'h000, 32'h0000_0202, OKAY);
+    read_check(12'h000, 32'h0000_0302, OKAY);
     read_check(12'h024, 32'd321, OKAY);
     read_check(12'h048, 32'h0, OKAY);
 
diff -ruN a/tests/update_path_tb.sv b/tests/update_path_tb.sv
--- a/tests/update_path_tb.sv
+++ b/tests/update_path_tb.sv
@@ -138,6 +138,7 @@
     .aclk_rst_sync_n   (aclk_rst_sync_n),
     .scan_en           (1'b0),
     .start             (start),
+    .cancel            (1'b0),
     .sounding_n_m1     (sounding_n_m1),
     .cfg_ref_chain     (3'd0),
     .cfg_h0            (16'h4000),
