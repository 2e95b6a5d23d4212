// Unit test of CTRL.CANCEL from the register file through the bridge to gather, with the coefficient memories
`timescale 1ns/1ps

module cancel_tb;

  localparam int LANES = 2;
  localparam realtime HALF_PERIOD = 0.625;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REF_CHAIN = 12'h018;
  localparam logic [11:0] TAP01 = 12'h01c;
  localparam logic [11:0] TAP2 = 12'h020;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CANCEL = 32'h2;
  localparam logic [31:0] START_CANCEL = 32'h3;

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
  string stage = "power-up";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s: %s", $realtime, stage, message);
  endtask

  // Cycle count
  // At a falling clk edge, cycle is the number of the clk cycle in progress.
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Event log
  // Sampled in the middle of each cycle. A write is logged in the first clk
  // cycle of the aclk cycle in which the register file takes it, and a start
  // begins in the cycle before start_accepted shows.
  int write_cycles [$];
  int cancel_cycles [$];
  int start_cycles [$];
  int begin_cycles [$];
  int refused_cycles [$];
  int done_cycles [$];
  bit held_at [int];
  bit running_at [int];
  logic [50:0] settings_at [int];

  always @(negedge clk) begin
    held_at[cycle] = start_held;
    running_at[cycle] = running;
    settings_at[cycle] = {ref_chain, h2, h1, h0};
    if (u_regs.writing && aclk) begin
      write_cycles.push_back(cycle);
    end
    if (cancel) begin
      cancel_cycles.push_back(cycle);
    end
    if (start) begin
      start_cycles.push_back(cycle);
    end
    if (start_accepted) begin
      begin_cycles.push_back(cycle - 1);
    end
    if (start_refused) begin
      refused_cycles.push_back(cycle - 1);
    end
    if (update_done) begin
      done_cycles.push_back(cycle);
    end
  end

  task automatic clear_log();
    write_cycles.delete();
    cancel_cycles.delete();
    start_cycles.delete();
    begin_cycles.delete();
    refused_cycles.delete();
    done_cycles.delete();
    held_at.delete();
    running_at.delete();
    settings_at.delete();
  endtask

  function automatic string pick(input bit condition, input string when_true, input string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic string cycles_text(input int cycles [$], input int origin);
    string text = "";
    foreach (cycles[index]) begin
      text = {text, pick(index > 0, " ", ""), $sformatf("%0d", cycles[index] - origin)};
    end
    return pick(text == "", "none", text);
  endfunction

  function automatic string from_d(input int offset);
    return (offset < 0) ? $sformatf("d%0d", offset) : $sformatf("d+%0d", offset);
  endfunction

  function automatic bit only(input int cycles [$], input int expected);
    return cycles.size() == 1 && cycles[0] == expected;
  endfunction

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
  // answered is 0 where a reset took the response away.
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit answered);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int cycles;
    aw_done = 1'b0;
    w_done = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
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
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b1;
    cycles = 0;
    while (!s_axi_bvalid && cycles < 20) begin
      aclk_period();
      cycles++;
    end
    answered = s_axi_bvalid;
    response = s_axi_bresp;
    aclk_period();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    bit answered;
    to_aclk_rise();
    axi_write_now(address, data, strobe, response, answered);
    if (!answered || response !== OKAY) begin
      fail($sformatf("write of %h to %03h answered %b, response %0d", data, address, answered, response));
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

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read of %03h gave %h, expected %h", what, address, data, expected));
    end
  endtask

  // Two writes as close as the slave takes them: the second is offered from
  // the cycle after the first one's handshake, and bready stays high.
  task automatic back_to_back(input logic [31:0] first, input logic [31:0] second);
    int cycles;
    int taken;
    to_aclk_rise();
    s_axi_awaddr = CTRL;
    s_axi_wdata = first;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    taken = 0;
    cycles = 0;
    while (taken < 2 && cycles < 40) begin
      @(negedge clk);
      cycles++;
      if (u_regs.writing && aclk) begin
        taken++;
        s_axi_wdata = second;
        if (taken == 2) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
    end
    if (taken < 2) begin
      fail("the second of two writes was not taken");
    end
    while (!s_axi_bvalid && cycles < 80) begin
      @(negedge clk);
      cycles++;
    end
    aclk_period();
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // Update path
  task automatic start_update();
    load_sounding();
    axi_write(CTRL, START);
    repeat (6) @(negedge clk);
    if (!running || start_held) begin
      fail("the first start did not begin");
    end
  endtask

  task automatic hold_start();
    load_sounding();
    axi_write(CTRL, START);
    repeat (6) @(negedge clk);
    if (!start_held || !sounding_complete) begin
      fail("the start is not held with a complete sounding");
    end
  endtask

  // Ends every update that runs or is held, and clears the events
  task automatic settle();
    int rounds;
    repeat (4) @(negedge clk);
    estimate_open = 1'b0;
    rounds = 0;
    while ((running || swap_pending || start_held) && rounds < 4) begin
      if (running) begin
        write_last_group();
      end
      repeat (12) @(negedge clk);
      rounds++;
    end
    if (running || swap_pending || start_held) begin
      fail("the update path did not go idle");
    end
    repeat (8) @(negedge clk);
    axi_write(IRQ_STATUS, 32'hf);
  endtask

  // STATUS bits of the start path: BUSY, SWAP_PENDING, SOUNDING_COMPLETE,
  // START_HELD and CLK_RESET
  task automatic status_check(input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(STATUS, data);
    if ((data & 32'h0001_0027) !== expected) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask 00010027", what, data, expected));
    end
  endtask

  // CONFIG
  task automatic config_case();
    stage = "CONFIG";
    read_check(CONFIG, 32'h0000_0302, "version 3 with two lanes");
    read_check(CONFIG | 12'h003, 32'h0000_0302, "version 3 at byte address 3");
  endtask

  // One cycle of CANCEL per write
  // The bridge must turn the two clk edges of the write's aclk cycle into
  // one cancel, in the first clk cycle of that aclk cycle, also when nothing
  // is held and with a complete sounding waiting.
  task automatic idle_case();
    int first;
    stage = "CANCEL with nothing held";
    load_sounding();
    clear_log();
    axi_write(CTRL, CANCEL);
    repeat (12) @(negedge clk);
    if (write_cycles.size() != 1) begin
      fail($sformatf("%0d writes logged", write_cycles.size()));
      return;
    end
    first = write_cycles[0];
    if (!only(cancel_cycles, first)) begin
      fail($sformatf("cancel in cycles %s of the write's, expected 0 alone", cycles_text(cancel_cycles, first)));
    end
    if (start_cycles.size() != 0 || begin_cycles.size() != 0 || refused_cycles.size() != 0) begin
      fail($sformatf("start %s, begin %s, refusal %s", cycles_text(start_cycles, first),
                     cycles_text(begin_cycles, first), cycles_text(refused_cycles, first)));
    end
    if (start_held || running || !sounding_complete) begin
      fail($sformatf("held %b running %b sounding complete %b", start_held, running, sounding_complete));
    end
    status_check(32'h0000_0004, "with a sounding waiting");
    read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS");

    // the waiting sounding still starts
    axi_write(CTRL, START);
    repeat (6) @(negedge clk);
    if (!running) begin
      fail("a start after the CANCEL did not begin");
    end
    settle();
  endtask

  // Byte strobes
  // CANCEL acts only with byte 0 enabled, as START.
  task automatic strobe_case();
    int first;
    stage = "CANCEL and byte strobes";
    start_update();
    hold_start();
    clear_log();
    axi_write(CTRL, CANCEL, 4'b1110);
    axi_write(CTRL, 32'h0202_0202, 4'b1110);
    repeat (8) @(negedge clk);
    if (cancel_cycles.size() != 0 || !start_held) begin
      fail($sformatf("%0d cancels without byte 0, start held %b", cancel_cycles.size(), start_held));
    end
    clear_log();
    axi_write(CTRL, CANCEL, 4'b0001);
    repeat (8) @(negedge clk);
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (!only(cancel_cycles, first) || start_held) begin
      fail($sformatf("byte 0 alone: cancel in cycles %s of the write's, start held %b",
                     cycles_text(cancel_cycles, first), start_held));
    end
    settle();
  endtask

  // Held start dropped while an update runs or a swap is pending
  // START_HELD falls in the cycle after the cancel. The running update and
  // its swap go on and raise DONE and SWAPPED alone, no start begins or is
  // refused, and the update keeps its settings.
  task automatic drop_case(input bit at_swap);
    int first;
    logic [50:0] kept;
    stage = pick(at_swap, "held start dropped while a swap is pending", "held start dropped while an update runs");
    start_update();
    kept = {ref_chain, h2, h1, h0};
    axi_write(TAP01, $urandom());
    axi_write(REF_CHAIN, {29'd0, ~ref_chain});
    if (at_swap) begin
      estimate_open = 1'b1;
      write_last_group();
      repeat (4) @(negedge clk);
      if (!swap_pending || running) begin
        fail("no swap pending");
      end
    end
    hold_start();
    clear_log();
    axi_write(CTRL, CANCEL);
    repeat (12) @(negedge clk);
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (!only(cancel_cycles, first)) begin
      fail($sformatf("cancel in cycles %s of the write's, expected 0 alone", cycles_text(cancel_cycles, first)));
    end
    if (!held_at[first] || held_at[first + 1]) begin
      fail($sformatf("START_HELD %b in the cancel's cycle and %b after it, expected 1 and 0", held_at[first],
                     held_at[first + 1]));
    end
    for (int step = first - 2; step <= first + 10; step++) begin
      if (running_at[step] != !at_swap) begin
        fail($sformatf("running %b in cycle %0d of the cancel's", running_at[step], step - first));
        break;
      end
    end
    if (swap_pending != at_swap) begin
      fail($sformatf("swap pending %b after the cancel", swap_pending));
    end
    status_check(at_swap ? 32'h0000_0006 : 32'h0000_0005, "after the cancel");
    read_check(IRQ_STATUS, {31'd0, at_swap}, "IRQ_STATUS after the cancel");

    // the update and its swap to their end
    if (at_swap) begin
      @(negedge clk);
      estimate_open = 1'b0;
    end else begin
      write_last_group();
    end
    repeat (40) @(negedge clk);
    if (begin_cycles.size() != 0 || refused_cycles.size() != 0 || done_cycles.size() != !at_swap) begin
      fail($sformatf("after the swap: begin %s, refusal %s, completion %s", cycles_text(begin_cycles, first),
                     cycles_text(refused_cycles, first), cycles_text(done_cycles, first)));
    end
    foreach (settings_at[step]) begin
      if (settings_at[step] !== kept) begin
        fail($sformatf("the update's settings changed in cycle %0d of the cancel's", step - first));
        break;
      end
    end
    if (running || swap_pending || start_held || !sounding_complete) begin
      fail($sformatf("running %b swap pending %b held %b sounding complete %b after the swap", running, swap_pending,
                     start_held, sounding_complete));
    end
    read_check(IRQ_STATUS, 32'h3, "IRQ_STATUS after the swap");
    axi_write(IRQ_STATUS, 32'hf);

    // the sounding that the dropped start would have taken waits for a new START
    axi_write(CTRL, START);
    repeat (6) @(negedge clk);
    if (!running || {ref_chain, h2, h1, h0} !== {cfg_ref_chain, cfg_h2, cfg_h1, cfg_h0}) begin
      fail("a start after the drop did not begin with the registers' settings");
    end
    settle();
  endtask

  // CANCEL against the begin cycle
  // An update runs and a start is held. The update completes with no
  // estimate open in cycle d, so the held start would begin in d+1. A timed
  // CANCEL is placed while d moves over ten cycles around it. A CANCEL up to
  // d drops the held start, one in d+1 comes too late, and the update
  // begins. With START in the same write, a start arrives three cycles after
  // the cancel and is held, begins or is refused as any other start.
  int begin_seen [2][int];

  task automatic begin_trial(input bit with_start, input int delay);
    logic [1:0] response;
    bit answered;
    int first;
    int began;
    int expected_begin;
    int arrival;
    bit expect_held;

    stage = $sformatf("%s against the begin cycle, delay %0d", pick(with_start, "START and CANCEL", "CANCEL"), delay);
    start_update();
    hold_start();
    clear_log();
    to_aclk_rise();
    fork
      begin
        repeat (4) @(negedge clk);
        axi_write_now(CTRL, with_start ? START_CANCEL : CANCEL, 4'hf, response, answered);
      end
      begin
        repeat (delay) @(negedge clk);
        write_last_group();
      end
    join
    repeat (12) @(negedge clk);

    if (write_cycles.size() != 1 || done_cycles.size() != 1) begin
      fail($sformatf("%0d writes and %0d completions logged", write_cycles.size(), done_cycles.size()));
      settle();
      return;
    end
    first = write_cycles[0];
    began = done_cycles[0] + 1;
    arrival = first + 3;
    if (!only(cancel_cycles, first)) begin
      fail($sformatf("cancel in cycles %s of the write's, expected 0 alone", cycles_text(cancel_cycles, first)));
    end
    if (with_start && !only(start_cycles, arrival)) begin
      fail($sformatf("start in cycles %s of the write's, expected 3 alone", cycles_text(start_cycles, first)));
    end

    // The held start begins in d+1 unless the cancel came before. A start of
    // the same write begins on its arrival when nothing runs then, and is
    // held when an update runs, before or after the begin.
    expect_held = 1'b0;
    if (first < began) begin
      expected_begin = -1;
      if (with_start) begin
        expected_begin = (arrival < began) ? began : arrival;
      end
    end else begin
      expected_begin = began;
      expect_held = with_start;
    end
    if (expected_begin < 0 && begin_cycles.size() != 0 || expected_begin >= 0 && !only(begin_cycles, expected_begin)) begin
      fail($sformatf("cancel in %s: begin in %s of d, expected %s", from_d(first - began + 1),
                     cycles_text(begin_cycles, began - 1), pick(expected_begin < 0, "none",
                     from_d(expected_begin - began + 1))));
    end
    if (start_held != expect_held || refused_cycles.size() != 0) begin
      fail($sformatf("cancel in %s: start held %b, refusal in %s of d", from_d(first - began + 1), start_held,
                     cycles_text(refused_cycles, began - 1)));
    end
    if (!answered || response !== OKAY) begin
      fail("the timed write was not answered OKAY");
    end
    begin_seen[with_start][first - began + 1] = 1'b1;
    $display("%s: cancel in %s, begin in %s of d", stage, from_d(first - began + 1),
             cycles_text(begin_cycles, began - 1));
    settle();
  endtask

  // START and CANCEL in one write with nothing held
  task automatic both_idle_case();
    int first;
    stage = "START and CANCEL with nothing held";
    load_sounding();
    clear_log();
    axi_write(CTRL, START_CANCEL);
    repeat (10) @(negedge clk);
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (!only(cancel_cycles, first) || !only(start_cycles, first + 3) || !only(begin_cycles, first + 3)) begin
      fail($sformatf("cancel %s, start %s, begin %s, expected 0, 3 and 3", cycles_text(cancel_cycles, first),
                     cycles_text(start_cycles, first), cycles_text(begin_cycles, first)));
    end
    settle();

    stage = "START and CANCEL with no sounding";
    clear_log();
    axi_write(CTRL, START_CANCEL);
    repeat (10) @(negedge clk);
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (!only(refused_cycles, first + 3) || begin_cycles.size() != 0 || start_held) begin
      fail($sformatf("refusal %s, begin %s, held %b, expected a refusal in 3", cycles_text(refused_cycles, first),
                     cycles_text(begin_cycles, first), start_held));
    end
    read_check(IRQ_STATUS, 32'h4, "IRQ_STATUS");
    axi_write(IRQ_STATUS, 32'hf);
  endtask

  // Writes as close as the slave takes them
  // A later write's handshake comes three aclk cycles after an earlier
  // one's at the soonest, so its CANCEL acts three clk cycles after the
  // earlier START arrived: the START is held, then dropped. Two CANCELs
  // drop one held start and do nothing more, and a START right after a
  // CANCEL is held again.
  task automatic spacing_case();
    int first;
    int second;
    stage = "START then CANCEL at the least spacing";
    start_update();
    load_sounding();
    clear_log();
    back_to_back(START, CANCEL);
    repeat (12) @(negedge clk);
    if (write_cycles.size() != 2) begin
      fail($sformatf("%0d writes logged", write_cycles.size()));
      settle();
      return;
    end
    first = write_cycles[0];
    second = write_cycles[1];
    if (second - first != 6) begin
      fail($sformatf("the writes were taken %0d cycles apart, expected 6", second - first));
    end
    if (!only(start_cycles, first + 3) || !only(cancel_cycles, second)) begin
      fail($sformatf("start %s and cancel %s, expected 3 and %0d", cycles_text(start_cycles, first),
                     cycles_text(cancel_cycles, first), second - first));
    end
    if (!held_at[first + 4] || !held_at[second] || held_at[second + 1] || start_held) begin
      fail($sformatf("START_HELD %b %b %b in cycles 4, %0d and %0d, expected 1 1 0", held_at[first + 4],
                     held_at[second], held_at[second + 1], second - first, second - first + 1));
    end
    if (begin_cycles.size() != 0 || refused_cycles.size() != 0 || !running) begin
      fail($sformatf("begin %s, refusal %s, running %b", cycles_text(begin_cycles, first),
                     cycles_text(refused_cycles, first), running));
    end

    stage = "two CANCELs at the least spacing";
    axi_write(CTRL, START);
    repeat (6) @(negedge clk);
    clear_log();
    back_to_back(CANCEL, CANCEL);
    repeat (12) @(negedge clk);
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (cancel_cycles.size() != 2 || cancel_cycles[0] != first || cancel_cycles[1] != first + 6) begin
      fail($sformatf("cancel in cycles %s, expected 0 and 6", cycles_text(cancel_cycles, first)));
    end
    if (!held_at[first] || held_at[first + 1] || start_held || refused_cycles.size() != 0) begin
      fail($sformatf("START_HELD %b %b %b, refusal %s", held_at[first], held_at[first + 1], start_held,
                     cycles_text(refused_cycles, first)));
    end

    stage = "CANCEL then START at the least spacing";
    clear_log();
    back_to_back(CANCEL, START);
    repeat (12) @(negedge clk);
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (!start_held || refused_cycles.size() != 0 || !only(start_cycles, first + 9) || !held_at[first + 10]) begin
      fail($sformatf("start %s, held %b, refusal %s, expected a start held from 10", cycles_text(start_cycles, first),
                     start_held, cycles_text(refused_cycles, first)));
    end
    read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    settle();
    if (begin_cycles.size() != 1) begin
      fail($sformatf("the start held after the CANCEL began %0d times", begin_cycles.size()));
    end
  endtask

  // CANCEL and the register settings
  // A held start copies nothing, so a dropped one leaves the running
  // update's settings, and a later START takes the registers' values of its
  // own begin.
  task automatic settings_case();
    logic [50:0] kept;
    logic [50:0] later;
    stage = "CANCEL and the settings";
    start_update();
    kept = {ref_chain, h2, h1, h0};
    axi_write(TAP01, ~{h1, h0});
    axi_write(TAP2, {16'd0, ~h2});
    axi_write(REF_CHAIN, {29'd0, ~ref_chain});
    hold_start();
    clear_log();
    axi_write(CTRL, CANCEL);
    axi_write(TAP01, $urandom());
    axi_write(TAP2, $urandom());
    axi_write(REF_CHAIN, $urandom());
    later = {cfg_ref_chain, cfg_h2, cfg_h1, cfg_h0};
    write_last_group();
    repeat (20) @(negedge clk);
    foreach (settings_at[step]) begin
      if (settings_at[step] !== kept) begin
        fail("the update's settings changed after the cancel");
        break;
      end
    end
    if (begin_cycles.size() != 0) begin
      fail("the dropped start began");
    end
    axi_write(CTRL, START);
    repeat (6) @(negedge clk);
    if (!running || {ref_chain, h2, h1, h0} !== later) begin
      fail($sformatf("the START after the drop has settings %h, the registers hold %h", {ref_chain, h2, h1, h0},
                     later));
    end
    settle();
  endtask

  // CANCEL and the resets
  // Either reset drops a held start by itself. A CANCEL written while the
  // clk domain is in reset is answered OKAY and does nothing, with START in
  // the same write refused as ever. A reset entered around a CANCEL's cycle
  // ends the same way: nothing held, begun or refused, and no event.
  task automatic clk_reset_case();
    stage = "CANCEL in a clk domain reset";
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    clear_log();
    axi_write(CTRL, CANCEL);
    repeat (8) @(negedge clk);
    read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after CANCEL");
    status_check(32'h0001_0000, "after CANCEL");
    axi_write(CTRL, START_CANCEL);
    repeat (8) @(negedge clk);
    read_check(IRQ_STATUS, 32'h4, "IRQ_STATUS after START and CANCEL");
    axi_write(IRQ_STATUS, 32'hf);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    if (begin_cycles.size() != 0 || start_held || running) begin
      fail("an update began or a start is held after the reset");
    end
  endtask

  // The write is taken in cycle 5 of the window. rst_n or aresetn falls
  // offset cycles from there, and its domain enters reset two edges of its
  // own clock later. aresetn holds the slave's ready outputs low at once, so
  // for a fall before the handshake the write is not answered.
  task automatic reset_entry_trial(input bit aclk_domain, input int offset);
    logic [1:0] response;
    bit answered;
    int first;
    int entry;
    stage = $sformatf("%s falling in cycle %0d of a CANCEL's", pick(aclk_domain, "aresetn", "rst_n"), offset);
    start_update();
    hold_start();
    clear_log();
    to_aclk_rise();
    entry = -1;
    fork
      begin
        repeat (4) @(negedge clk);
        axi_write_now(CTRL, CANCEL, 4'hf, response, answered);
      end
      begin
        repeat (5 + offset) @(negedge clk);
        if (aclk_domain) begin
          aresetn = 1'b0;
        end else begin
          rst_n = 1'b0;
        end
      end
      begin
        repeat (24) begin
          @(negedge clk);
          if (entry < 0 && !(aclk_domain ? aclk_rst_sync_n : clk_rst_sync_n)) begin
            entry = cycle;
          end
        end
      end
    join
    first = (write_cycles.size() > 0) ? write_cycles[0] : 0;
    if (write_cycles.size() != 1 || !aclk_domain && entry - first != offset + 2) begin
      fail($sformatf("%0d writes, reset entered in cycle %0d of the write's", write_cycles.size(), entry - first));
    end
    if (!aclk_domain && (!answered || response !== OKAY)) begin
      fail("the CANCEL was not answered OKAY");
    end
    if (start_held || refused_cycles.size() != 0 || begin_cycles.size() != 0) begin
      fail($sformatf("held %b, refusal %s, begin %s in the reset", start_held, cycles_text(refused_cycles, first),
                     cycles_text(begin_cycles, first)));
    end

    // the update that the aclk reset met completes, and nothing begins after it
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (10) @(negedge clk);
    if (running) begin
      write_last_group();
    end
    repeat (30) @(negedge clk);
    if (begin_cycles.size() != 0 || refused_cycles.size() != 0 || start_held) begin
      fail($sformatf("after the reset: begin %s, refusal %s, held %b", cycles_text(begin_cycles, first),
                     cycles_text(refused_cycles, first), start_held));
    end
    read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after the reset");
    status_check(aclk_domain ? 32'h4 : 32'h0, "after the reset");

    // CANCEL as the first write after the reset does nothing
    clear_log();
    axi_write(CTRL, CANCEL);
    repeat (8) @(negedge clk);
    if (begin_cycles.size() != 0 || refused_cycles.size() != 0 || start_held || cancel_cycles.size() != 1) begin
      fail("a CANCEL after the reset did more than cancel nothing");
    end
    read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after a CANCEL that followed the reset");
    $display("%s: reset entered in cycle %0d of the write's, write answered %b", stage, entry - first, answered);
    settle();
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(negedge clk);

    config_case();
    idle_case();
    strobe_case();
    drop_case(1'b0);
    drop_case(1'b1);
    for (int delay = 0; delay < 10; delay++) begin
      begin_trial(1'b0, delay);
      begin_trial(1'b1, delay);
    end
    for (int with_start = 0; with_start < 2; with_start++) begin
      for (int offset = -2; offset <= 1; offset++) begin
        if (!begin_seen[with_start].exists(offset)) begin
          stage = "begin trials";
          fail($sformatf("no trial with %s in %s", pick(with_start, "START and CANCEL", "CANCEL"), from_d(offset)));
        end
      end
    end
    both_idle_case();
    spacing_case();
    settings_case();
    clk_reset_case();
    for (int offset = -3; offset <= 0; offset++) begin
      reset_entry_trial(1'b0, offset);
    end
    for (int offset = -2; offset <= 1; offset++) begin
      reset_entry_trial(1'b1, offset);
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
    #400us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
