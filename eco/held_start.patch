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
@@ -49,15 +51,24 @@
 );
 
   // Start
+  // A start that meets a running update or a pending swap is held, one at a
+  // time, and begins in the first cycle with neither, as a start written then
+  // would. A reset of either domain drops it without a refusal, also in the
+  // cycle in which it would begin.
+  logic busy;
+  logic request;
   logic accept;
 
-  assign accept = start && sounding_complete && !running && !swap_pending;
+  assign busy = running || swap_pending;
+  assign request = (start || (start_held && aclk_rst_sync_n)) && !busy;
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
@@ -65,7 +76,8 @@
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
diff -ruN a/tb/rcal_tb_pkg.sv b/tb/rcal_tb_pkg.sv
--- a/tb/rcal_tb_pkg.sv
+++ b/tb/rcal_tb_pkg.sv
@@ -583,6 +583,7 @@
     bit [1:0] estimate_mask [int];
     int latest_generation_used;
     int used_generations [$];
+    longint used_cycles [$];
     longint values_accepted;
     longint values_delivered;
     longint values_scaled;
@@ -634,7 +635,7 @@
     // same view (review m5), and no estimate may use the set of an older
     // update than an estimate before it. used_generations records the update
     // whose set each estimate used (0 for none, -1 when both views gave the
-    // same values).
+    // same values), and used_cycles the acceptance of its last value.
     function void chest_accept(estimate_t value, longint now);
       pending_t item;
       int group = value.group;
@@ -700,6 +701,7 @@
       if (item.value.last) begin
         int used = (match == 2'b01) ? item.generations[0] : (match == 2'b10) ? item.generations[1] : -1;
         used_generations.push_back(used);
