// Unit test of the start path from the register file through the bridge to gather, with the coefficient memories
`timescale 1ns/1ps

module held_start_tb;

  localparam int LANES = 2;
  localparam realtime HALF_PERIOD = 0.625;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REF_CHAIN = 12'h018;
  localparam logic [11:0] TAP01 = 12'h01c;
  localparam logic [11:0] TAP2 = 12'h020;

  // Clocks and resets
  // aclk is clk divided by two. A blocking toggle lets aclk rise in the same
  // step as clk, before any register of either domain updates.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) begin
    aclk = !aclk;
  end

  logic clk_rst_async_n;
  logic clk_rst_sync_n;
  logic aclk_rst_async_n;
  logic aclk_rst_sync_n;

  reset_sync u_reset_clk (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_async_n (clk_rst_async_n),
    .rst_sync_n  (clk_rst_sync_n)
  );

  reset_sync u_reset_aclk (
    .clk         (aclk),
    .rst_in_n    (aresetn),
    .rst_async_n (aclk_rst_async_n),
    .rst_sync_n  (aclk_rst_sync_n)
  );

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  // Between the units
  logic [7:0]   cfg_n_m1;
  logic [2:0]   cfg_ref_chain;
  logic [15:0]  cfg_h0;
  logic [15:0]  cfg_h1;
  logic [15:0]  cfg_h2;
  logic         start_toggle;
  logic         cancel_write;
  logic         access_toggle;
  logic         access_write;
  logic [4:0]   access_sel;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;
  logic         done_toggle;
  logic         swapped_toggle;
  logic         refused_toggle;
  logic         access_done_toggle;
  logic [127:0] access_rdata;
  logic [15:0]  status;
  logic [15:0]  status_perf_group;
  logic [31:0]  status_perf_solve;

  logic         start;
  logic         cancel;
  logic         start_accepted;
  logic         start_refused;
  logic         start_held;
  logic         running;
  logic         sounding_complete = 1'b0;
  logic         update_done;
  logic         swapped;
  logic         swap_pending;
  logic         active_valid;
  logic         active_set;
  logic [7:0]   active_n_m1;

  logic [8:0]   gathered;
  logic [7:0]   n_m1;
  logic [2:0]   ref_chain;
  logic [15:0]  h0;
  logic [15:0]  h1;
  logic [15:0]  h2;
  logic         read_valid;
  logic [7:0]   read_addr;
  logic [LANES-1:0] load;
  logic [7:0]   load_group;
  logic [15:0]  perf_group;
  logic [31:0]  perf_solve;

  logic         mem_req;
  logic         mem_we;
  logic [4:0]   mem_sel;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         coef_mem_ack;
  logic [127:0] coef_mem_rdata;

  logic         smooth_we = 1'b0;
  logic [7:0]   smooth_addr = '0;
  logic [255:0] smooth_wdata = '0;
  logic         smooth_last = 1'b0;
  logic         estimate_open = 1'b0;
  logic [127:0] apply_rdata;
  logic         apply_block;

  regs #(.LANES(LANES)) u_regs (
    .aclk               (aclk),
    .scan_en            (1'b0),
    .rst_sync_n         (aclk_rst_sync_n),
    .rst_async_n        (aclk_rst_async_n),
    .clk_rst_sync_n     (clk_rst_sync_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .cfg_n_m1           (cfg_n_m1),
    .cfg_ref_chain      (cfg_ref_chain),
    .cfg_h0             (cfg_h0),
    .cfg_h1             (cfg_h1),
    .cfg_h2             (cfg_h2),
    .start_toggle       (start_toggle),
    .cancel_write       (cancel_write),
    .access_toggle      (access_toggle),
    .access_write       (access_write),
    .access_sel         (access_sel),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .done_toggle        (done_toggle),
    .swapped_toggle     (swapped_toggle),
    .refused_toggle     (refused_toggle),
    .access_done_toggle (access_done_toggle),
    .access_rdata       (access_rdata),
    .status             (status),
    .perf_group         (status_perf_group),
    .perf_solve         (status_perf_solve)
  );

  regs_bridge u_bridge (
    .clk                (clk),
    .scan_en            (1'b0),
    .rst_sync_n         (clk_rst_sync_n),
    .aclk_rst_sync_n    (aclk_rst_sync_n),
    .start_toggle       (start_toggle),
    .cancel_write       (cancel_write),
    .access_toggle      (access_toggle),
    .access_write       (access_write),
    .access_sel         (access_sel),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .done_toggle        (done_toggle),
    .swapped_toggle     (swapped_toggle),
    .refused_toggle     (refused_toggle),
    .access_done_toggle (access_done_toggle),
    .access_rdata       (access_rdata),
    .status             (status),
    .perf_group         (status_perf_group),
    .perf_solve         (status_perf_solve),
    .start              (start),
    .cancel             (cancel),
    .start_accepted     (start_accepted),
    .start_refused      (start_refused),
    .start_held         (start_held),
    .running            (running),
    .sounding_complete  (sounding_complete),
    .update_done        (update_done),
    .swapped            (swapped),
    .swap_pending       (swap_pending),
    .active_valid       (active_valid),
    .active_set         (active_set),
    .active_n_m1        (active_n_m1),
    .lane_worst_cycles  (perf_group),
    .solve_cycles       (perf_solve),
    .mem_req            (mem_req),
    .mem_we             (mem_we),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .bank_mem_ack       (1'b0),
    .bank_mem_rdata     (128'd0),
    .coef_mem_ack       (coef_mem_ack),
    .coef_mem_rdata     (coef_mem_rdata)
  );

  // The lanes never report idle, so gather hands out no group and an update
  // ends only when the smoother stand-in writes its last group.
  gather #(.LANES(LANES)) u_gather (
    .clk               (clk),
    .rst_sync_n        (clk_rst_sync_n),
    .aclk_rst_sync_n   (aclk_rst_sync_n),
    .scan_en           (1'b0),
    .start             (start),
    .cancel            (cancel),
    .sounding_n_m1     (8'd3),
    .cfg_ref_chain     (cfg_ref_chain),
    .cfg_h0            (cfg_h0),
    .cfg_h1            (cfg_h1),
    .cfg_h2            (cfg_h2),
    .sounding_complete (sounding_complete),
    .swap_pending      (swap_pending),
    .update_done       (update_done),
    .start_accepted    (start_accepted),
    .start_refused     (start_refused),
    .start_held        (start_held),
    .running           (running),
    .gathered          (gathered),
    .n_m1              (n_m1),
    .ref_chain         (ref_chain),
    .h0                (h0),
    .h1                (h1),
    .h2                (h2),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .lane_idle         ('0),
    .result_valid      ('0),
    .load              (load),
    .load_group        (load_group),
    .perf_group        (perf_group),
    .perf_solve        (perf_solve)
  );

  coef u_coef (
    .clk           (clk),
    .rst_sync_n    (clk_rst_sync_n),
    .scan_en       (1'b0),
    .smooth_we     (smooth_we),
    .smooth_addr   (smooth_addr),
    .smooth_wdata  (smooth_wdata),
    .smooth_last   (smooth_last),
    .apply_re      (1'b0),
    .apply_addr    (9'd0),
    .apply_rdata   (apply_rdata),
    .apply_block   (apply_block),
    .active_valid  (active_valid),
    .active_n_m1   (active_n_m1),
    .estimate_open (estimate_open),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (coef_mem_ack),
    .mem_rdata     (coef_mem_rdata),
    .update_done   (update_done),
    .swapped       (swapped),
    .swap_pending  (swap_pending),
    .active_set    (active_set)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // Cycle count
  // At a falling clk edge, cycle is the number of the clk cycle in progress.
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Ingest stand-in
  // A sounding is complete from a bench request until a start is accepted or
  // the clk domain is reset, as ingest clears its word count then.
  bit sounding_request = 1'b0;

  always @(posedge clk) begin
    if (!clk_rst_sync_n || start_accepted) begin
      sounding_complete <= 1'b0;
    end else if (sounding_request) begin
      sounding_complete <= 1'b1;
    end
  end

  task automatic load_sounding();
    @(negedge clk);
    sounding_request = 1'b1;
    @(negedge clk);
    sounding_request = 1'b0;
    @(negedge clk);
  endtask

  // Smoother stand-in
  // One write of the last group, made at the falling edge where the task is
  // called. The update completes in the cycle after the write.
  task automatic write_last_group();
    smooth_we = 1'b1;
    smooth_addr = 8'd3;
    smooth_wdata = {8{$urandom()}};
    smooth_last = 1'b1;
    @(negedge clk);
    smooth_we = 1'b0;
    smooth_last = 1'b0;
  endtask

  // AXI master
  // Inputs change at a falling clk edge and are sampled at the next rising
  // aclk edge. A falling clk edge with aclk low is followed by an aclk rise.
  task automatic to_aclk_rise();
    @(negedge clk);
    while (aclk) begin
      @(negedge clk);
    end
  endtask

  task automatic aclk_period();
    repeat (2) @(negedge clk);
  endtask

  // Starts at a falling clk edge before an aclk rise and does not wait first,
  // so that a timed write has its address and data handshake at that rise.
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int cycles;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    while (!(aw_done && w_done)) begin
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      aclk_period();
      aw_done = aw_done || aw_taken;
      w_done = w_done || w_taken;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      cycles++;
      if (cycles > 20) begin
        fail($sformatf("write to %03h not taken", address));
        break;
      end
    end
    s_axi_bready = 1'b1;
    cycles = 0;
    while (!s_axi_bvalid && cycles < 100) begin
      aclk_period();
      cycles++;
    end
    response = s_axi_bresp;
    aclk_period();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    to_aclk_rise();
    axi_write_now(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %03h answered %0d", data, address, response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    to_aclk_rise();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    while (!s_axi_arready && cycles < 20) begin
      aclk_period();
      cycles++;
    end
    aclk_period();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cycles = 0;
    while (!s_axi_rvalid && cycles < 20) begin
      aclk_period();
      cycles++;
    end
    data = s_axi_rdata;
    aclk_period();
    s_axi_rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string stage);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read of %03h gave %h, expected %h", stage, address, data, expected));
    end
  endtask

  task automatic wait_until_idle(input string stage);
    int cycles;
    cycles = 0;
    while ((running || swap_pending || start_held) && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (running || swap_pending || start_held) begin
      fail($sformatf("%s: the update path did not go idle", stage));
    end
  endtask

  // Register write in the cycle in which a held start begins
  // An update runs and a start is held. The smoother stand-in completes the
  // update with no estimate open, so the swap is made in the completion cycle
  // d and the held start begins in d+1. A write to TAP01, TAP2 or REF_CHAIN
  // is placed at a fixed time while d moves over ten cycles around it, so
  // that the register takes the new value before, in and after the begin
  // cycle in both halves of an aclk cycle. The start copies the values that
  // the registers hold in the begin cycle: the new value counts only where the
  // register showed it by then.
  localparam int WINDOW = 32;

  int covered [3][3];

  function automatic string relative(input int step, input int done_step);
    return (step >= done_step) ? $sformatf("d+%0d", step - done_step) : $sformatf("d-%0d", done_step - step);
  endfunction

  task automatic settings_trial(input int target, input int delay);
    logic [31:0] old_taps01;
    logic [31:0] old_tap2;
    logic [2:0]  old_ref;
    logic [11:0] address;
    logic [31:0] new_value;
    logic [1:0]  response;
    logic [50:0] held_settings;
    logic [50:0] kept;
    logic [50:0] register_settings [WINDOW];
    logic [50:0] copied_settings [WINDOW];
    bit          held [WINDOW];
    bit          runs [WINDOW];
    bit          accepted [WINDOW];
    bit          done [WINDOW];
    bit          swap_made [WINDOW];
    bit          writing [WINDOW];
    bit          first_half [WINDOW];
    bit          refused;
    int          done_step;
    int          begin_step;
    int          changed_step;
    string       stage;

    stage = $sformatf("settings trial %0d, delay %0d", target, delay);

    // Running update, the held start's settings and the held start
    load_sounding();
    axi_write(CTRL, 32'h1);
    repeat (6) @(negedge clk);
    if (!running) begin
      fail($sformatf("%s: the first start did not begin", stage));
    end
    old_taps01 = $urandom();
    old_tap2 = {16'd0, 16'($urandom())};
    old_ref = 3'($urandom());
    axi_write(TAP01, old_taps01);
    axi_write(TAP2, old_tap2);
    axi_write(REF_CHAIN, {29'd0, old_ref});
    case (target)
      0: begin
        address = TAP01;
        new_value = ~old_taps01;
      end
      1: begin
        address = TAP2;
        new_value = {16'd0, ~old_tap2[15:0]};
      end
      default: begin
        address = REF_CHAIN;
        new_value = {29'd0, ~old_ref};
      end
    endcase
    load_sounding();
    axi_write(CTRL, 32'h1);
    repeat (6) @(negedge clk);
    if (!start_held || !sounding_complete) begin
      fail($sformatf("%s: the second start is not held with a complete sounding", stage));
    end
    held_settings = {old_ref, old_tap2[15:0], old_taps01};
    if ({ref_chain, h2, h1, h0} == held_settings) begin
      fail($sformatf("%s: the running update already has the settings of the held one", stage));
    end

    // Timed window
    to_aclk_rise();
    refused = 1'b0;
    fork
      begin
        repeat (4) @(negedge clk);
        if (!(s_axi_awready && s_axi_wready)) begin
          fail($sformatf("%s: the slave is not ready for the timed write", stage));
        end
        axi_write_now(address, new_value, response);
      end
      begin
        repeat (delay) @(negedge clk);
        write_last_group();
      end
      begin
        for (int step = 0; step < WINDOW; step++) begin
          @(negedge clk);
          register_settings[step] = {cfg_ref_chain, cfg_h2, cfg_h1, cfg_h0};
          copied_settings[step] = {ref_chain, h2, h1, h0};
          held[step] = start_held;
          runs[step] = running;
          accepted[step] = start_accepted;
          done[step] = update_done;
          swap_made[step] = swapped;
          writing[step] = u_regs.writing;
          first_half[step] = aclk;
          refused = refused || start_refused;
        end
      end
    join

    // Events of the window, in steps from its start
    done_step = -1;
    begin_step = -1;
    changed_step = -1;
    for (int step = 0; step < WINDOW; step++) begin
      if (done[step] && done_step < 0) begin
        done_step = step;
      end
      if (step > 0 && accepted[step] && begin_step < 0) begin
        begin_step = step - 1;
      end
      if (register_settings[step] != held_settings && changed_step < 0) begin
        changed_step = step;
      end
    end
    if (done_step < 0 || begin_step < 0 || changed_step < 0) begin
      fail($sformatf("%s: completion in step %0d, begin in %0d, register change in %0d", stage, done_step,
                     begin_step, changed_step));
      return;
    end

    // Swap in d, begin in d+1, running from d+2
    if (begin_step != done_step + 1) begin
      fail($sformatf("%s: the held start began %0d cycles after completion, expected 1", stage,
                     begin_step - done_step));
    end
    if (!swap_made[done_step + 1]) begin
      fail($sformatf("%s: no swap in the completion cycle", stage));
    end
    for (int step = 0; step < WINDOW; step++) begin
      if (held[step] != (step <= begin_step)) begin
        fail($sformatf("%s: START_HELD %b in cycle %s", stage, held[step], relative(step, done_step)));
        break;
      end
    end
    for (int step = done_step + 1; step < WINDOW; step++) begin
      if (runs[step] != (step > begin_step)) begin
        fail($sformatf("%s: running %b in cycle %s", stage, runs[step], relative(step, done_step)));
        break;
      end
    end
    if (refused) begin
      fail($sformatf("%s: a start was refused", stage));
    end

    // The update keeps what the registers held in the begin cycle, and has
    // it from the first cycle it runs, since ref_chain is stable during an
    // update.
    kept = copied_settings[WINDOW - 1];
    if (kept !== register_settings[begin_step]) begin
      fail($sformatf("%s: the update keeps ref %0d h2 %h h1 %h h0 %h, the registers held ref %0d h2 %h h1 %h h0 %h in the begin cycle (register changed in %s, begin in %s)",
                     stage, kept[50:48], kept[47:32], kept[31:16], kept[15:0], register_settings[begin_step][50:48],
                     register_settings[begin_step][47:32], register_settings[begin_step][31:16],
                     register_settings[begin_step][15:0], relative(changed_step, done_step),
                     relative(begin_step, done_step)));
    end
    for (int step = begin_step + 1; step < WINDOW; step++) begin
      if (copied_settings[step] !== kept) begin
        fail($sformatf("%s: the update's settings differ in cycle %s from those it keeps", stage,
                       relative(step, done_step)));
        break;
      end
    end

    // Kinds of trial: the new value counts, or the write is in the begin
    // cycle with that cycle in the first or second half of an aclk cycle.
    if (changed_step <= begin_step) begin
      covered[target][0]++;
    end else if (writing[begin_step]) begin
      covered[target][first_half[begin_step] ? 1 : 2]++;
    end
    $display("%s: register changed in %s, begin in %s, write in the begin cycle %b, first half %b", stage,
             relative(changed_step, done_step), relative(begin_step, done_step), writing[begin_step],
             first_half[begin_step]);

    // Held update to its end
    repeat (4) @(negedge clk);
    write_last_group();
    wait_until_idle(stage);
    axi_write(IRQ_STATUS, 32'hf);
  endtask

  // START in the aclk cycle in which the clk domain enters reset
  // The address and data handshake of a CTRL write is made at aclk edge h,
  // and the register file takes the write in the aclk cycle after it. rst_n
  // falls so that the clk domain enters reset (its rst_sync_n falls) at clk
  // edge h-2, h-1, h or h+1: at the start or in the middle of the
  // handshake's aclk cycle or of the write's. The clk domain is then in reset
  // when the write is taken, so the start is refused. A read of IRQ_STATUS
  // right after the write response shows REFUSED, no start pulse reaches
  // gather, nothing is held or runs, and STATUS shows CLK_RESET. With an
  // update running, the start is refused and not held.
  // Where the clk domain enters reset at edge h+2, just after the aclk cycle
  // that takes the write, the specification says only that the start can be
  // lost without an event, so that case is not checked.
  task automatic reset_entry_trial(input int offset, input bit with_update);
    logic [1:0]  response;
    bit          start_seen;
    bit          held_seen;
    bit          running_after;
    int          base;
    int          handshake_cycle;
    int          entry_cycle;
    int          response_cycle;
    string       stage;

    stage = $sformatf("reset entry trial, edge h%0d", offset);
    if (offset >= 0) begin
      stage = $sformatf("reset entry trial, edge h+%0d", offset);
    end
    if (with_update) begin
      stage = {stage, ", update running"};
    end else begin
      stage = {stage, ", idle"};
    end
    axi_write(IRQ_ENABLE, 32'h4);
    if (with_update) begin
      load_sounding();
      axi_write(CTRL, 32'h1);
      repeat (6) @(negedge clk);
      if (!running) begin
        fail($sformatf("%s: the first start did not begin", stage));
      end
    end
    read_check(IRQ_STATUS, 32'h0, stage);

    // Timed window
    to_aclk_rise();
    base = cycle;
    handshake_cycle = base + 5;
    entry_cycle = -1;
    response_cycle = -1;
    start_seen = 1'b0;
    held_seen = 1'b0;
    fork
      begin
        repeat (4) @(negedge clk);
        if (!(s_axi_awready && s_axi_wready)) begin
          fail($sformatf("%s: the slave is not ready for the timed write", stage));
        end
        axi_write_now(CTRL, 32'h1, response);
        if (response !== OKAY) begin
          fail($sformatf("%s: CTRL write answered %0d", stage, response));
        end
      end
      begin
        repeat (3 + offset) @(negedge clk);
        rst_n = 1'b0;
      end
      begin
        repeat (24) begin
          @(negedge clk);
          if (!clk_rst_sync_n && entry_cycle < 0) begin
            entry_cycle = cycle;
          end
          if (s_axi_bvalid && response_cycle < 0) begin
            response_cycle = cycle;
          end
          start_seen = start_seen || start;
          held_seen = held_seen || start_held;
        end
      end
    join

    if (entry_cycle != handshake_cycle + offset) begin
      fail($sformatf("%s: the clk domain entered reset in cycle %0d, expected %0d", stage, entry_cycle - base,
                     handshake_cycle + offset - base));
    end
    read_check(IRQ_STATUS, 32'h4, {stage, ", IRQ_STATUS after the response"});
    read_check(STATUS, 32'h0001_0000, {stage, ", STATUS in reset"});
    if (!irq) begin
      fail($sformatf("%s: no interrupt for the refused start", stage));
    end

    // Release and look for a start that comes out of the reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running_after = 1'b0;
    repeat (30) begin
      @(negedge clk);
      start_seen = start_seen || start;
      held_seen = held_seen || start_held;
      running_after = running_after || running;
    end
    if (start_seen) begin
      fail($sformatf("%s: a start pulse reached gather", stage));
    end
    if (held_seen) begin
      fail($sformatf("%s: the start was held", stage));
    end
    if (running_after) begin
      fail($sformatf("%s: an update runs after the reset", stage));
    end
    read_check(STATUS, 32'h0, {stage, ", STATUS after the reset"});
    read_check(IRQ_STATUS, 32'h4, {stage, ", IRQ_STATUS after the reset"});
    $display("%s: handshake in cycle %0d of the window, clk reset from %0d, response in %0d", stage,
             handshake_cycle - base, entry_cycle - base, response_cycle - base);
    axi_write(IRQ_STATUS, 32'hf);
    axi_write(IRQ_ENABLE, 32'h0);
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(negedge clk);

    for (int target = 0; target < 3; target++) begin
      for (int delay = 0; delay < 10; delay++) begin
        settings_trial(target, delay);
      end
    end
    for (int target = 0; target < 3; target++) begin
      if (covered[target][0] == 0 || covered[target][1] == 0 || covered[target][2] == 0) begin
        fail($sformatf("settings trials of register %0d: %0d with the new value, %0d and %0d writes in the begin cycle",
                       target, covered[target][0], covered[target][1], covered[target][2]));
      end
    end

    for (int offset = -2; offset <= 1; offset++) begin
      reset_entry_trial(offset, 1'b0);
      reset_entry_trial(offset, 1'b1);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
