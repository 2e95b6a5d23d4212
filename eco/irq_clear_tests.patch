diff --git a/tests/cases/regs_irq_cleared_through_clk_reset.patch b/tests/cases/regs_irq_cleared_through_clk_reset.patch
new file mode 100644
index 0000000..6f2719a
--- /dev/null
+++ b/tests/cases/regs_irq_cleared_through_clk_reset.patch
@@ -0,0 +1,11 @@
+--- a/rtl/regs.sv
++++ b/rtl/regs.sv
+@@ -539,7 +539,7 @@
+       irq_enable <= 4'b0000;
+       irq_level <= 1'b0;
+     end else begin
+-      irq_status <= (clk_reset_entry ? 4'b0000 : irq_status & ~irq_clear) | irq_set;
++      irq_status <= clk_rst_sync_n ? (irq_status & ~irq_clear) | irq_set : 4'b0000;
+       if ((write_word == IRQ_ENABLE) && write_bytes[0]) begin
+         irq_enable <= write_data[3:0];
+       end
diff --git a/tests/cases/regs_irq_kept_through_clk_reset.patch b/tests/cases/regs_irq_kept_through_clk_reset.patch
new file mode 100644
index 0000000..fbac78a
--- /dev/null
+++ b/tests/cases/regs_irq_kept_through_clk_reset.patch
@@ -0,0 +1,11 @@
+--- a/rtl/regs.sv
++++ b/rtl/regs.sv
+@@ -539,7 +539,7 @@
+       irq_enable <= 4'b0000;
+       irq_level <= 1'b0;
+     end else begin
+-      irq_status <= (clk_reset_entry ? 4'b0000 : irq_status & ~irq_clear) | irq_set;
++      irq_status <= (irq_status & ~irq_clear) | irq_set;
+       if ((write_word == IRQ_ENABLE) && write_bytes[0]) begin
+         irq_enable <= write_data[3:0];
+       end
diff --git a/tests/register_tb.sv b/tests/register_tb.sv
index f16adc3..a115dbf 100644
--- a/tests/register_tb.sv
+++ b/tests/register_tb.sv
@@ -746,6 +746,35 @@ module register_tb;
     read_check(12'h00c, 32'h1, OKAY);
     write_check(12'h00c, 32'h1, 4'h1, OKAY);
 
+    // clk reset alone at its minimum length, with every interrupt bit set
+    $display("%0t: clk reset alone clears IRQ_STATUS", $time);
+    write_check(12'h010, 32'hf, 4'hf, OKAY);
+    start_allowed = 1'b1;
+    write_check(12'h004, 32'h1, 4'h1, OKAY);
+    repeat (6) @(negedge clk);
+    complete_update(3);
+    repeat (10) @(negedge clk);
+    start_allowed = 1'b0;
+    write_check(12'h004, 32'h1, 4'h1, OKAY);
+    write_check(12'h040, 32'h0000_1f00, 4'hf, OKAY);
+    write_check(12'h044, 32'h1, 4'h1, SLVERR);
+    repeat (8) @(negedge clk);
+    read_check(12'h00c, 32'hf, OKAY);
+    if (!irq) begin
+      fail("irq low with every interrupt bit set and enabled");
+    end
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (12) @(negedge clk);
+    axi_read(12'h00c, data, response);
+    if (data != 32'h0 || irq) begin
+      fail($sformatf("IRQ_STATUS %h and irq %b after a clk reset alone", data, irq));
+    end
+    read_check(12'h010, 32'hf, OKAY);
+    start_allowed = 1'b1;
+
     // clk reset alone: STATUS, refused start, SLVERR for an access issued
     // during the reset or cut by it, configuration kept
     $display("%0t: clk reset alone", $time);
diff --git a/tests/two_lane_reset_tb.sv b/tests/two_lane_reset_tb.sv
index 6920933..28cd461 100644
--- a/tests/two_lane_reset_tb.sv
+++ b/tests/two_lane_reset_tb.sv
@@ -11,6 +11,7 @@ module two_lane_reset_tb;
   localparam int ACLK_RESET_CYCLES = 8;
 
   localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
 
   localparam logic [11:0] CONFIG = 12'h000;
   localparam logic [11:0] CTRL = 12'h004;
@@ -679,7 +680,9 @@ module two_lane_reset_tb;
 
   // rst_n alone
   // An update runs with both lanes busy and a start held, estimates flow, and
-  // the stream is stopped between two words. rst_n falls for its minimum of
+  // the stream is stopped between two words. IRQ_STATUS holds DONE and
+  // SWAPPED of the first update, REFUSED of a start written while one is
+  // held and MEM_ERROR of a refused access. rst_n falls for its minimum of
   // 8 cycles, and during it the stream offers the even beat of a word above
   // N and the estimate stream its next value. No measurement, estimate or
   // output transfer is made while the clk domain is in reset, from edge F+2
@@ -702,7 +705,6 @@ module two_lane_reset_tb;
     int           kept_set_index;
 
     stage = "rst_n alone";
-    axi_write(IRQ_STATUS, 32'hf);
     make_sounding(1);
     queue_sounding(1, 0, GROUPS - 1);
     wait_stream_empty(2000);
@@ -710,6 +712,18 @@ module two_lane_reset_tb;
     poll_status(32'h27, 32'h01, 10, "the update runs");
     axi_write(CTRL, 32'h1);
     poll_status(32'h27, 32'h21, 10, "a start is held");
+
+    // Every interrupt bit set
+    axi_write(CTRL, 32'h1);
+    axi_write(MEM_ADDR, 32'h0000_1f00);
+    access(WRITE, MEM_CMD, 32'h1);
+    if (access_response !== SLVERR) begin
+      fail($sformatf("a read of select 31 was answered %b", access_response));
+    end
+    read_check(IRQ_STATUS, 32'hf, 32'hf, "DONE, SWAPPED, REFUSED and MEM_ERROR before the reset");
+    if (irq !== 1'b1) begin
+      fail("irq is low with every interrupt bit set and enabled");
+    end
     kept_set_index = int'(u_rcal.u_coef.active_set);
     for (int group = 0; group < GROUPS; group++) begin
       kept_set[group] = {coef_memory(2 * kept_set_index + 1, group), coef_memory(2 * kept_set_index, group)};
@@ -781,7 +795,10 @@ module two_lane_reset_tb;
       end
     end
     read_check(STATUS, 32'hffff_ffff, 32'h0, "STATUS reads the clk domain's reset values");
-    read_check(IRQ_STATUS, 32'hf, 32'h0, "no event from the cut update or the dropped start");
+    read_check(IRQ_STATUS, 32'hf, 32'h0, "IRQ_STATUS at its reset value, no event from the cut update or the dropped start");
+    if (irq !== 1'b0) begin
+      fail("irq is high after rst_n alone");
+    end
     read_check(NGROUPS, 32'hff, GROUPS - 1, "NGROUPS kept");
     read_check(REF_CHAIN, 32'h7, 32'(ref_now), "REF_CHAIN kept");
     read_check(TAP01, 32'hffff_ffff, {taps_now.h1, taps_now.h0}, "TAP01 kept");
@@ -946,6 +963,30 @@ module two_lane_reset_tb;
     taps = random_taps();
     configure(2, taps);
     axi_write(IRQ_ENABLE, 32'hf);
+
+    // A longer rst_n with a start and an indirect access inside it: both are
+    // refused, and their bits are set after the reset
+    stage = "longer rst_n";
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    axi_write(CTRL, 32'h1);
+    axi_write(MEM_ADDR, 32'h0000_0300);
+    access(WRITE, MEM_CMD, 32'h1);
+    if (access_response !== SLVERR) begin
+      fail($sformatf("a read issued in rst_n was answered %b", access_response));
+    end
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b1;
+    repeat (12) @(negedge clk);
+    read_check(IRQ_STATUS, 32'hf, 32'hc, "REFUSED and MEM_ERROR of a start and an access inside rst_n");
+    if (irq !== 1'b1) begin
+      fail("irq is low with REFUSED and MEM_ERROR set and enabled");
+    end
+    axi_write(IRQ_STATUS, 32'hf);
+
     estimates_on = 1'b1;
 
     // A set is active before the resets