+        used_cycles.push_back(item.accept_cycle);
         if (used >= 0) begin
           if (used < latest_generation_used) begin
             message = $sformatf("estimate %0d used the set of update %0d after an estimate used update %0d",
diff -ruN a/tb/tb_rcal.sv b/tb/tb_rcal.sv
--- a/tb/tb_rcal.sv
+++ b/tb/tb_rcal.sv
@@ -28,6 +28,7 @@
   localparam int STATUS_SOUNDING_COMPLETE = 2;
   localparam int STATUS_SET_VALID = 3;
   localparam int STATUS_ACTIVE_SET = 4;
+  localparam int STATUS_START_HELD = 5;
   localparam int STATUS_CLK_RESET = 16;
 
   localparam int IRQ_DONE = 0;
@@ -224,9 +225,13 @@
   // Measurement stream
 
   longint meas_stalled_cycles;
+  longint meas_last_cycle;
 
   always @(posedge clk) begin
-    if (meas_valid && meas_ready) sb.meas_accept(sb.meas_queue.pop_front(), cycle);
+    if (meas_valid && meas_ready) begin
+      meas_last_cycle = cycle;
+      sb.meas_accept(sb.meas_queue.pop_front(), cycle);
+    end
     else if (meas_valid) meas_stalled_cycles++;
 
     // a sender keeps its beat until it is taken; the head is driven again in
@@ -251,6 +256,7 @@
   logic [43:0] cal_held_value;
   int cal_ready_spell;
   longint chest_ready_low_cycles;
+  longint chest_last_cycle;
 
   always @(posedge clk) begin
     sb.note_ready(cycle, cal_ready);
@@ -267,7 +273,10 @@
     if (rst_n && checks_armed) begin
       report(sb.bubble_check(cal_valid, cycle));
       if (cal_valid && cal_ready) report(sb.cal_deliver(cal_data, cal_chain, cal_group, cal_last, cycle));
-      if (chest_valid && chest_ready) sb.chest_accept(sb.chest_queue.pop_front(), cycle);
+      if (chest_valid && chest_ready) begin
+        if (chest_last) chest_last_cycle = cycle;
+        sb.chest_accept(sb.chest_queue.pop_front(), cycle);
+      end
       if (sb.values_accepted - sb.values_delivered > MAX_INSIDE) begin
         fail($sformatf("estimate path holds %0d values, more than %0d", sb.values_accepted - sb.values_delivered,
                        MAX_INSIDE));
@@ -323,6 +332,80 @@
     if (stream_on && sb.chest_queue.size() < 4) sb.queue_estimate(stream_group(), random_chance(20) ? 2 : 1);
   end
 
+  // Estimates of one value each, offered every cycle when the probe is on.
+  // Their parts are large enough that any change of coefficient changes the
+  // result, and small enough that no product with a Q3.13 coefficient
+  // saturates, so the first estimate to use a new set marks the cycle of its
+  // swap. The runs that use them keep chain 0, whose coefficient is always 1,
+  // as reference.
+
+  localparam int PROBE_CHAIN = 3;
+
+  bit probe_on;
+  int used_scan;
+
+  function automatic logic [15:0] large_part();
+    int magnitude = random_range(2000, 4000);
+    return 16'(random_chance(50) ? magnitude : -magnitude);
+  endfunction
+
+  function automatic void queue_probe(bit last);
+    estimate_t value;
+    value.data = {large_part(), large_part()};
+    value.chain = 3'(PROBE_CHAIN);
+    value.group = 8'd0;
+    value.last = last;
+    sb.chest_queue.push_back(value);
+  endfunction
+
+  always @(posedge clk) begin
+    if (probe_on && sb.chest_queue.size() < 4) queue_probe(1);
+  end
+
+  // Offers the chest_last of the open estimate for acceptance at the given
+  // edge, and waits until it is taken
+  task automatic close_at(longint close);
+    while (cycle < close - 2) @(posedge clk);
+    #(period_ns * 0.3);
+    queue_probe(1);
+    while (sb.chest_queue.size() > 0) @(posedge clk);
+  endtask
+
+  // The same from a process of its own, so that a run can write a start or
+  // pull a reset meanwhile
+  longint close_edge;
+  int closes_requested;
+  int closes_done;
+
+  initial begin : estimate_closer
+    forever begin
+      wait (closes_done < closes_requested);
+      close_at(close_edge);
+      closes_done++;
+    end
+  end
+
+  // The last beat of a sounding, offered for acceptance at a given edge by a
+  // process of its own. The word is chain 6's second half of group 0.
+  localparam int LAST_WORD_CHAIN = 6;
+  localparam int LAST_WORD_BANK = 13;
+
+  longint beat_edge;
+  int beat_index;
+  int beats_requested;
+  int beats_done;
+
+  initial begin : beat_sender
+    forever begin
+      wait (beats_done < beats_requested);
+      while (cycle < beat_edge - 2) @(posedge clk);
+      #(period_ns * 0.3);
+      sb.push_beat(beat_index, 0, LAST_WORD_CHAIN, 3);
+      while (sb.meas_queue.size() > 0) @(posedge clk);
+      beats_done++;
+    end
+  end
+
   task automatic drain_estimates(int limit = 4000);
     int waited = 0;
     while ((sb.chest_queue.size() > 0 || sb.expected.size() > 0) && waited < limit) begin
@@ -809,6 +892,30 @@
     end
   endtask
 
+  // Writes CTRL.START while an update runs or a swap is pending. The start
+  // is held, not refused, and the reads that follow the write response show
+  // it at once.
+  task automatic hold_start();
+    logic [31:0] status;
+    reg_write(CTRL_ADDR, 32'h1);
+    start_cycle = w_handshake_cycle;
+    reg_read(STATUS_ADDR, status);
+    check(status[STATUS_START_HELD] && (status[STATUS_BUSY] || status[STATUS_SWAP_PENDING]),
+          $sformatf("STATUS %h after a start during an update or a pending swap, expected START_HELD", status));
+    reg_read(IRQ_STATUS_ADDR, status);
+    check(!status[IRQ_REFUSED], "start refused, expected it to be held");
+  endtask
+
+  // Writes CTRL.START where it must be refused at once, which IRQ_STATUS
+  // shows right after the write response
+  task automatic refuse_start();
+    logic [31:0] status;
+    reg_write(CTRL_ADDR, 32'h1);
+    reg_read(IRQ_STATUS_ADDR, status);
+    check(status[IRQ_REFUSED], "start taken or held, expected it to be refused");
+    clear_irq(4'b0100);
+  endtask
+
   task automatic check_perf();
     logic [31:0] group_cycles;
     reg_read(PERF_GROUP_ADDR, group_cycles);
@@ -816,8 +923,10 @@
           $sformatf("PERF_GROUP is %0d, expected 1 to %0d", group_cycles, GROUP_CYCLE_LIMIT));
   endtask
 
-  // Waits for the update's interrupt, then clears DONE
-  task automatic wait_done(int limit = 0);
+  // Waits for the update's interrupt, then clears DONE. When a start begins
+  // right after the completion, PERF_GROUP has been cleared for the new
+  // update, and no group of it is done yet.
+  task automatic wait_done(int limit = 0, bit start_follows = 0);
     logic [31:0] status;
     int waited = 0;
     if (limit == 0) limit = 400*sb.view_count[1] + 4000;
@@ -834,12 +943,14 @@
     clear_irq(4'b0001);
     aclk_cycles(2);
     check(!irq, "irq still high after DONE was cleared");
-    check_perf();
+    if (start_follows) reg_expect(PERF_GROUP_ADDR, 32'hffff_ffff, 32'h0, "PERF_GROUP once the next update began");
+    else check_perf();
   endtask
 
   // After an update, with no estimate open: the set is swapped in, the
-  // other set from the last one, and SWAPPED is flagged
-  task automatic confirm_swap(bit swapped_flag = 1);
+  // other set from the last one, and SWAPPED is flagged. A held start with a
+  // complete sounding begins right after the swap.
+  task automatic confirm_swap(bit swapped_flag = 1, bit held_begins = 0);
     logic [31:0] status;
     logic [31:0] irq_status;
     int active;
@@ -848,7 +959,7 @@
       reg_read(STATUS_ADDR, status);
       polls++;
     end while (status[STATUS_SWAP_PENDING] && polls < 200);
-    check(!status[STATUS_SWAP_PENDING] && status[STATUS_SET_VALID] && !status[STATUS_BUSY],
+    check(!status[STATUS_SWAP_PENDING] && status[STATUS_SET_VALID] && status[STATUS_BUSY] == held_begins,
           $sformatf("no swap after the update: STATUS %h", status));
     check(status[15:8] == 8'(sb.view_count[1] - 1),
           $sformatf("STATUS gives N-1 of %0d, expected %0d", status[15:8], sb.view_count[1] - 1));
@@ -1025,6 +1136,14 @@
     aclk_resets_requested = 0;
     aclk_resets_done = 0;
     stream_on = 0;
+    probe_on = 0;
+    closes_requested = 0;
+    closes_done = 0;
+    beats_requested = 0;
+    beats_done = 0;
+    meas_last_cycle = 0;
+    chest_last_cycle = 0;
+    used_scan = 0;
     stream_low_group = 0;
     stream_high_group = 255;
     config_count = 256;
@@ -1100,7 +1219,7 @@
     sb.make_random_sounding(0, 256, 0, 9);
     reg_read(CONFIG_ADDR, config_word);
     lanes = config_word[3:0];
-    check(config_word[15:8] == 8'd1, $sformatf("CONFIG version is %0d, expected 1", config_word[15:8]));
+    check(config_word[15:8] == 8'd2, $sformatf("CONFIG version is %0d, expected 2", config_word[15:8]));
     check(lanes >= 1 && lanes <= 3, $sformatf("CONFIG reports %0d lanes", lanes));
     configure(256, 0, SMOOTH_TAPS);
 
@@ -1324,8 +1443,8 @@
 
   // Run: sequencing
   //
-  // Refused starts, soundings that must not mix, the sounding's own N, the
-  // swap at an estimate boundary and at once, and commands at both clk
+  // Refused and held starts, soundings that must not mix, the sounding's own
+  // N, the swap at an estimate boundary and at once, and commands at both clk
   // phases of aclk.
 
   task automatic run_sequencing();
@@ -1380,7 +1499,8 @@
     sb.queue_estimate(0, 1, 0, 5);
     clk_cycles(20);
 
-    // start at the first clk phase; a second start while it runs is refused (review m1)
+    // start at the first clk phase; a second start while it runs is held, and
+    // a command seen twice would refuse its second pulse (review m1)
     axi_phase_mode = 0;
     words_before = sb.words_ingested;
     request_start(1, 0, count);
@@ -1388,7 +1508,7 @@
     clk_cycles(16);
     reg_write(NGROUPS_ADDR, 32'(count - 1));
     axi_phase_mode = 1;
-    request_start(0);
+    hold_start();
     axi_phase_mode = 0;
     wait_meas_sent();
 
@@ -1400,7 +1520,9 @@
     check(status[STATUS_SWAP_PENDING] && !status[STATUS_SET_VALID],
           $sformatf("STATUS %h: the swap did not wait for the open estimate", status));
 
-    // a start is refused while a swap is pending, even with a complete sounding
+    // the held start waits for the swap; a third start is refused, since one is held
+    check(status[STATUS_START_HELD] && !status[STATUS_BUSY],
+          $sformatf("STATUS %h: the held start did not wait for the swap", status));
     check(status[STATUS_SOUNDING_COMPLETE], "second sounding not complete after the update gathered it");
     request_start(0);
 
@@ -1414,13 +1536,12 @@
           sb.used_generations[used_before + 1] == sb.generation &&
           sb.used_generations[used_before + 2] == sb.generation,
           "the open estimate must pass unscaled and the next two use the new set");
-    confirm_swap();
+    confirm_swap(1, 1);
     check_active_words();
 
-    // an idle completion swaps at once; a new sounding is sent during the update (review R5)
-    axi_phase_mode = 1;
-    request_start(1, 1, 2);
-    axi_phase_mode = 0;
+    // the held start solves the second sounding with its N of 2; an idle
+    // completion swaps at once; a new sounding is sent during the update (review R5)
+    sb.predict_update(1, 2, config_ref, config_taps, cycle);
     for (int g = 0; g < count; g++) sb.queue_group(2, g);
     wait_done();
     sb.sounding_complete = 1;
@@ -1733,7 +1854,7 @@
     logic [31:0] readback;
 
     // reset values (IRQ_ENABLE was set by the power-up sequence)
-    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0100, "CONFIG");
+    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0200, "CONFIG");
     reg_expect(STATUS_ADDR, 32'hffff_ffff, 32'h0, "STATUS after reset");
     reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after reset");
     reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_00ff, "NGROUPS after reset");
@@ -1810,7 +1931,7 @@
     axi_write(CONFIG_ADDR, 32'hffff_ffff, 4'hf, response);
     axi_write(STATUS_ADDR, 32'hffff_ffff, 4'hf, response);
     axi_write(PERF_SOLVE_ADDR, 32'hffff_ffff, 4'hf, response);
-    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0100, "CONFIG after a write");
+    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0200, "CONFIG after a write");
     reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, 32'h0, "PERF_SOLVE after a write");
 
     // indirect access errors: select above 19, both bits, neither bit. None
@@ -1967,8 +2088,8 @@
     wait_meas_sent();
     clk_cycles(2*count*GROUP_CYCLE_LIMIT);
     reg_read(STATUS_ADDR, status);
-    check(status[4:0] == 5'b00100, $sformatf("STATUS %h after rst_n and a new sounding, expected only SOUNDING_COMPLETE",
-                                             status));
+    check(status[5:0] == 6'b000100, $sformatf("STATUS %h after rst_n and a new sounding, expected only SOUNDING_COMPLETE",
+                                              status));
     reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after an update cut by rst_n");
     check_config_kept(count, 1, SMOOTH_TAPS);
 
