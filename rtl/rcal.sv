// Lane count of the block: rcal has one, rcal2 sets RCAL_LANES to 2 in its design file
`ifndef RCAL_LANES
`define RCAL_LANES 1
`endif

module rcal #(
  parameter int LANES = `RCAL_LANES
) (
  // clocks, resets, test
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // measurement stream from the PHY
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [63:0] meas_data,
  input  logic [7:0]  meas_group,
  input  logic [2:0]  meas_tx,
  input  logic [1:0]  meas_beat,

  // channel estimates from the PHY
  input  logic        chest_valid,
  output logic        chest_ready,
  input  logic [31:0] chest_data,
  input  logic [2:0]  chest_chain,
  input  logic [7:0]  chest_group,
  input  logic        chest_last,

  // calibrated estimates to the steering block
  output logic        cal_valid,
  input  logic        cal_ready,
  output logic [31:0] cal_data,
  output logic [2:0]  cal_chain,
  output logic [7:0]  cal_group,
  output logic        cal_last,

  // configuration, AXI4-Lite on aclk
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq
);

  // Clocks and resets
  logic             aclk_selected;
  logic             clk_rst_async_n;
  logic             clk_rst_sync_n;
  logic             aclk_rst_async_n;
  logic             aclk_rst_sync_n;
  logic [LANES-1:0] lane_core_enable;
  logic             smoother_enable;
  logic             apply_enable;
  logic [LANES-1:0] lane_core_clk;
  logic             smoother_clk;
  logic             apply_clk;

  clkrst #(
    .LANES (LANES)
  ) u_clkrst (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .aclk_selected     (aclk_selected),
    .clk_rst_async_n   (clk_rst_async_n),
    .clk_rst_sync_n    (clk_rst_sync_n),
    .aclk_rst_async_n  (aclk_rst_async_n),
    .aclk_rst_sync_n   (aclk_rst_sync_n),
    .lane_core_enable  (lane_core_enable),
    .smoother_enable   (smoother_enable),
    .apply_enable      (apply_enable),
    .lane_core_clk     (lane_core_clk),
    .smoother_clk      (smoother_clk),
    .apply_clk         (apply_clk)
  );

  // Scan chains are stitched in the layout, which also gates scan_out with
  // test_mode and reads scan_in, so the RTL leaves them open.
  assign scan_out = 16'd0;

  // Register file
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

  regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk               (aclk_selected),
    .scan_en            (scan_en),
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

  // Register bridge
  logic         start;
  logic         cancel;
  logic         start_accepted;
  logic         start_refused;
  logic         start_held;
  logic         running;
  logic         sounding_complete;
  logic         update_done;
  logic         swapped;
  logic         swap_pending;
  logic         active_valid;
  logic         active_set;
  logic [7:0]   active_n_m1;
  logic [15:0]  perf_group;
  logic [31:0]  perf_solve;
  logic         mem_req;
  logic         mem_we;
  logic [4:0]   mem_sel;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         bank_mem_ack;
  logic [127:0] bank_mem_rdata;
  logic         coef_mem_ack;
  logic [127:0] coef_mem_rdata;

  regs_bridge u_regs_bridge (
    .clk                (clk),
    .scan_en            (scan_en),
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
    .running            (running),
    .sounding_complete  (sounding_complete),
    .update_done        (update_done),
    .swapped            (swapped),
    .swap_pending       (swap_pending),
    .start_held         (start_held),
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
    .bank_mem_ack       (bank_mem_ack),
    .bank_mem_rdata     (bank_mem_rdata),
    .coef_mem_ack       (coef_mem_ack),
    .coef_mem_rdata     (coef_mem_rdata)
  );

  // Measurement ingest
  logic          update_running;
  logic [7:0]    update_n_m1;
  logic [8:0]    gathered;
  logic [7:0]    sounding_n_m1;
  logic [15:0]   write_block;
  logic          write_valid;
  logic [3:0]    write_bank;
  logic [7:0]    write_addr;
  logic [1023:0] write_data;

  assign update_running = running;

  ingest u_ingest (
    .clk               (clk),
    .rst_async_n       (clk_rst_async_n),
    .rst_sync_n        (clk_rst_sync_n),
    .scan_en           (scan_en),
    .meas_valid        (meas_valid),
    .meas_ready        (meas_ready),
    .meas_data         (meas_data),
    .meas_group        (meas_group),
    .meas_tx           (meas_tx),
    .meas_beat         (meas_beat),
    .cfg_n_m1          (cfg_n_m1),
    .start_accepted    (start_accepted),
    .update_running    (update_running),
    .update_n_m1       (update_n_m1),
    .gathered          (gathered),
    .sounding_complete (sounding_complete),
    .sounding_n_m1     (sounding_n_m1),
    .write_block       (write_block),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_addr        (write_addr),
    .write_data        (write_data)
  );

  // Measurement banks
  logic          read_valid;
  logic [7:0]    read_addr;
  logic [2047:0] slice_data;

  bank u_bank (
    .clk         (clk),
    .rst_sync_n  (clk_rst_sync_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .slice_data  (slice_data),
    .write_block (write_block),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .mem_req     (mem_req),
    .mem_we      (mem_we),
    .mem_sel     (mem_sel),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (bank_mem_ack),
    .mem_rdata   (bank_mem_rdata)
  );

  // Update control and gather
  logic [2:0]              ref_chain;
  logic [15:0]             update_h0;
  logic [15:0]             update_h1;
  logic [15:0]             update_h2;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        load;
  logic [7:0]              load_group;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][7:0]   result_group;
  logic [LANES-1:0][575:0] result_coef;
  logic [LANES-1:0]        result_take;

  gather #(
    .LANES (LANES)
  ) u_gather (
    .clk               (clk),
    .rst_sync_n        (clk_rst_sync_n),
    .aclk_rst_sync_n   (aclk_rst_sync_n),
    .scan_en           (scan_en),
    .start             (start),
    .cancel            (cancel),
    .sounding_n_m1     (sounding_n_m1),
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
    .n_m1              (update_n_m1),
    .ref_chain         (ref_chain),
    .h0                (update_h0),
    .h1                (update_h1),
    .h2                (update_h2),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .lane_idle         (lane_idle),
    .result_valid      (result_valid),
    .load              (load),
    .load_group        (load_group),
    .perf_group        (perf_group),
    .perf_solve        (perf_solve)
  );

  // Solver lanes
  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk          (clk),
      .rst_n        (clk_rst_sync_n),
      .scan_en      (scan_en),
      .core_enable  (lane_core_enable[index]),
      .core_clk     (lane_core_clk[index]),
      .lane_idle    (lane_idle[index]),
      .load         (load[index]),
      .load_group   (load_group),
      .slice_data   (slice_data),
      .ref_chain    (ref_chain),
      .result_valid (result_valid[index]),
      .result_group (result_group[index]),
      .result_coef  (result_coef[index]),
      .result_take  (result_take[index])
    );
  end

  // Smoother
  logic         smooth_we;
  logic [7:0]   smooth_addr;
  /* verilator lint_off MULTIDRIVEN */
  logic [255:0] smooth_wdata;
  /* verilator lint_on MULTIDRIVEN */
  logic         smooth_last;

  smoother #(
    .LANES (LANES)
  ) u_smoother (
    .clk            (clk),
    .gclk           (smoother_clk),
    .rst_sync_n     (clk_rst_sync_n),
    .scan_en        (scan_en),
    .clock_enable   (smoother_enable),
    .start_accepted (start_accepted),
    .update_n_m1    (update_n_m1),
    .update_h0      (update_h0),
    .update_h1      (update_h1),
    .update_h2      (update_h2),
    .load           (load),
    .load_group     (load_group),
    .result_valid   (result_valid),
    .result_group   (result_group),
    .result_coef    (result_coef),
    .result_take    (result_take),
    .smooth_we      (smooth_we),
    .smooth_addr    (smooth_addr),
    .smooth_wdata   (smooth_wdata),
    .smooth_last    (smooth_last)
  );

  // Coefficient memories
  logic         apply_re;
  logic [8:0]   apply_addr;
  logic [127:0] apply_rdata;
  logic         apply_block;
  logic         estimate_open;

  coef u_coef (
    .clk           (clk),
    .rst_sync_n    (clk_rst_sync_n),
    .scan_en       (scan_en),
    .smooth_we     (smooth_we),
    .smooth_addr   (smooth_addr),
    .smooth_wdata  (smooth_wdata),
    .smooth_last   (smooth_last),
    .apply_re      (apply_re),
    .apply_addr    (apply_addr),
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

  // Estimate scaling
  apply u_apply (
    .clk           (clk),
    .gclk          (apply_clk),
    .scan_en       (scan_en),
    .rst_sync_n    (clk_rst_sync_n),
    .rst_async_n   (clk_rst_async_n),
    .clock_enable  (apply_enable),
    .chest_valid   (chest_valid),
    .chest_ready   (chest_ready),
    .chest_data    (chest_data),
    .chest_chain   (chest_chain),
    .chest_group   (chest_group),
    .chest_last    (chest_last),
    .cal_valid     (cal_valid),
    .cal_ready     (cal_ready),
    .cal_data      (cal_data),
    .cal_chain     (cal_chain),
    .cal_group     (cal_group),
    .cal_last      (cal_last),
    .apply_re      (apply_re),
    .apply_addr    (apply_addr),
    .apply_rdata   (apply_rdata),
    .apply_block   (apply_block),
    .active_valid  (active_valid),
    .active_n_m1   (active_n_m1),
    .estimate_open (estimate_open)
  );

endmodule
