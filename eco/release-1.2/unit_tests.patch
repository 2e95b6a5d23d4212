diff -ruN a/tests/register_tb.sv b/tests/register_tb.sv
--- a/tests/register_tb.sv
+++ b/tests/register_tb.sv
@@ -90,6 +90,7 @@
   logic         start;
   logic         start_accepted = 1'b0;
   logic         start_refused = 1'b0;
+  logic         start_held = 1'b0;
   logic         running = 1'b0;
   logic         sounding_complete = 1'b0;
   logic         update_done;
@@ -186,6 +187,7 @@
     .start              (start),
     .start_accepted     (start_accepted),
     .start_refused      (start_refused),
+    .start_held         (start_held),
     .running            (running),
     .sounding_complete  (sounding_complete),
     .update_done        (update_done),
@@ -467,7 +469,7 @@
 
     // Reset values
     $display("%0t: Reset values", $time);
-    read_check(12'h000, 32'h0000_0102, OKAY);
+    read_check(12'h000, 32'h0000_0202, OKAY);
     read_check(12'h004, 32'h0, OKAY);
     read_check(12'h008, 32'h0, OKAY);
     read_check(12'h00c, 32'h0, OKAY);
@@ -484,7 +486,7 @@
     for (int index = 0; index < 4; index++) begin
       read_check(12'h050 + 12'(4 * index), 32'h0, OKAY);
     end
-    read_check(12'h003, 32'h0000_0102, OKAY);
+    read_check(12'h003, 32'h0000_0202, OKAY);
 
     // Addresses not listed
     $display("%0t: Addresses not listed", $time);
@@ -533,7 +535,7 @@
     write_check(12'h008, 32'hffff_ffff, 4'hf, OKAY);
     write_check(12'h024, 32'hffff_ffff, 4'hf, OKAY);
     write_check(12'h048, 32'hffff_ffff, 4'hf, OKAY);
-    read_check(12'h000, 32'h0000_0102, OKAY);
+    read_check(12'h000, 32'h0000_0202, OKAY);
     read_check(12'h024, 32'd321, OKAY);
     read_check(12'h048, 32'h0, OKAY);
 
@@ -587,6 +589,10 @@
     complete_update(40);
     repeat (10) @(negedge clk);
     read_check(12'h008, {16'h0, 8'd2, 8'b0001_1010}, OKAY);
+    start_held = 1'b1;
+    repeat (2) @(negedge clk);
+    read_check(12'h008, {16'h0, 8'd2, 8'b0011_1010}, OKAY);
+    start_held = 1'b0;
     read_check(12'h00c, 32'h1, OKAY);
     write_check(12'h004, 32'h1, 4'h1, OKAY);
     read_check(12'h00c, 32'h5, OKAY);
diff -ruN a/tests/update_path_tb.sv b/tests/update_path_tb.sv
--- a/tests/update_path_tb.sv
+++ b/tests/update_path_tb.sv
@@ -54,6 +54,7 @@
   logic          update_done = 1'b0;
   logic          start_accepted;
   logic          start_refused;
+  logic          start_held;
   logic          running;
   logic [8:0]    gathered;
   logic [7:0]    n_m1;
@@ -134,6 +135,7 @@
   gather #(.LANES(LANES)) u_gather (
     .clk               (clk),
     .rst_sync_n        (clk_rst_sync_n),
+    .aclk_rst_sync_n   (aclk_rst_sync_n),
     .scan_en           (1'b0),
     .start             (start),
     .sounding_n_m1     (sounding_n_m1),
@@ -146,6 +148,7 @@
     .update_done       (update_done),
     .start_accepted    (start_accepted),
     .start_refused     (start_refused),
+    .start_held        (start_held),
     .running           (running),
     .gathered          (gathered),
     .n_m1              (n_m1),
@@ -335,6 +338,14 @@
   end
 
   // Start request
+  int refusals = 0;
+
+  always @(negedge clk) begin
+    if (start_refused) begin
+      refusals++;
+    end
+  end
+
   task automatic request_start(output bit accepted, output bit refused);
     start = 1'b1;
     @(negedge clk);
@@ -437,12 +448,13 @@
   initial begin
     bit accepted;
     bit refused;
+    int refused_before;
     logic [127:0] word;
 
     repeat (8) @(negedge clk);
     // Every control output is known once the reset has acted.
     if ($isunknown({meas_ready, sounding_complete, write_block, write_valid, running, gathered,
-                    n_m1, ref_chain, h0, h1, h2, start_accepted, start_refused, read_valid, load, perf_group,
+                    n_m1, ref_chain, h0, h1, h2, start_accepted, start_refused, start_held, read_valid, load, perf_group,
                     perf_solve, mem_ack, clk_rst_async_n, clk_rst_sync_n}) || meas_ready) begin
       fail("control outputs unknown or ready in reset");
     end
@@ -596,14 +608,21 @@
     end
     @(negedge clk);
     request_start(accepted, refused);
-    if (accepted || !refused) begin
-      fail("start during an update was not refused");
+    if (accepted || refused || !start_held) begin
+      fail("start during an update was not held");
     end
+    refused_before = refusals;
     // Beats beyond N are written while the update reads the banks.
     while (running) begin
       send_beat($urandom_range(GROUPS + 9, GROUPS), $urandom_range(7), $urandom_range(3),
                 {$urandom, $urandom});
     end
+    // The held start begins after the update and is refused, since the banks
+    // hold no complete sounding.
+    repeat (2) @(negedge clk);
+    if (start_held || running || refusals != refused_before + 1) begin
+      fail($sformatf("held start gave %0d refusals when it began without a sounding", refusals - refused_before));
+    end
     for (int index = 0; index < 16; index++) begin
       for (int group = GROUPS; group < GROUPS + 10; group++) begin
         logic [127:0] word;
