diff -ruN a/tb/tb_rcal.sv b/tb/tb_rcal.sv
--- a/tb/tb_rcal.sv
+++ b/tb/tb_rcal.sv
@@ -31,6 +31,10 @@
   localparam int STATUS_START_HELD = 5;
   localparam int STATUS_CLK_RESET = 16;
 
+  localparam logic [31:0] CTRL_START = 32'h1;
+  localparam logic [31:0] CTRL_CANCEL = 32'h2;
+  localparam logic [31:0] CTRL_START_CANCEL = 32'h3;
+
   localparam int IRQ_DONE = 0;
   localparam int IRQ_SWAPPED = 1;
   localparam int IRQ_REFUSED = 2;
@@ -878,10 +882,10 @@
   // Writes CTRL.START and checks that it was taken or refused as expected.
   // A taken start solves the given sounding with the sounding's N and the
   // configuration as written.
-  task automatic request_start(bit accept, int index = 0, int count = 0);
+  task automatic request_start(bit accept, int index = 0, int count = 0, logic [31:0] control = CTRL_START);
     logic [31:0] status;
     if (accept) sb.predict_update(index, (count > 0) ? count : config_count, config_ref, config_taps, cycle);
-    reg_write(CTRL_ADDR, 32'h1);
+    reg_write(CTRL_ADDR, control);
     start_cycle = w_handshake_cycle;
     aclk_cycles(12);
     reg_read(IRQ_STATUS_ADDR, status);
@@ -895,9 +899,9 @@
   // Writes CTRL.START while an update runs or a swap is pending. The start
   // is held, not refused, and the reads that follow the write response show
   // it at once.
-  task automatic hold_start();
+  task automatic hold_start(logic [31:0] control = CTRL_START);
     logic [31:0] status;
-    reg_write(CTRL_ADDR, 32'h1);
+    reg_write(CTRL_ADDR, control);
     start_cycle = w_handshake_cycle;
     reg_read(STATUS_ADDR, status);
     check(status[STATUS_START_HELD] && (status[STATUS_BUSY] || status[STATUS_SWAP_PENDING]),
@@ -908,9 +912,9 @@
 
   // Writes CTRL.START where it must be refused at once, which IRQ_STATUS
   // shows right after the write response
-  task automatic refuse_start();
+  task automatic refuse_start(logic [31:0] control = CTRL_START);
     logic [31:0] status;
-    reg_write(CTRL_ADDR, 32'h1);
+    reg_write(CTRL_ADDR, control);
     reg_read(IRQ_STATUS_ADDR, status);
     check(status[IRQ_REFUSED], "start taken or held, expected it to be refused");
     clear_irq(4'b0100);
@@ -1219,7 +1223,7 @@
     sb.make_random_sounding(0, 256, 0, 9);
     reg_read(CONFIG_ADDR, config_word);
     lanes = config_word[3:0];
-    check(config_word[15:8] == 8'd2, $sformatf("CONFIG version is %0d, expected 2", config_word[15:8]));
+    check(config_word[15:8] == 8'd3, $sformatf("CONFIG version is %0d, expected 3", config_word[15:8]));
     check(lanes >= 1 && lanes <= 3, $sformatf("CONFIG reports %0d lanes", lanes));
     configure(256, 0, SMOOTH_TAPS);
 
@@ -1854,7 +1858,7 @@
     logic [31:0] readback;
 
     // reset values (IRQ_ENABLE was set by the power-up sequence)
-    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0200, "CONFIG");
+    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0300, "CONFIG");
     reg_expect(STATUS_ADDR, 32'hffff_ffff, 32'h0, "STATUS after reset");
     reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after reset");
     reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_00ff, "NGROUPS after reset");
@@ -1931,7 +1935,7 @@
     axi_write(CONFIG_ADDR, 32'hffff_ffff, 4'hf, response);
     axi_write(STATUS_ADDR, 32'hffff_ffff, 4'hf, response);
     axi_write(PERF_SOLVE_ADDR, 32'hffff_ffff, 4'hf, response);
-    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0200, "CONFIG after a write");
+    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0300, "CONFIG after a write");
     reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, 32'h0, "PERF_SOLVE after a write");
 
     // indirect access errors: select above 19, both bits, neither bit. None
@@ -2281,7 +2285,7 @@
         logic [1:0] read_resp;
         axi_write_wait(write_ticket, response);
         axi_read_wait(read_ticket, data, read_resp);
-        check(response === OKAY && read_resp === OKAY && data[15:8] == 8'd2,
+        check(response === OKAY && read_resp === OKAY && data[15:8] == 8'd3,
               $sformatf("accesses right after both resets: write %s, read %s of CONFIG %h", response_name(response),
                         response_name(read_resp), data));
       end
@@ -2650,14 +2654,15 @@
     return sounding_index;
   endfunction
 
-  // Writes CTRL.START to arrive in the given cycle, or in the next one where
-  // aclk allows only that, and gives the cycle of its arrival
-  task automatic start_at(longint arrival, output longint arrived);
+  // Writes CTRL.START, or the given CTRL value, to arrive in the given cycle,
+  // or in the next one where aclk allows only that, and gives the cycle of
+  // its arrival
+  task automatic start_at(longint arrival, output longint arrived, input logic [31:0] control = CTRL_START);
     logic [1:0] response;
     int ticket;
     do @(posedge aclk); while (cycle < arrival - issue_delay);
     #(period_ns * 0.3);
-    ticket = axi_write_issue(CTRL_ADDR, 32'h1);
+    ticket = axi_write_issue(CTRL_ADDR, control);
     axi_write_wait(ticket, response);
     sb.check_response("write to", CTRL_ADDR, response, OKAY);
     arrived = w_handshake_cycle + start_delay;
@@ -3023,9 +3028,10 @@
     return "refused";
   endfunction
 
-  task automatic run_held_timing();
-    int smallest;
-    int last_word_threshold;
+  // The first update of a timing run, on an idle block, where a start
+  // begins in the cycle it arrives: how long after its W handshake a start
+  // arrives and how long a one-group update takes
+  task automatic time_first_update();
     longint issued;
     longint handshake;
     longint swap;
@@ -3041,7 +3047,6 @@
     send_sounding(0, 1);
     probe_on = 1;
 
-    // a start on an idle block begins in the cycle it arrives
     sb.predict_update(0, 1, config_ref, config_taps, cycle);
     generation = sb.generation;
     @(posedge aclk);
@@ -3058,11 +3063,17 @@
     aclk_parity = int'(issued % 2);
     arrival_parity = int'(began % 2);
     solve_time = swap - began;
-    $display("held_timing: a start arrives %0d cycles after its W handshake, a one-group update takes %0d cycles",
-             start_delay, solve_time);
+    $display("%s: a start arrives %0d cycles after its W handshake, a one-group update takes %0d cycles",
+             sb.test_name, start_delay, solve_time);
     check(start_delay > 0 && start_delay < 16 && solve_time > 0 && solve_time < 2*GROUP_CYCLE_LIMIT,
           $sformatf("start arrival %0d cycles after the handshake and a solve of %0d cycles", start_delay, solve_time));
+  endtask
 
+  task automatic run_held_timing();
+    int smallest;
+    int last_word_threshold;
+
+    time_first_update();
     completion_needed = '{0, 1, -1, 2};
     held_needed = '{1, 2, 0};
     timing_point(1, 0, 0);
@@ -3119,14 +3130,322 @@
     probe_on = 0;
   endtask
 
+  // Run: cancel
+  //
+  // CTRL.CANCEL drops a held start without an event, while an update runs and
+  // while its swap waits, and does nothing with no start held. The update
+  // that runs completes and swaps as before, no update follows the dropped
+  // start, and the sounding it would have solved waits for a later START,
+  // which takes the settings of its own begin. START and CANCEL in one write
+  // drop a held start and then handle the new one as any start. Either reset
+  // drops a held start by itself, so a CANCEL there shows nothing more.
+
+  // Writes CTRL.CANCEL. The reads that follow the response show the start
+  // already dropped, and no REFUSED.
+  task automatic cancel_start(logic [31:0] expected, string what, logic [3:0] strobe = 4'hf);
+    reg_write(CTRL_ADDR, CTRL_CANCEL, OKAY, strobe);
+    reg_expect(STATUS_ADDR, STATUS_UPDATES, expected, $sformatf("STATUS after a CANCEL %s", what));
+    reg_expect(IRQ_STATUS_ADDR, 32'h4, 32'h0, $sformatf("IRQ_STATUS after a CANCEL %s", what));
+  endtask
+
+  // For longer than an update of count groups takes, nothing begins: STATUS
+  // keeps the given bits, and neither DONE nor REFUSED is raised.
+  task automatic nothing_follows(int count, logic [31:0] expected, string what);
+    logic [31:0] solve_count;
+    reg_read(PERF_SOLVE_ADDR, solve_count);
+    clk_cycles(count*GROUP_CYCLE_LIMIT + 200);
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, expected, $sformatf("STATUS well after %s", what));
+    reg_expect(IRQ_STATUS_ADDR, 32'h5, 32'h0, $sformatf("IRQ_STATUS well after %s", what));
+    reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, solve_count, $sformatf("PERF_SOLVE well after %s", what));
+  endtask
+
+  task automatic run_cancel();
+    int count = 1;
+    int first;
+    int second;
+    longint first_handshake;
+    logic [1:0] response;
+
+    for (int k = 0; k < SOUNDINGS; k++) sb.make_random_sounding(k, count, 0, 10);
+    configure(count, 0, SMOOTH_TAPS);
+    reg_write(IRQ_ENABLE_ADDR, 32'h1);
+
+    // nothing held: a CANCEL does nothing, and the waiting sounding still starts
+    send_sounding(0, count);
+    cancel_start(32'h0, "with nothing held");
+    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04, "STATUS after a CANCEL with a sounding waiting");
+    request_start(1, 0);
+
+    // A start held during the update. A CANCEL without byte 0 leaves it held,
+    // one with byte 0 alone drops it, and a second CANCEL does nothing.
+    for (int g = 0; g < count; g++) sb.queue_group(1, g);
+    hold_start();
+    cancel_start(32'h21, "without byte 0", 4'b1110);
+    cancel_start(32'h01, "while an update runs", 4'b0001);
+    cancel_start(32'h01, "right after another");
+
+    // The running update completes and swaps as before, with the settings it
+    // began with, and nothing follows. Settings written now count for no
+    // update until a START.
+    set_solver(5, SHARP_TAPS);
+    wait_meas_sent();
+    wait_done();
+    confirm_swap();
+    check_active_words();
+    nothing_follows(count, 32'h04, "a start dropped during an update");
+
+    // the waiting sounding is solved on a new START, with the settings of then
+    request_start(1, 1);
+
+    // START then CANCEL as close as the master writes them: held, then dropped
+    first = axi_write_issue(CTRL_ADDR, CTRL_START);
+    second = axi_write_issue(CTRL_ADDR, CTRL_CANCEL);
+    axi_write_wait(first, response);
+    sb.check_response("write to", CTRL_ADDR, response, OKAY);
+    first_handshake = w_handshake_cycle;
+    axi_write_wait(second, response);
+    sb.check_response("write to", CTRL_ADDR, response, OKAY);
+    $display("cancel: START and CANCEL taken %0d clk cycles apart", w_handshake_cycle - first_handshake);
+    reg_expect(STATUS_ADDR, STATUS_UPDATES, 32'h01, "STATUS after START then CANCEL");
+    reg_expect(IRQ_STATUS_ADDR, 32'h4, 32'h0, "IRQ_STATUS after START then CANCEL");
+
+    // CANCEL then START, with a start held: dropped, then held again
+    hold_start();
+    first = axi_write_issue(CTRL_ADDR, CTRL_CANCEL);
+    second = axi_write_issue(CTRL_ADDR, CTRL_START);
+    axi_write_wait(first, response);
+    axi_write_wait(second, response);
+    reg_expect(STATUS_ADDR, STATUS_UPDATES, 32'h21, "STATUS after CANCEL then START");
+    reg_expect(IRQ_STATUS_ADDR, 32'h4, 32'h0, "IRQ_STATUS after CANCEL then START");
+    cancel_start(32'h01, "of the start held again");
+
+    // a start held behind a swap that waits for an open estimate
+    for (int g = 0; g < count; g++) sb.queue_group(2, g);
+    wait_meas_sent();
+    sb.queue_estimate(0, 1, 0, 3);
+    wait_done();
+    hold_start();
+    cancel_start(32'h02, "while a swap is pending");
+    sb.queue_estimate(3, 1, 1, 1);
+    drain_estimates();
+    confirm_swap();
+    check_active_words();
+    nothing_follows(count, 32'h04, "a start dropped behind a pending swap");
+
+    // START and CANCEL in one write: with nothing held the start begins
+    request_start(1, 2, 0, CTRL_START_CANCEL);
+
+    // and with a start held the new one is held in its place, without a refusal
+    for (int g = 0; g < count; g++) sb.queue_group(3, g);
+    wait_meas_sent();
+    hold_start();
+    hold_start(CTRL_START_CANCEL);
+    set_solver(2, SMOOTH_TAPS);
+    watch_held_begin();
+    wait_done(0, 1);
+    confirm_swap(1, 1);
+    sb.predict_update(3, count, config_ref, config_taps, cycle);
+    check_active_words();
+    wait_done();
+    confirm_swap();
+    check_active_words();
+
+    // and with no complete sounding the start is refused
+    refuse_start(CTRL_START_CANCEL);
+
+    // aresetn right after a CANCEL's W handshake: the start is dropped, the
+    // update that runs completes without events in the reset register file,
+    // and a CANCEL as the first access after the reset does nothing
+    sb.make_random_sounding(0, count, 0, 10);
+    sb.make_random_sounding(1, count, 0, 10);
+    send_sounding(0, count);
+    request_start(1, 0);
+    for (int g = 0; g < count; g++) sb.queue_group(1, g);
+    wait_meas_sent();
+    hold_start();
+    start_aresetn(ACLK_RESET_CYCLES, 0, 1, 0);
+    axi_write(CTRL_ADDR, CTRL_CANCEL, 4'hf, response);
+    wait_resets();
+    reg_write(CTRL_ADDR, CTRL_CANCEL);
+    reg_expect(STATUS_ADDR, 32'h20, 32'h0, "STATUS after a CANCEL as the first access after aresetn");
+    poll_done();
+    nothing_follows(count, 32'h04, "aresetn met a CANCEL");
+    confirm_swap(0);
+    check_active_words();
+
+    // rst_n right after a CANCEL's W handshake: the update and the sounding
+    // are lost without an event, and a CANCEL after the reset does nothing
+    configure(count, 0, SMOOTH_TAPS);
+    reg_write(IRQ_ENABLE_ADDR, 32'h1);
+    request_start(1, 1);
+    for (int g = 0; g < count; g++) sb.queue_group(2, g);
+    wait_meas_sent();
+    hold_start();
+    start_rst_n(CLK_RESET_CYCLES, 0, 1, 0);
+    reg_write(CTRL_ADDR, CTRL_CANCEL);
+    wait_resets();
+    clk_cycles(8);
+    cancel_start(32'h0, "after rst_n");
+    nothing_follows(count, 32'h0, "rst_n met a CANCEL");
+
+    // CANCEL, and START with CANCEL, while the clk domain is in reset: the
+    // first does nothing, the second is refused as any START then
+    start_rst_n(200);
+    clk_cycles(6);
+    reg_write(CTRL_ADDR, CTRL_CANCEL);
+    reg_expect(STATUS_ADDR, 32'h0001_0027, 32'h0001_0000, "STATUS after a CANCEL in a clk domain reset");
+    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after a CANCEL in a clk domain reset");
+    refuse_start(CTRL_START_CANCEL);
+    wait_resets();
+    clk_cycles(8);
+
+    // the block solves again from a new sounding
+    sb.make_random_sounding(0, count, 0, 10);
+    send_sounding(0, count);
+    request_start(1, 0);
+    wait_done();
+    confirm_swap();
+    check_active_words();
+    estimates_for_groups(0, count);
+  endtask
+
+  // Run: cancel_timing
+  //
+  // The cycle in which a CANCEL acts, against the cycle in which a held
+  // start begins. With the chest_last of the estimate that holds the swap in
+  // cycle c, the held start begins in c+2. A CANCEL acts three cycles before
+  // a START of the same write would arrive, so it is aimed by the start's
+  // arrival that the first update of the run measured. A CANCEL up to c+1
+  // drops the held start and one from c+2 on is too late. A START in the
+  // same write arrives three cycles after the CANCEL, and begins at once, is
+  // held until c+2, or is held behind the update that began.
+  bit cancel_offset_seen [2][int];
+
+  task automatic cancel_point(bit with_start, int offset);
+    longint target;
+    longint arrival;
+    longint cancel_cycle;
+    longint held_begin;
+    longint expected_begin;
+    longint swap;
+    longint next_swap;
+    longint began;
+    logic [31:0] status;
+    int generation;
+    int index;
+    bit held_again;
+    string kind;
+
+    kind = "CANCEL";
+    if (with_start) kind = "START and CANCEL";
+
+    // an update that completes with an estimate open, and a start held behind its swap
+    request_start(1, sounding_index, 1);
+    index = next_sounding();
+    probe_on = 0;
+    while (sb.chest_queue.size() > 0) @(posedge clk);
+    queue_probe(0);
+    wait_done();
+    hold_start();
+
+    // the CANCEL offset cycles from the cycle in which the held start begins
+    target = cycle + 12 + issue_delay;
+    if (target % 2 != arrival_parity) target++;
+    close_edge = target - 3 - offset - 2;
+    closes_requested++;
+    start_at(target, arrival, with_start ? CTRL_START_CANCEL : CTRL_CANCEL);
+    wait (closes_done == closes_requested);
+    probe_on = 1;
+    cancel_cycle = arrival - 3;
+    held_begin = chest_last_cycle + 2;
+    cancel_offset_seen[with_start][int'(cancel_cycle - held_begin)] = 1;
+    reg_read(IRQ_STATUS_ADDR, status);
+    check(!status[IRQ_REFUSED], $sformatf("%s at the held start's begin %s refused", kind,
+                                          signed_offset(cancel_cycle - held_begin)));
+
+    // STATUS right after the response: idle with the sounding waiting where
+    // the held start was dropped, else an update runs, with the new start
+    // held behind it where the held one had begun
+    held_again = with_start && cancel_cycle >= held_begin;
+    reg_read(STATUS_ADDR, status);
+    if (!with_start && cancel_cycle < held_begin) begin
+      check((status & STATUS_CONTROL) == 32'h04, $sformatf("STATUS %h after a CANCEL at the held start's begin %s",
+                                                           status, signed_offset(cancel_cycle - held_begin)));
+    end
+    else begin
+      check((status & STATUS_UPDATES) == (held_again ? 32'h21 : 32'h01),
+            $sformatf("STATUS %h after a %s at the held start's begin %s", status, kind,
+                      signed_offset(cancel_cycle - held_begin)));
+    end
+
+    // dropped: nothing begins, and the sounding waits
+    if (!with_start && cancel_cycle < held_begin) begin
+      wait_commit();
+      clk_cycles(solve_time + 100);
+      reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04,
+                 $sformatf("STATUS after a CANCEL at the held start's begin %s", signed_offset(cancel_cycle - held_begin)));
+      reg_expect(IRQ_STATUS_ADDR, 32'h1, 32'h0,
+                 $sformatf("IRQ_STATUS after a CANCEL at the held start's begin %s", signed_offset(cancel_cycle - held_begin)));
+      $display("cancel_timing: a CANCEL at the held start's begin %s dropped it", signed_offset(cancel_cycle - held_begin));
+      return;
+    end
+
+    // The update that begins: the held one, or the new start where the held
+    // one was dropped. A new start that finds the held one begun is held.
+    expected_begin = held_begin;
+    if (cancel_cycle < held_begin && arrival > held_begin) expected_begin = arrival;
+    wait_commit();
+    sb.predict_update(index, 1, config_ref, config_taps, cycle);
+    generation = sb.generation;
+    index = next_sounding();
+    wait_done(0, held_again);
+    measure_update(generation, swap, began);
+    check(began == expected_begin, $sformatf("%s at the held start's begin %s: an update began at %s, expected %s",
+                                             kind, signed_offset(cancel_cycle - held_begin),
+                                             signed_offset(began - held_begin), signed_offset(expected_begin - held_begin)));
+    $display("cancel_timing: %s at the held start's begin %s, an update began at %s", kind,
+             signed_offset(cancel_cycle - held_begin), signed_offset(began - held_begin));
+    if (held_again) begin
+      wait_commit();
+      sb.predict_update(index, 1, config_ref, config_taps, cycle);
+      generation = sb.generation;
+      void'(next_sounding());
+      wait_done();
+      measure_update(generation, next_swap, began);
+      check(began == swap + 1, $sformatf("the start of a START and CANCEL held from %0d began at %0d, expected %0d",
+                                         arrival, began, swap + 1));
+    end
+  endtask
+
+  task automatic run_cancel_timing(bit after_held);
+    watchdog_cycles = cycle + 20000;
+    if (after_held) begin
+      probe_on = 1;
+      wait_commit();
+      void'(next_sounding());
+      wait_meas_sent();
+      clk_cycles(12);
+    end
+    cancel_point(0, -1);
+    cancel_point(0, 0);
+    cancel_point(0, 1);
+    cancel_point(1, -2);
+    cancel_point(1, -1);
+    cancel_point(1, 0);
+    check(cancel_offset_seen[0].exists(-1) && cancel_offset_seen[0].exists(0) &&
+          cancel_offset_seen[1].exists(-2) && cancel_offset_seen[1].exists(-1) && cancel_offset_seen[1].exists(0),
+          "the CANCELs did not meet every cycle around the held start's begin");
+    probe_on = 0;
+  endtask
+
   // Run selection
   //
   // Each run is a process of its own, started by the plusarg +test=NAME, so
   // that the simulator builds each as a separate function.
 
-  localparam string RUN_NAMES [12] = '{"workload", "r1", "arithmetic", "edges", "sequencing", "backpressure",
+  localparam string RUN_NAMES [14] = '{"workload", "r1", "arithmetic", "edges", "sequencing", "backpressure",
                                        "collisions", "registers", "resets", "held", "held_timing",
-                                       "held_events"};
+                                       "held_events", "cancel", "cancel_timing"};
   int run_selected;
 
   initial begin
@@ -3214,12 +3533,14 @@
   initial begin
     wait (run_selected == 9);
     run_held();
+    run_cancel();
     end_run();
   end
 
   initial begin
     wait (run_selected == 10);
     run_held_timing();
+    run_cancel_timing(1);
     end_run();
   end
 
@@ -3229,4 +3550,17 @@
     end_run();
   end
 
+  initial begin
+    wait (run_selected == 12);
+    run_cancel();
+    end_run();
+  end
+
+  initial begin
+    wait (run_selected == 13);
+    time_first_update();
+    run_cancel_timing(0);
+    end_run();
+  end
+
 endmodule
