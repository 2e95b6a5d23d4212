diff --git a/rtl/regs.sv b/rtl/regs.sv
index 4fda291..a8b30e2 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -509,13 +509,27 @@ module regs #(
   end
 
   // Interrupts
-  // A new event wins over a write of 1 to its bit in the same cycle.
+  // A clk reset alone clears the status bits at the first aclk edge that sees
+  // it, because the events behind them belong to state that the reset wipes.
+  // A new event wins over that clear, as it does over a write of 1, so a
+  // start or an access refused in the same edge still sets its bit.
   logic [3:0] irq_status;
   logic [3:0] irq_enable;
   logic [3:0] irq_set;
   logic [3:0] irq_clear;
   logic       irq_level;
+  logic       clk_running;
+  logic       clk_reset_entry;
 
+  always_ff @(posedge aclk) begin
+    if (!rst_sync_n) begin
+      clk_running <= 1'b0;
+    end else begin
+      clk_running <= clk_rst_sync_n;
+    end
+  end
+
+  assign clk_reset_entry = clk_running && !clk_rst_sync_n;
   assign irq_set = {access_refuse || access_error, refused_event || start_refuse, swapped_event, done_event};
   assign irq_clear = ((write_word == IRQ_STATUS) && write_bytes[0]) ? write_data[3:0] : 4'b0000;
 
@@ -525,7 +539,7 @@ module regs #(
       irq_enable <= 4'b0000;
       irq_level <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_set;
+      irq_status <= (clk_reset_entry ? 4'b0000 : irq_status & ~irq_clear) | irq_set;
       if ((write_word == IRQ_ENABLE) && write_bytes[0]) begin
         irq_enable <= write_data[3:0];
       end