@@ -2009,7 +2130,7 @@
     start_rst_n(200, 0);
     clk_cycles(12);
     reg_read(STATUS_ADDR, status);
-    check(status[STATUS_CLK_RESET] && status[4:0] == 5'b0, $sformatf("STATUS %h during rst_n", status));
+    check(status[STATUS_CLK_RESET] && status[5:0] == 6'b0, $sformatf("STATUS %h during rst_n", status));
     reg_write(CTRL_ADDR, 32'h1);
     mem_read(3, 2, line, response);
     check(response === SLVERR, $sformatf("indirect read during rst_n: %s", response_name(response)));
@@ -2076,7 +2197,7 @@
       wait_resets();
       clk_cycles(GROUP_CYCLE_LIMIT + 100);
       reg_read(STATUS_ADDR, status);
-      check(status[4:0] == 5'b0, $sformatf("STATUS %h after a start cut by rst_n", status));
+      check(status[5:0] == 6'b0, $sformatf("STATUS %h after a start cut by rst_n", status));
       reg_read(IRQ_STATUS_ADDR, status);
       check(!status[IRQ_DONE], "an update cut by rst_n reported DONE");
       clear_irq(4'b1111);
@@ -2160,7 +2281,7 @@
         logic [1:0] read_resp;
         axi_write_wait(write_ticket, response);
         axi_read_wait(read_ticket, data, read_resp);
-        check(response === OKAY && read_resp === OKAY && data[15:8] == 8'd1,
+        check(response === OKAY && read_resp === OKAY && data[15:8] == 8'd2,
               $sformatf("accesses right after both resets: write %s, read %s of CONFIG %h", response_name(response),
                         response_name(read_resp), data));
       end
@@ -2172,13 +2293,702 @@
     estimates_for_groups(0, count);
   endtask
 
+  // Run: held
+  //
+  // A start that meets an update or a pending swap is held, one at a time,
+  // and begins as a start written in the first free cycle would: with the
+  // settings of that cycle, or refused when the sounding is incomplete. A
+  // reset of either domain drops it without a refusal.
+
+  localparam logic [31:0] STATUS_CONTROL = 32'h27;     // BUSY, SWAP_PENDING, SOUNDING_COMPLETE, START_HELD
+
+  task automatic set_solver(int ref_chain, taps_t taps);
+    reg_write(REF_CHAIN_ADDR, 32'(ref_chain));
+    reg_write(TAP01_ADDR, {taps.h1, taps.h0});
+    reg_write(TAP2_ADDR, {16'b0, taps.h2});
+    config_ref = ref_chain;
+    config_taps = taps;
+  endtask
+
+  // Reads STATUS until the held start has begun. It must never read idle:
+  // the start shows as held until it begins, and its update as running from
+  // the next cycle.
+  task automatic watch_held_begin();
+    logic [31:0] status;
+    int polls = 0;
+    do begin
+      reg_read(STATUS_ADDR, status);
+      polls++;
+      check(status[STATUS_START_HELD] || status[STATUS_BUSY] || status[STATUS_SWAP_PENDING],
+            $sformatf("STATUS %h reads idle with a start held", status));
+    end while ((status[STATUS_START_HELD] || !status[STATUS_BUSY] || !irq) && polls < 400);
+    check(polls < 400, $sformatf("the held start had not begun after %0d reads of STATUS", polls));
+  endtask
+
+  task automatic run_held();
+    int count = 2;
+
+    for (int k = 0; k < SOUNDINGS; k++) sb.make_random_sounding(k, count, 0, 10);
+    configure(count, 0, SMOOTH_TAPS);
+    send_sounding(0, count);
+    request_start(1, 0);
+
+    // a start during the update is held while the next sounding goes in
+    for (int g = 0; g < count; g++) sb.queue_group(1, g);
+    hold_start();
+
+    // a second start is refused, and the first stays held
+    refuse_start();
+    reg_expect(STATUS_ADDR, 32'h21, 32'h21, "STATUS after a start refused behind a held one");
+
+    // Settings written between hold and begin are the ones it takes.
+    // Firmware is told not to do this, since a write that lands in the begin
+    // cycle could count for either update; these land long before.
+    set_solver(5, SHARP_TAPS);
+    wait_meas_sent();
+
+    // no estimate is open, so the set swaps at once and the held start begins
+    watch_held_begin();
+    wait_done(0, 1);
+    confirm_swap(1, 1);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h01, "STATUS once the held start began");
+    sb.predict_update(1, count, config_ref, config_taps, cycle);
+    check_active_words();
+
+    // The next sounding lacks a word and an estimate is open when this update
+    // completes. A start written while the swap waits is held, and the
+    // sounding is judged when it begins, after the missing word has come.
+    for (int g = 0; g < count; g++) sb.queue_group(2, g, (g == 0) ? 11 : -1);
+    wait_meas_sent();
+    sb.queue_estimate(0, 1, 0, 3);
+    wait_done();
+    hold_start();
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h22, "STATUS with a start held behind a pending swap");
+    sb.push_beat(2, 0, 5, 2);
+    sb.push_beat(2, 0, 5, 3);
+    wait_meas_sent();
+    clk_cycles(100);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h26, "STATUS with a start held behind a pending swap");
+    sb.queue_estimate(3, 1, 1, 1);
+    drain_estimates();
+    confirm_swap(1, 1);
+    check_active_words();
+    sb.predict_update(2, count, config_ref, config_taps, cycle);
+
+    // a start held behind an incomplete sounding is refused when it begins
+    for (int g = 0; g < count; g++) sb.queue_group(3, g, (g == 1) ? 6 : -1);
+    wait_meas_sent();
+    hold_start();
+    wait_done();
+    confirm_swap();
+    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h4, "IRQ_STATUS after a held start met an incomplete sounding");
+    clear_irq(4'b0100);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h0, "STATUS after a held start met an incomplete sounding");
+    check_active_words();
+    estimates_for_groups(0, count);
+
+    // the missing word completes the sounding
+    sb.push_beat(3, 1, 3, 0);
+    sb.push_beat(3, 1, 3, 1);
+    wait_meas_sent();
+    clk_cycles(12);
+    sb.sounding_complete = 1;
+    request_start(1, 3);
+
+    // rst_n drops a held start without a refusal, and nothing starts after
+    // it, even once a whole sounding has come in
+    hold_start();
+    pulse_rst_n();
+    clk_cycles(8);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h0, "STATUS after rst_n dropped a held start");
+    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after rst_n dropped a held start");
+    sb.make_random_sounding(0, count, 0, 10);
+    send_sounding(0, count);
+    clk_cycles(count*GROUP_CYCLE_LIMIT + 200);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04, "STATUS with a sounding waiting after rst_n dropped a held start");
+    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS with a sounding waiting after rst_n dropped a held start");
+    request_start(1, 0);
+
+    // aresetn drops a held start as well, while the update runs on and a
+    // complete sounding waits
+    sb.make_random_sounding(1, count, 0, 10);
+    for (int g = 0; g < count; g++) sb.queue_group(1, g);
+    wait_meas_sent();
+    hold_start();
+    pulse_aresetn();
+    poll_done();
+    clk_cycles(count*GROUP_CYCLE_LIMIT + 200);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04, "STATUS after aresetn dropped a held start");
+    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after aresetn dropped a held start");
+    confirm_swap(0);
+    check_active_words();
+
+    // the waiting sounding is solved on a new start
+    configure(count, 6, SMOOTH_TAPS);
+    reg_write(IRQ_ENABLE_ADDR, 32'h1);
+    request_start(1, 1);
+    wait_done();
+    confirm_swap();
+    check_active_words();
+    estimates_for_groups(0, count);
+  endtask
+
+  // Run: held_timing
+  //
+  // The cycle in which a held start begins, against a swap behind an open
+  // estimate and against an idle completion, with starts arriving a few
+  // cycles either side of each. The bench finds an update's begin as its
+  // completion less PERF_SOLVE. Completion is an idle swap here, which the
+  // single-value estimates mark, and a start arrives a fixed number of cycles
+  // after its W handshake, which the first update measures.
+
+  longint issue_delay;
+  longint start_delay;
+  int aclk_parity;
+  int arrival_parity;
+  longint solve_time;
+  int sounding_index;
+  int completion_needed [$];
+  int held_needed [$];
+  bit swap_offset_seen [int];
+  bit completion_offset_seen [int];
+  bit held_offset_seen [int];
+  bit reset_offset_seen [int];
+  longint aresetn_fall_edge;
+
+  always @(negedge aresetn) aresetn_fall_edge = cycle - 1;
+
+  // The swap that made an update's set active: the first estimate to use
+  // that set, which must follow an estimate on an older set by one cycle
+  task automatic find_swap(int generation, output longint swap);
+    int waited = 0;
+    swap = -1;
+    while (waited < 4000) begin
+      while (used_scan < sb.used_generations.size() && sb.used_generations[used_scan] != generation) used_scan++;
+      if (used_scan < sb.used_generations.size()) begin
+        if (used_scan > 0 && sb.used_generations[used_scan - 1] >= 0 &&
+            sb.used_generations[used_scan - 1] < generation &&
+            sb.used_cycles[used_scan] == sb.used_cycles[used_scan - 1] + 1) begin
+          swap = sb.used_cycles[used_scan];
+        end
+        else begin
+          fail($sformatf("the swap to update %0d at edge %0d is not marked by the estimate before it", generation,
+                         sb.used_cycles[used_scan]));
+        end
+        return;
+      end
+      @(posedge clk);
+      waited++;
+    end
+    fail($sformatf("no estimate used the set of update %0d", generation));
+  endtask
+
+  task automatic measure_update(int generation, output longint swap, output longint began);
+    logic [31:0] solve_count;
+    find_swap(generation, swap);
+    reg_read(PERF_SOLVE_ADDR, solve_count);
+    began = swap - longint'(solve_count);
+  endtask
+
+  // Nothing may use an update's set before the set of the one before it has
+  // been committed by an estimate.
+  task automatic wait_commit();
+    int waited = 0;
+    while (sb.view_valid[1] && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(!sb.view_valid[1], "no estimate followed the last swap");
+  endtask
+
+  function automatic int next_sounding_index();
+    return (sounding_index + 1) % SOUNDINGS;
+  endfunction
+
+  // Queues the next one-group sounding, which goes in behind the update that runs
+  function automatic int next_sounding();
+    sounding_index = (sounding_index + 1) % SOUNDINGS;
+    sb.make_random_sounding(sounding_index, 1, 0, 10);
+    sb.queue_group(sounding_index, 0);
+    return sounding_index;
+  endfunction
+
+  // Writes CTRL.START to arrive in the given cycle, or in the next one where
+  // aclk allows only that, and gives the cycle of its arrival
+  task automatic start_at(longint arrival, output longint arrived);
+    logic [1:0] response;
+    int ticket;
+    do @(posedge aclk); while (cycle < arrival - issue_delay);
+    #(period_ns * 0.3);
+    ticket = axi_write_issue(CTRL_ADDR, 32'h1);
+    axi_write_wait(ticket, response);
+    sb.check_response("write to", CTRL_ADDR, response, OKAY);
+    arrived = w_handshake_cycle + start_delay;
+  endtask
+
+  function automatic string signed_offset(longint offset);
+    if (offset > 0) return $sformatf("+%0d", offset);
+    return $sformatf("%0d", offset);
+  endfunction
+
+  // the first wanted offset that the arrival parity allows, else 0 or 1
+  function automatic int pick_offset(bit early, longint completion);
+    int offset = ((completion % 2) == arrival_parity) ? 0 : 1;
+    if (early) begin
+      foreach (held_needed[k]) begin
+        if ((completion + held_needed[k]) % 2 == arrival_parity) begin
+          offset = held_needed[k];
+          held_needed.delete(k);
+          break;
+        end
+      end
+    end
+    else begin
+      foreach (completion_needed[k]) begin
+        if ((completion + completion_needed[k]) % 2 == arrival_parity) begin
+          offset = completion_needed[k];
+          completion_needed.delete(k);
+          break;
+        end
+      end
+    end
+    return offset;
+  endfunction
+
+  // One update with an estimate open at its completion, a start that
+  // arrives swap_offset cycles after the estimate's chest_last (or long
+  // before it), then a start at an offset from the idle completion of the
+  // update that the first start begins. With early set, a start is already
+  // held when the second one arrives.
+  task automatic timing_point(bit long_before, int swap_offset, bit early);
+    longint close;
+    longint arrival;
+    longint expected_begin;
+    longint completion;
+    longint swap;
+    longint began;
+    longint probe_arrival;
+    longint probe_offset;
+    longint next_swap;
+    int generation;
+    int index;
+    int offset;
+    logic [31:0] status;
+
+    // an update that completes with an estimate open
+    request_start(1, sounding_index, 1);
+    index = next_sounding();
+    probe_on = 0;
+    while (sb.chest_queue.size() > 0) @(posedge clk);
+    queue_probe(0);
+    wait_done();
+
+    if (long_before) begin
+      int wanted = early ? held_needed[0] : completion_needed[0];
+      hold_start();
+      arrival = start_cycle + start_delay;
+      close = cycle + 20;
+      if ((close + 2 + solve_time + wanted) % 2 != arrival_parity) close++;
+      close_at(close);
+    end
+    else begin
+      longint target = cycle + 12 + issue_delay;
+      if (target % 2 != arrival_parity) target++;
+      close_edge = target - swap_offset;
+      closes_requested++;
+      start_at(target, arrival);
+      wait (closes_done == closes_requested);
+    end
+    close = chest_last_cycle;
+    probe_on = 1;
+    swap_offset_seen[int'(arrival - close)] = 1;
+    expected_begin = (arrival > close + 2) ? arrival : close + 2;
+    reg_read(IRQ_STATUS_ADDR, status);
+    check(!status[IRQ_REFUSED], $sformatf("start arriving %0d cycles after chest_last refused", arrival - close));
+
+    // the update that it begins, and a start near that update's completion
+    wait_commit();
+    sb.predict_update(index, 1, config_ref, config_taps, cycle);
+    generation = sb.generation;
+    index = next_sounding();
+    if (early) hold_start();
+    completion = expected_begin + solve_time;
+    offset = pick_offset(early, completion);
+    start_at(completion + offset, probe_arrival);
+    wait_done(0, 1);
+    measure_update(generation, swap, began);
+    check(began == expected_begin,
+          $sformatf("start arriving at edge %0d with chest_last at edge %0d began at %0d, expected %0d", arrival,
+                    close, began, expected_begin));
+    probe_offset = probe_arrival - swap;
+    if (early) held_offset_seen[int'(probe_offset)] = 1;
+    else completion_offset_seen[int'(probe_offset)] = 1;
+    reg_read(IRQ_STATUS_ADDR, status);
+    if (early && probe_offset <= 1) begin
+      check(status[IRQ_REFUSED], $sformatf("start arriving %0d cycles after completion, with one held, not refused",
+                                           probe_offset));
+      clear_irq(4'b0100);
+    end
+    else begin
+      check(!status[IRQ_REFUSED], $sformatf("start arriving %0d cycles after completion refused", probe_offset));
+    end
+    $display("held_timing: a start arriving at chest_last %s began at chest_last + %0d", signed_offset(arrival - close),
+             began - close);
+
+    // the update after the completion
+    expected_begin = (early || probe_arrival < swap + 1) ? swap + 1 : probe_arrival;
+    wait_commit();
+    sb.predict_update(index, 1, config_ref, config_taps, cycle);
+    generation = sb.generation;
+    index = next_sounding();
+    wait_done(0, early && probe_offset >= 2);
+    measure_update(generation, next_swap, began);
+    check(began == expected_begin,
+          $sformatf("update after the completion at edge %0d began at %0d, expected %0d (start arrived at %0d%s)", swap,
+                    began, expected_begin, probe_arrival, early ? ", one held" : ""));
+    if (early) begin
+      string outcome = "held";
+      if (probe_offset <= 1) outcome = "refused";
+      $display("held_timing: with a start held, one arriving at completion %s was %s; the held one began at completion + %0d",
+               signed_offset(probe_offset), outcome, began - swap);
+    end
+    else begin
+      $display("held_timing: a start arriving at completion %s began at completion + %0d", signed_offset(probe_offset),
+               began - swap);
+    end
+
+    // a start held behind that update begins after it
+    if (early && probe_offset >= 2) begin
+      swap = next_swap;
+      wait_commit();
+      sb.predict_update(index, 1, config_ref, config_taps, cycle);
+      generation = sb.generation;
+      index = next_sounding();
+      wait_done();
+      measure_update(generation, next_swap, began);
+      check(began == swap + 1, $sformatf("start held from edge %0d began at %0d, expected %0d", probe_arrival, began,
+                                         swap + 1));
+    end
+  endtask
+
+  // An update that begins at a known cycle, a start held behind it, and the
+  // chest_last of an open estimate accepted offset cycles from the update's
+  // completion d. An estimate is open in a cycle when its first value came
+  // earlier and its chest_last did not, so a chest_last in d still defers
+  // the swap, and one in d-1 does not.
+  bit close_offset_seen [int];
+
+  task automatic close_point(int offset);
+    longint target;
+    longint arrival;
+    longint completion;
+    longint close;
+    longint expected_begin;
+    longint swap;
+    longint began;
+    logic [31:0] solve_count;
+    int generation;
+    int index;
+
+    target = cycle + 12 + issue_delay;
+    if (target % 2 != arrival_parity) target++;
+    sb.predict_update(sounding_index, 1, config_ref, config_taps, cycle);
+    start_at(target, arrival);
+    index = next_sounding();
+    hold_start();
+    probe_on = 0;
+    while (sb.chest_queue.size() > 0) @(posedge clk);
+    queue_probe(0);
+    close_edge = arrival + solve_time + offset;
+    closes_requested++;
+    wait (closes_done == closes_requested);
+    close = chest_last_cycle;
+    probe_on = 1;
+    wait_done(0, 1);
+    reg_read(PERF_SOLVE_ADDR, solve_count);
+    completion = arrival + longint'(solve_count);
+    close_offset_seen[int'(close - completion)] = 1;
+    expected_begin = (close < completion) ? completion + 1 : close + 2;
+
+    wait_commit();
+    sb.predict_update(index, 1, config_ref, config_taps, cycle);
+    generation = sb.generation;
+    void'(next_sounding());
+    wait_done();
+    measure_update(generation, swap, began);
+    check(began == expected_begin, $sformatf("held start with chest_last at completion %s began at completion + %0d, expected + %0d",
+                                             signed_offset(close - completion), began - completion,
+                                             expected_begin - completion));
+    $display("held_timing: with chest_last at completion %s, the held start began at completion + %0d",
+             signed_offset(close - completion), began - completion);
+  endtask
+
+  // One update with an estimate open at its completion and a start held
+  // behind its swap, then aresetn, with the estimate closed so that the held
+  // start would begin offset cycles after the first clk cycle in which the
+  // aclk domain is in reset. That is the cycle after the second aclk edge
+  // after aresetn falls at the latest, so from offset 0 on the start must be
+  // dropped, and it must begin when aresetn falls after its begin cycle.
+  task automatic reset_point(int offset);
+    longint request_edge;
+    longint reset_edge;
+    longint first_reset_cycle;
+    longint expected_begin;
+    longint swap;
+    longint began;
+    int generation;
+    logic [31:0] status;
+    bit dropped;
+
+    request_start(1, sounding_index, 1);
+    void'(next_sounding());
+    probe_on = 0;
+    while (sb.chest_queue.size() > 0) @(posedge clk);
+    queue_probe(0);
+    wait_done();
+    hold_start();
+
+    // aresetn falls after the aclk edge that follows the request, so the
+    // domain is in reset from cycle request_edge + 7, and the held start
+    // begins two cycles after the close
+    request_edge = cycle + 16;
+    if (request_edge % 2 != aclk_parity) request_edge++;
+    close_edge = request_edge + 5 + offset;
+    closes_requested++;
+    do @(posedge aclk); while (cycle < request_edge);
+    start_aresetn(ACLK_RESET_CYCLES, 0);
+    wait (closes_done == closes_requested);
+    expected_begin = chest_last_cycle + 2;
+    probe_on = 1;
+    wait_commit();
+    wait_resets();
+    reg_write(IRQ_ENABLE_ADDR, 32'h1);
+    configure(1, 0, SMOOTH_TAPS);
+    reset_edge = aresetn_fall_edge + ((aresetn_fall_edge % 2 == aclk_parity) ? 4 : 3);
+    first_reset_cycle = reset_edge + 1;
+    reset_offset_seen[int'(expected_begin - first_reset_cycle)] = 1;
+
+    // the update runs for hundreds of cycles yet if the held start began
+    reg_read(STATUS_ADDR, status);
+    dropped = !status[STATUS_BUSY];
+    check(!status[STATUS_START_HELD] && status[STATUS_SOUNDING_COMPLETE] == dropped,
+          $sformatf("STATUS %h after aresetn met a held start", status));
+    if (expected_begin >= first_reset_cycle) begin
+      check(dropped, $sformatf("held start began at edge %0d, with the aclk domain in reset from cycle %0d",
+                               expected_begin, first_reset_cycle));
+    end
+    if (expected_begin <= aresetn_fall_edge) begin
+      check(!dropped, $sformatf("held start due at edge %0d dropped by aresetn falling after edge %0d",
+                                expected_begin, aresetn_fall_edge));
+    end
+    if (dropped) begin
+      $display("held_timing: a start due at the aclk reset's first cycle %s was dropped",
+               signed_offset(expected_begin - first_reset_cycle));
+    end
+    else begin
+      sb.predict_update(sounding_index, 1, config_ref, config_taps, cycle);
+      generation = sb.generation;
+      poll_done();
+      measure_update(generation, swap, began);
+      check(began == expected_begin, $sformatf("held start began at %0d, expected %0d", began, expected_begin));
+      void'(next_sounding());
+      wait_meas_sent();
+      clk_cycles(12);
+      $display("held_timing: a start due at the aclk reset's first cycle %s began at %0d",
+               signed_offset(expected_begin - first_reset_cycle), began - first_reset_cycle);
+    end
+  endtask
+
+  // A start, or a held start's begin, against the last word of its
+  // sounding. The sounding is complete from the cycle after that word is
+  // written, so one distance from the word's last beat must decide for both:
+  // refused below it and taken from it on.
+  bit start_taken [int];
+  bit held_start_taken [int];
+
+  task automatic queue_all_but_last_beat(int index);
+    sb.make_random_sounding(index, 1, 0, 10);
+    sb.queue_group(index, 0, LAST_WORD_BANK);
+    sb.push_beat(index, 0, LAST_WORD_CHAIN, 2);
+  endtask
+
+  task automatic last_word_point(bit held, int offset);
+    longint due;
+    longint target;
+    longint arrival;
+    int index;
+    logic [31:0] status;
+    bit taken;
+
+    if (held) begin
+      void'(next_sounding());
+      wait_meas_sent();
+      clk_cycles(12);
+      request_start(1, sounding_index, 1);
+      index = next_sounding_index();
+      queue_all_but_last_beat(index);
+      probe_on = 0;
+      while (sb.chest_queue.size() > 0) @(posedge clk);
+      queue_probe(0);
+      wait_done();
+      hold_start();
+      close_edge = cycle + 20;
+      beat_edge = close_edge + 2 - offset;
+      beat_index = index;
+      closes_requested++;
+      beats_requested++;
+      wait (closes_done == closes_requested && beats_done == beats_requested);
+      due = chest_last_cycle + 2;
+      probe_on = 1;
+      wait_commit();
+    end
+    else begin
+      index = next_sounding_index();
+      queue_all_but_last_beat(index);
+      wait_meas_sent();
+      clk_cycles(12);
+      target = cycle + 12 + issue_delay;
+      if (target % 2 != arrival_parity) target++;
+      beat_edge = target - offset;
+      beat_index = index;
+      beats_requested++;
+      start_at(target, arrival);
+      wait (beats_done == beats_requested);
+      due = arrival;
+    end
+
+    // taken or refused, seen while the update would still run
+    reg_read(STATUS_ADDR, status);
+    taken = status[STATUS_BUSY];
+    reg_read(IRQ_STATUS_ADDR, status);
+    check(status[IRQ_REFUSED] != taken, $sformatf("start %0d cycles after the last beat neither taken nor refused",
+                                                  due - meas_last_cycle));
+    if (held) held_start_taken[int'(due - meas_last_cycle)] = taken;
+    else start_taken[int'(due - meas_last_cycle)] = taken;
+    $display("held_timing: a %s due %0d cycles after its sounding's last beat was %s", start_kind(held),
+             due - meas_last_cycle, outcome_name(taken));
+    if (taken) sb.predict_update(index, 1, config_ref, config_taps, cycle);
+    else begin
+      clear_irq(4'b0100);
+      request_start(1, index, 1);
+    end
+    sounding_index = index;
+    wait_done();
+  endtask
+
+  function automatic string start_kind(bit held);
+    if (held) return "held start";
+    return "start";
+  endfunction
+
+  function automatic string outcome_name(bit taken);
+    if (taken) return "taken";
+    return "refused";
+  endfunction
+
+  task automatic run_held_timing();
+    int smallest;
+    int last_word_threshold;
+    longint issued;
+    longint handshake;
+    longint swap;
+    longint began;
+    int generation;
+    int ticket;
+    logic [1:0] response;
+
+    watchdog_cycles = 60000;
+    sounding_index = 0;
+    sb.make_random_sounding(0, 1, 0, 10);
+    configure(1, 0, SMOOTH_TAPS);
+    send_sounding(0, 1);
+    probe_on = 1;
+
+    // a start on an idle block begins in the cycle it arrives
+    sb.predict_update(0, 1, config_ref, config_taps, cycle);
+    generation = sb.generation;
+    @(posedge aclk);
+    issued = cycle;
+    #(period_ns * 0.3);
+    ticket = axi_write_issue(CTRL_ADDR, 32'h1);
+    axi_write_wait(ticket, response);
+    handshake = w_handshake_cycle;
+    void'(next_sounding());
+    wait_done();
+    measure_update(generation, swap, began);
+    issue_delay = began - issued;
+    start_delay = began - handshake;
+    aclk_parity = int'(issued % 2);
+    arrival_parity = int'(began % 2);
+    solve_time = swap - began;
+    $display("held_timing: a start arrives %0d cycles after its W handshake, a one-group update takes %0d cycles",
+             start_delay, solve_time);
+    check(start_delay > 0 && start_delay < 16 && solve_time > 0 && solve_time < 2*GROUP_CYCLE_LIMIT,
+          $sformatf("start arrival %0d cycles after the handshake and a solve of %0d cycles", start_delay, solve_time));
+
+    completion_needed = '{0, 1, -1, 2};
+    held_needed = '{1, 2, 0};
+    timing_point(1, 0, 0);
+    timing_point(0, 1, 0);
+    timing_point(0, 2, 0);
+    timing_point(0, 0, 0);
+    timing_point(0, 3, 0);
+    timing_point(0, 1, 0);
+    for (int k = 0; k < 3; k++) timing_point(1, 0, 1);
+    for (int offset = -1; offset <= 1; offset++) close_point(offset);
+    reset_point(-6);
+    reset_point(-1);
+    reset_point(0);
+    reset_point(1);
+
+    // the sounding that the reset runs left complete is solved first
+    request_start(1, sounding_index, 1);
+    wait_done();
+    for (int offset = 1; offset < 10; offset++) last_word_point(0, offset);
+    last_word_threshold = -1;
+    for (int offset = 1; offset < 10; offset++) begin
+      if (last_word_threshold < 0 && start_taken.exists(offset) && start_taken[offset]) last_word_threshold = offset;
+    end
+    for (int offset = last_word_threshold - 1; offset <= last_word_threshold + 1; offset++) last_word_point(1, offset);
+
+    // Every offset that the rules tell apart was met: a start during the
+    // pending swap, in the swap's last cycle and in the first free cycle; a
+    // start during the update, with its completion and in the first free
+    // cycle; and a second start up to the held one's begin and after it.
+    smallest = 0;
+    foreach (swap_offset_seen[offset]) if (offset < smallest) smallest = offset;
+    check(swap_offset_seen.exists(0) && swap_offset_seen.exists(1) && swap_offset_seen.exists(2) && smallest < 0,
+          "the starts did not meet every cycle around chest_last");
+    smallest = 0;
+    foreach (completion_offset_seen[offset]) if (offset < smallest) smallest = offset;
+    check(completion_offset_seen.exists(0) && completion_offset_seen.exists(1) && smallest < 0,
+          "the starts did not meet every cycle around an idle completion");
+    check(held_offset_seen.exists(1) && held_offset_seen.exists(2), "the second starts did not meet the held start's begin");
+    check(close_offset_seen.exists(-1) && close_offset_seen.exists(0) && close_offset_seen.exists(1),
+          "the estimates did not close around the completion");
+    check(reset_offset_seen.exists(-6) && reset_offset_seen.exists(0), "the held starts did not meet the aclk reset's first cycle");
+    foreach (start_taken[offset]) begin
+      check(start_taken[offset] == (offset >= last_word_threshold),
+            $sformatf("a start %0d cycles after the last beat was %s, while one was taken from %0d cycles on", offset,
+                      outcome_name(start_taken[offset]), last_word_threshold));
+    end
+    foreach (held_start_taken[offset]) begin
+      check(held_start_taken[offset] == (offset >= last_word_threshold),
+            $sformatf("a held start %0d cycles after the last beat was %s, while a start was taken from %0d cycles on",
+                      offset, outcome_name(held_start_taken[offset]), last_word_threshold));
+    end
+    check(last_word_threshold > 1 && held_start_taken.exists(last_word_threshold - 1) &&
+          held_start_taken.exists(last_word_threshold), "the held starts did not meet the last word's cycle");
+    probe_on = 0;
+  endtask
+
   // Run selection
   //
   // Each run is a process of its own, started by the plusarg +test=NAME, so
   // that the simulator builds each as a separate function.
 
-  localparam string RUN_NAMES [9] = '{"workload", "r1", "arithmetic", "edges", "sequencing", "backpressure",
-                                      "collisions", "registers", "resets"};
+  localparam string RUN_NAMES [11] = '{"workload", "r1", "arithmetic", "edges", "sequencing", "backpressure",
+                                       "collisions", "registers", "resets", "held", "held_timing"};
   int run_selected;
 
   initial begin
@@ -2263,4 +3073,16 @@
     end_run();
   end
 
+  initial begin
+    wait (run_selected == 9);
+    run_held();
+    end_run();
+  end
+
+  initial begin
+    wait (run_selected == 10);
+    run_held_timing();
+    end_run();
+  end
+
 endmodule
