// Unit test of the register file, its clk-side bridge and the coefficient
// memories, with stand-ins for the measurement banks and the update control
`timescale 1ns/1ps

module register_tb;

  localparam int LANES = 2;
  localparam realtime HALF_PERIOD = 0.625;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  // aclk is clk divided by two, with every rising edge on a clk rising edge.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // A blocking toggle lets aclk rise in the same step as clk, before any
  // register of either domain updates. With a nonblocking one the aclk
  // registers and the aclk clock gates' latches could see clk registers of
  // the same edge in different states.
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
  logic [15:0]  perf_group;
  logic [31:0]  perf_solve;

  logic         start;
  logic         start_accepted = 1'b0;
  logic         start_refused = 1'b0;
  logic         start_held = 1'b0;
  logic         running = 1'b0;
  logic         sounding_complete = 1'b0;
  logic         update_done;
  logic         swapped;
  logic         swap_pending;
  logic         active_valid;
  logic         active_set;
  logic [7:0]   active_n_m1;
  logic [15:0]  lane_worst_cycles = 16'd321;
  logic [31:0]  solve_cycles = 32'd41234;

  logic         mem_req;
  logic         mem_we;
  logic [4:0]   mem_sel;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         bank_mem_ack = 1'b0;
  logic [127:0] bank_mem_rdata = '0;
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
    .perf_group         (perf_group),
    .perf_solve         (perf_solve)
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
    .perf_group         (perf_group),
    .perf_solve         (perf_solve),
    .start              (start),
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
    .lane_worst_cycles  (lane_worst_cycles),
    .solve_cycles       (solve_cycles),
    .mem_req            (mem_req),
    .mem_we             (mem_we),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .bank_mem_ack       (bank_mem_ack),
    .bank_mem_rdata     (bank_mem_rdata),
    .coef_mem_ack       (coef_mem_ack),
    .coef_mem_rdata     (coef_mem_rdata)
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

  // Settings
  string inject;
  int    seed;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  task automatic fail(string message);
    $display("BENCH ERROR: %0t: %s", $time, message);
    errors++;
  endtask

  // Bank stand-in
  // Answers selects 0 to 15 after a set delay, or never while it is stalled,
  // with the read word in the cycle after the acknowledgement and zero
  // otherwise.
  logic [127:0] bank_memory [16][256];
  int           bank_delay = 3;
  bit           bank_stalled = 1'b0;
  int           bank_count = 0;

  always @(posedge clk) begin
    bank_mem_rdata <= '0;
    if (bank_mem_ack && mem_req) begin
      if (mem_we) begin
        bank_memory[mem_sel[3:0]][mem_addr] = mem_wdata;
      end else begin
        bank_mem_rdata <= bank_memory[mem_sel[3:0]][mem_addr];
      end
    end
    bank_mem_ack <= 1'b0;
    if (mem_req && !mem_sel[4] && !bank_mem_ack && clk_rst_sync_n) begin
      if (bank_count >= bank_delay && !bank_stalled) begin
        bank_mem_ack <= 1'b1;
        bank_count = 0;
      end else begin
        bank_count++;
      end
    end else begin
      bank_count = 0;
    end
  end

  // Update control stand-in
  // A start is accepted when start_allowed is set, as gather does it, and
  // every start pulse is counted.
  bit start_allowed = 1'b1;
  int start_pulses = 0;

  always @(posedge clk) begin
    start_accepted <= 1'b0;
    start_refused <= 1'b0;
    if (!clk_rst_sync_n) begin
      running <= 1'b0;
    end else begin
      if (start) begin
        start_pulses++;
        if (start_allowed && !running && !swap_pending) begin
          start_accepted <= 1'b1;
          running <= 1'b1;
        end else begin
          start_refused <= 1'b1;
        end
      end
      if (update_done) begin
        running <= 1'b0;
      end
    end
  end

  // Handshakes never complete in reset
  always @(posedge aclk) begin
    if (!aclk_rst_async_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)) begin
      fail("an AXI handshake output is high in reset");
    end
  end

  // AXI master
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                           output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int cycles;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    cycles = 0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
      end
      @(negedge aclk);
      cycles++;
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (cycles == 3) begin
        s_axi_awvalid = !aw_done;
        s_axi_wvalid = !w_done;
      end
    end
    s_axi_bready = 1'b1;
    @(posedge aclk);
    while (!s_axi_bvalid) begin
      @(posedge aclk);
    end
    response = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge aclk);
    while (!s_axi_arready) begin
      @(posedge aclk);
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(posedge aclk);
    while (!s_axi_rvalid) begin
      @(posedge aclk);
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(0, 2), response);
    if (response !== expected_response) begin
      fail($sformatf("write of %h to %03h answered %0d", data, address, response));
    end
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (inject == "expect" && address == 12'h014) begin
      expected = expected ^ 32'h1;
    end
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("read of %03h gave %h (%0d), expected %h (%0d)", address, data, response, expected,
                     expected_response));
    end
  endtask

  // Indirect access through the registers
  task automatic memory_write(int select, int address, logic [127:0] word, logic [1:0] expected_response);
    for (int index = 0; index < 4; index++) begin
      write_check(12'h050 + 12'(4 * index), word[32 * index +: 32], 4'hf, OKAY);
    end
    write_check(12'h040, {19'd0, 5'(select), 8'(address)}, 4'hf, OKAY);
    write_check(12'h044, 32'h2, 4'h1, expected_response);
  endtask

  task automatic memory_read(int select, int address, logic [127:0] word);
    write_check(12'h040, {19'd0, 5'(select), 8'(address)}, 4'hf, OKAY);
    write_check(12'h044, 32'h1, 4'h1, OKAY);
    for (int index = 0; index < 4; index++) begin
      read_check(12'h050 + 12'(4 * index), word[32 * index +: 32], OKAY);
    end
  endtask

  // Smoother stand-in
  task automatic complete_update(int count);
    for (int group = 0; group < count; group++) begin
      @(negedge clk);
      smooth_we = 1'b1;
      smooth_addr = 8'(group);
      smooth_wdata = {8{$urandom()}};
      smooth_last = group == count - 1;
    end
    @(negedge clk);
    smooth_we = 1'b0;
    smooth_last = 1'b0;
  endtask

  // Cycle counter on clk
  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  task automatic release_resets();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(negedge clk);
  endtask

  // Tests
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [127:0] word;
    int started;
    int pulses_before;
    bit write_done;

    release_resets();

    // Reset values
    $display("%0t: Reset values", $time);
    read_check(12'h000, 32'h0000_0302, OKAY);
    read_check(12'h004, 32'h0, OKAY);
    read_check(12'h008, 32'h0, OKAY);
    read_check(12'h00c, 32'h0, OKAY);
    read_check(12'h010, 32'h0, OKAY);
    read_check(12'h014, 32'h0000_00ff, OKAY);
    read_check(12'h018, 32'h0, OKAY);
    read_check(12'h01c, 32'h0000_4000, OKAY);
    read_check(12'h020, 32'h0, OKAY);
    read_check(12'h024, 32'd321, OKAY);
    read_check(12'h028, 32'd41234, OKAY);
    read_check(12'h040, 32'h0, OKAY);
    read_check(12'h044, 32'h0, OKAY);
    read_check(12'h048, 32'h0, OKAY);
    for (int index = 0; index < 4; index++) begin
      read_check(12'h050 + 12'(4 * index), 32'h0, OKAY);
    end
    read_check(12'h003, 32'h0000_0302, OKAY);

    // Addresses not listed
    $display("%0t: Addresses not listed", $time);
    for (int index = 0; index < 7; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'h02c : (index == 1) ? 12'h030 : (index == 2) ? 12'h03c
              : (index == 3) ? 12'h04c : (index == 4) ? 12'h060 : (index == 5) ? 12'h100 : 12'hffc;
      read_check(address, 32'h0, SLVERR);
      write_check(address, 32'hffff_ffff, 4'hf, SLVERR);
    end
    read_check(12'h014, 32'h0000_00ff, OKAY);
    read_check(12'h01c, 32'h0000_4000, OKAY);

    // Read-write registers, whole words and single bytes
    $display("%0t: Read-write registers", $time);
    write_check(12'h014, 32'hffff_ff12, 4'hf, OKAY);
    read_check(12'h014, 32'h12, OKAY);
    write_check(12'h014, 32'h0000_0034, 4'h2, OKAY);
    read_check(12'h014, 32'h12, OKAY);
    write_check(12'h018, 32'hffff_fffd, 4'hf, OKAY);
    read_check(12'h018, 32'h5, OKAY);
    write_check(12'h01c, 32'h1234_5678, 4'hf, OKAY);
    read_check(12'h01c, 32'h1234_5678, OKAY);
    write_check(12'h01c, 32'haabb_ccdd, 4'b1010, OKAY);
    read_check(12'h01c, 32'haa34_cc78, OKAY);
    write_check(12'h020, 32'hdead_beef, 4'hf, OKAY);
    read_check(12'h020, 32'h0000_beef, OKAY);
    write_check(12'h020, 32'h0000_1100, 4'h2, OKAY);
    read_check(12'h020, 32'h0000_11ef, OKAY);
    if (cfg_n_m1 != 8'h12 || cfg_ref_chain != 3'd5 || cfg_h0 != 16'hcc78 || cfg_h1 != 16'haa34 || cfg_h2 != 16'h11ef) begin
      fail("configuration outputs do not follow the registers");
    end
    write_check(12'h010, 32'hffff_fff5, 4'hf, OKAY);
    read_check(12'h010, 32'h5, OKAY);
    write_check(12'h040, 32'hffff_ffff, 4'h1, OKAY);
    read_check(12'h040, 32'h0000_00ff, OKAY);
    write_check(12'h040, 32'h0000_1300, 4'h2, OKAY);
    read_check(12'h040, 32'h0000_13ff, OKAY);
    write_check(12'h05c, 32'h8765_4321, 4'hf, OKAY);
    write_check(12'h05c, 32'h0000_0000, 4'h4, OKAY);
    read_check(12'h05c, 32'h8700_4321, OKAY);

    // Read-only registers ignore writes
    $display("%0t: Read-only registers ignore writes", $time);
    write_check(12'h000, 32'hffff_ffff, 4'hf, OKAY);
    write_check(12'h008, 32'hffff_ffff, 4'hf, OKAY);
    write_check(12'h024, 32'hffff_ffff, 4'hf, OKAY);
    write_check(12'h048, 32'hffff_ffff, 4'hf, OKAY);
    read_check(12'h000, 32'h0000_0302, OKAY);
    read_check(12'h024, 32'd321, OKAY);
    read_check(12'h048, 32'h0, OKAY);

    // Start: one clk pulse a write, refused when the update control says so
    $display("%0t: Start", $time);
    write_check(12'h010, 32'h0000_000f, 4'hf, OKAY);
    for (int trial = 0; trial < 6; trial++) begin
      pulses_before = start_pulses;
      start_allowed = trial % 2 == 0;
      write_check(12'h004, 32'h1, 4'h1, OKAY);
      repeat (8) @(negedge clk);
      if (start_pulses != pulses_before + 1) begin
        fail($sformatf("%0d start pulses for one write", start_pulses - pulses_before));
      end
      axi_read(12'h008, data, response);
      if (data[0] != start_allowed) begin
        fail($sformatf("STATUS.BUSY %b after a start that was %s", data[0], start_allowed ? "accepted" : "refused"));
      end
      read_check(12'h00c, start_allowed ? 32'h0 : 32'h4, OKAY);
      if (!start_allowed && !irq) begin
        fail("no interrupt for a refused start");
      end
      write_check(12'h00c, 32'hf, 4'h1, OKAY);
      read_check(12'h00c, 32'h0, OKAY);
      repeat (3) @(negedge clk);
      if (irq) begin
        fail("interrupt stays after its bit was cleared");
      end
      if (running) begin
        complete_update(3);
        repeat (10) @(negedge clk);
        read_check(12'h00c, 32'h3, OKAY);
        write_check(12'h00c, 32'h3, 4'h1, OKAY);
      end
    end
    pulses_before = start_pulses;
    write_check(12'h004, 32'h1, 4'h2, OKAY);
    write_check(12'h004, 32'h0, 4'h1, OKAY);
    repeat (8) @(negedge clk);
    if (start_pulses != pulses_before) begin
      fail("a start without byte 0 or bit 0 set");
    end
    $display("start pulses counted: %0d", start_pulses);

    // Completion with an estimate open: SWAP_PENDING until it closes
    $display("%0t: Completion with an estimate open", $time);
    estimate_open = 1'b1;
    start_allowed = 1'b1;
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    repeat (6) @(negedge clk);
    complete_update(40);
    repeat (10) @(negedge clk);
    read_check(12'h008, {16'h0, 8'd2, 8'b0001_1010}, OKAY);
    start_held = 1'b1;
    repeat (2) @(negedge clk);
    read_check(12'h008, {16'h0, 8'd2, 8'b0011_1010}, OKAY);
    start_held = 1'b0;
    read_check(12'h00c, 32'h1, OKAY);
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    read_check(12'h00c, 32'h5, OKAY);
    estimate_open = 1'b0;
    repeat (6) @(negedge clk);
    read_check(12'h008, {16'h0, 8'd39, 8'b0000_1000}, OKAY);
    read_check(12'h00c, 32'h7, OKAY);
    write_check(12'h00c, 32'h7, 4'h1, OKAY);

    // Indirect access to both coefficient sets and to the banks
    $display("%0t: Indirect access to both coefficient sets and to the banks", $time);
    for (int trial = 0; trial < 12; trial++) begin
      int select;
      int address;
      select = (trial < 8) ? 16 + trial % 4 : $urandom_range(0, 15);
      address = $urandom_range(0, 255);
      bank_delay = $urandom_range(0, 12);
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      memory_write(select, address, word, OKAY);
      for (int index = 0; index < 4; index++) begin
        write_check(12'h050 + 12'(4 * index), 32'h0, 4'hf, OKAY);
      end
      memory_read(select, address, word);
      read_check(12'h048, 32'h0, OKAY);
    end

    // Indirect access refused: select above 19, no command or both
    $display("%0t: Indirect access refused", $time);
    memory_write(20, 3, '1, SLVERR);
    read_check(12'h048, 32'h1, OKAY);
    read_check(12'h00c, 32'h8, OKAY);
    write_check(12'h040, 32'h0000_1f00, 4'hf, OKAY);
    write_check(12'h044, 32'h1, 4'h1, SLVERR);
    write_check(12'h040, 32'h0000_1000, 4'hf, OKAY);
    write_check(12'h044, 32'h0, 4'h1, SLVERR);
    write_check(12'h044, 32'h3, 4'h1, SLVERR);
    write_check(12'h044, 32'h1, 4'h2, OKAY);
    read_check(12'h048, 32'h1, OKAY);
    write_check(12'h044, 32'h1, 4'h1, OKAY);
    read_check(12'h048, 32'h0, OKAY);
    write_check(12'h00c, 32'h8, 4'h1, OKAY);

    // No other transaction is taken while a MEM_CMD response is pending
    $display("%0t: No other transaction is taken while a MEM_CMD response is pending", $time);
    bank_delay = 40;
    write_done = 1'b0;
    write_check(12'h040, 32'h0000_0205, 4'hf, OKAY);
    fork
      begin
        started = clk_cycles;
        write_check(12'h044, 32'h1, 4'h1, OKAY);
        if (clk_cycles - started < 40) begin
          fail("MEM_CMD answered before the access reached the bank");
        end
      end
      begin
        repeat (6) @(negedge aclk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 12'h014;
        s_axi_rready = 1'b1;
        @(posedge aclk);
        while (!s_axi_arready) begin
          if (s_axi_bvalid) begin
            write_done = 1'b1;
          end
          @(posedge aclk);
        end
        if (!write_done) begin
          fail("AR taken while a MEM_CMD response is pending");
        end
        @(negedge aclk);
        s_axi_arvalid = 1'b0;
        @(posedge aclk);
        while (!s_axi_rvalid) begin
          @(posedge aclk);
        end
        if (s_axi_rdata != 32'h12) begin
          fail("read after a pending MEM_CMD");
        end
        @(negedge aclk);
        s_axi_rready = 1'b0;
      end
    join
    bank_delay = 3;

    // A write and a read offered together: the write goes first
    $display("%0t: A write and a read offered together", $time);
    @(negedge aclk);
    s_axi_awaddr = 12'h018;
    s_axi_wdata = 32'h2;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 12'h018;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      bit wrote;
      bit read_done;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      wrote = 1'b0;
      read_done = 1'b0;
      repeat (20) begin
        @(posedge aclk);
        aw_taken = aw_taken || (s_axi_awvalid && s_axi_awready);
        w_taken = w_taken || (s_axi_wvalid && s_axi_wready);
        ar_taken = ar_taken || (s_axi_arvalid && s_axi_arready);
        if (s_axi_bvalid) begin
          wrote = 1'b1;
        end
        if (s_axi_rvalid) begin
          read_done = 1'b1;
          if (!wrote || s_axi_rdata != 32'h2) begin
            fail("a read offered with a write was served first");
          end
        end
        @(negedge aclk);
        s_axi_awvalid = !aw_taken;
        s_axi_wvalid = !w_taken;
        s_axi_arvalid = !ar_taken;
      end
      if (!read_done) begin
        fail("the read offered with a write was not served");
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end

    // A new event in the cycle of its clear stays set
    $display("%0t: A new event in the cycle of its clear stays set", $time);
    @(negedge aclk);
    fork
      write_check(12'h00c, 32'h1, 4'h1, OKAY);
      begin
        wait (u_regs.writing);
        force u_regs.done_event = 1'b1;
        @(posedge aclk);
        #0.1;
        release u_regs.done_event;
      end
    join
    read_check(12'h00c, 32'h1, OKAY);
    write_check(12'h00c, 32'h1, 4'h1, OKAY);

    // clk reset alone: STATUS, refused start, SLVERR for an access issued
    // during the reset or cut by it, configuration kept
    $display("%0t: clk reset alone", $time);
    write_check(12'h014, 32'h77, 4'hf, OKAY);
    bank_stalled = 1'b1;
    write_check(12'h040, 32'h0000_0003, 4'hf, OKAY);
    fork
      write_check(12'h044, 32'h1, 4'h1, SLVERR);
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    bank_stalled = 1'b0;
    read_check(12'h008, 32'h0001_0000, OKAY);
    pulses_before = start_pulses;
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    write_check(12'h044, 32'h1, 4'h1, SLVERR);
    read_check(12'h00c, 32'hc, OKAY);
    read_check(12'h014, 32'h77, OKAY);
    @(negedge clk);
    rst_n = 1'b1;
    wait (clk_rst_sync_n);
    @(negedge aclk);
    memory_write(17, 9, 128'h1111_2222_3333_4444_5555_6666_7777_8888, OKAY);
    memory_read(17, 9, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    repeat (10) @(negedge clk);
    if (start_pulses != pulses_before) begin
      fail("a command came out of a clk reset");
    end
    read_check(12'h008, 32'h0, OKAY);
    write_check(12'h00c, 32'hf, 4'h1, OKAY);

    // aclk reset alone during an update: the update runs on, its events are
    // seen only in STATUS, and no command is repeated
    $display("%0t: aclk reset alone during an update", $time);
    write_check(12'h010, 32'hf, 4'hf, OKAY);
    sounding_complete = 1'b1;
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    repeat (6) @(negedge clk);
    pulses_before = start_pulses;
    aresetn = 1'b0;
    repeat (20) @(negedge aclk);
    aresetn = 1'b1;
    repeat (12) @(negedge aclk);
    write_check(12'h010, 32'hf, 4'hf, OKAY);
    complete_update(7);
    repeat (12) @(negedge aclk);
    read_check(12'h008, {16'h0, 8'd6, 8'b0001_1100}, OKAY);
    read_check(12'h00c, 32'h0, OKAY);
    read_check(12'h014, 32'hff, OKAY);
    if (start_pulses != pulses_before) begin
      fail("a command came out of an aclk reset");
    end

    // Access in the first cycle after the aclk reset ends
    $display("%0t: Access in the first cycle after the aclk reset ends", $time);
    aresetn = 1'b0;
    repeat (10) @(negedge aclk);
    aresetn = 1'b1;
    @(posedge aclk_rst_sync_n);
    @(negedge aclk);
    s_axi_awaddr = 12'h018;
    s_axi_wdata = 32'h6;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(posedge aclk);
    #0.1;
    if (!(s_axi_awready && s_axi_wready)) begin
      fail("AW and W not ready in the first cycle after the aclk reset");
    end
    @(posedge aclk);
    #0.1;
    if (s_axi_awready || s_axi_wready) begin
      fail("AW and W not taken in the first cycle after the aclk reset");
    end
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    @(posedge aclk);
    while (!s_axi_bvalid) begin
      @(posedge aclk);
    end
    @(negedge aclk);
    s_axi_bready = 1'b0;
    read_check(12'h018, 32'h6, OKAY);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
