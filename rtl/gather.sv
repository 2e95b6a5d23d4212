// Update control and read sequencer. An accepted start takes the sounding's N,
// copies the other settings and hands groups 0 to N-1 in order to the
// lowest-numbered idle lane. Each hand-out reads all sixteen banks at the
// group's address, and the lane is told to load in the cycle the read data is
// valid, four cycles after the hand-out. The gathered pointer and the running
// flag let ingest release the groups that have been read.
module gather #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             aclk_rst_sync_n,
  input  logic             scan_en,

  // start and settings
  input  logic             start,
  input  logic             cancel,
  input  logic [7:0]       sounding_n_m1,
  input  logic [2:0]       cfg_ref_chain,
  input  logic [15:0]      cfg_h0,
  input  logic [15:0]      cfg_h1,
  input  logic [15:0]      cfg_h2,
  input  logic             sounding_complete,
  input  logic             swap_pending,
  input  logic             update_done,
  output logic             start_accepted,
  output logic             start_refused,
  output logic             start_held,

  // update state
  output logic             running,
  output logic [8:0]       gathered,
  output logic [7:0]       n_m1,
  output logic [2:0]       ref_chain,
  output logic [15:0]      h0,
  output logic [15:0]      h1,
  output logic [15:0]      h2,

  // bank reads
  output logic             read_valid,
  output logic [7:0]       read_addr,

  // lanes
  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] result_valid,
  output logic [LANES-1:0] load,
  output logic [7:0]       load_group,

  // performance counters
  output logic [15:0]      perf_group,
  output logic [31:0]      perf_solve
);

  // Start
  // A start that meets a running update or a pending swap is held, one at a
  // time, and begins in the first cycle with neither, as a start written then
  // would. A reset of either domain drops it without a refusal, also in the
  // cycle in which it would begin. A cancel drops it without an event, except
  // in the cycle in which it begins.
  logic busy;
  logic request;
  logic accept;

  assign busy = running || swap_pending;
  assign request = (start || (start_held && aclk_rst_sync_n)) && !busy;
  assign accept = request && sounding_complete;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      running <= 1'b0;
      start_accepted <= 1'b0;
      start_refused <= 1'b0;
      start_held <= 1'b0;
    end else begin
      if (accept) begin
        running <= 1'b1;
      end else if (update_done) begin
        running <= 1'b0;
      end
      start_accepted <= accept;
      start_refused <= (request && !sounding_complete) || (start && start_held);
      start_held <= aclk_rst_sync_n && busy && (start || start_held) && !cancel;
    end
  end

  // Settings of the update
  logic settings_clk;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (accept || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_sync_n) begin
      n_m1 <= 8'd255;
      ref_chain <= 3'd0;
      h0 <= 16'h4000;
      h1 <= 16'h0000;
      h2 <= 16'h0000;
    end else begin
      n_m1 <= sounding_n_m1;
      ref_chain <= cfg_ref_chain;
      h0 <= cfg_h0;
      h1 <= cfg_h1;
      h2 <= cfg_h2;
    end
  end

  // Lane choice
  // A lane stays reserved from its hand-out until it has loaded and dropped
  // lane_idle, so that the four cycles of read latency cannot hand it a
  // second group.
  logic [LANES-1:0] reserved;
  logic [LANES-1:0] loaded;
  logic [LANES-1:0] available;
  logic [LANES-1:0] chosen;
  logic             groups_left;
  logic             dispatch;

  assign available = lane_idle & ~reserved;
  assign groups_left = gathered <= {1'b0, n_m1};
  assign dispatch = running && groups_left && |available;

  assign chosen = available & (~available + LANES'(1));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reserved <= '0;
      loaded <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dispatch && chosen[lane]) begin
          reserved[lane] <= 1'b1;
          loaded[lane] <= 1'b0;
        end else begin
          if (load[lane]) begin
            loaded[lane] <= 1'b1;
          end
          if (loaded[lane] && !lane_idle[lane]) begin
            reserved[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Gathered pointer
  logic gathered_clk;

  clock_gate u_gate_gathered (
    .clk         (clk),
    .enable      (accept || dispatch || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (gathered_clk)
  );

  always_ff @(posedge gathered_clk) begin
    if (!rst_sync_n || accept) begin
      gathered <= 9'd0;
    end else begin
      gathered <= gathered + 9'd1;
    end
  end

  // Read and load pipeline
  // The read leaves here, spends one cycle in the bank's grant stage and one
  // at the memory pins, and its data is valid in the cycle after that.
  localparam int DEPTH = 4;

  logic [LANES-1:0] lane_stage [DEPTH];
  logic [7:0]       group_stage [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      for (int stage = 0; stage < DEPTH; stage++) begin
        lane_stage[stage] <= '0;
      end
    end else begin
      read_valid <= dispatch;
      lane_stage[0] <= dispatch ? chosen : '0;
      for (int stage = 1; stage < DEPTH; stage++) begin
        lane_stage[stage] <= lane_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= gathered[7:0];
    group_stage[0] <= gathered[7:0];
    for (int stage = 1; stage < DEPTH; stage++) begin
      group_stage[stage] <= group_stage[stage - 1];
    end
  end

  assign load = lane_stage[DEPTH - 1];
  assign load_group = group_stage[DEPTH - 1];

  // Solve time
  // The count starts at one in the first running cycle, so at completion it
  // already holds the cycles since the start was accepted.
  logic [31:0] solve_count;
  logic        solve_count_clk;
  logic        perf_solve_clk;

  clock_gate u_gate_solve_count (
    .clk         (clk),
    .enable      (accept || running || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (solve_count_clk)
  );

  always_ff @(posedge solve_count_clk) begin
    if (!rst_sync_n) begin
      solve_count <= 32'd0;
    end else if (accept) begin
      solve_count <= 32'd1;
    end else begin
      solve_count <= solve_count + 32'd1;
    end
  end

  clock_gate u_gate_perf_solve (
    .clk         (clk),
    .enable      ((running && update_done) || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (perf_solve_clk)
  );

  always_ff @(posedge perf_solve_clk) begin
    if (!rst_sync_n) begin
      perf_solve <= 32'd0;
    end else begin
      perf_solve <= solve_count;
    end
  end

  // Group time
  // Each lane counts from its load to its first cycle with a result, and the
  // largest count since the start is kept. Every lane's counters have gates
  // of their own and are declared in the lane's generate block, because an
  // array written under several clocks reads as a memory to the RTL check.
  logic [15:0] group_count [LANES];
  logic [15:0] lane_worst [LANES];
  logic [LANES-1:0] solving;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_group_time
    logic finish;
    logic count_enable;
    logic worst_enable;
    logic group_count_clk;
    logic lane_worst_clk;

    assign finish = solving[lane] && result_valid[lane];
    assign count_enable = load[lane] || (solving[lane] && !result_valid[lane] && group_count[lane] != 16'hFFFF);
    assign worst_enable = accept || (finish && group_count[lane] > lane_worst[lane]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        solving[lane] <= 1'b0;
      end else if (load[lane]) begin
        solving[lane] <= 1'b1;
      end else if (finish) begin
        solving[lane] <= 1'b0;
      end
    end

    clock_gate u_gate_group_count (
      .clk         (clk),
      .enable      (count_enable || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (group_count_clk)
    );

    logic [15:0] count;

    always_ff @(posedge group_count_clk) begin
      if (!rst_sync_n) begin
        count <= 16'd0;
      end else if (load[lane]) begin
        count <= 16'd1;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign group_count[lane] = count;

    clock_gate u_gate_lane_worst (
      .clk         (clk),
      .enable      (worst_enable || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (lane_worst_clk)
    );

    logic [15:0] longest;

    always_ff @(posedge lane_worst_clk) begin
      if (!rst_sync_n || accept) begin
        longest <= 16'd0;
      end else begin
        longest <= count;
      end
    end

    assign lane_worst[lane] = longest;
  end

  logic [15:0] worst;

  always_comb begin
    worst = lane_worst[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_worst[lane] > worst) begin
        worst = lane_worst[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      perf_group <= 16'd0;
    end else begin
      perf_group <= worst;
    end
  end

endmodule
