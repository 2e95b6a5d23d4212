// Unit test of two lanes: gather's lane choice, results out of order, held start and CANCEL
`timescale 1ns/1ps

module two_lane_tb;

  import rcal_model_pkg::*;

  localparam int LANES = 2;
  localparam realtime HALF_PERIOD = 0.625;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] TAP01 = 12'h01c;
  localparam logic [11:0] TAP2 = 12'h020;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CANCEL = 32'h2;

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

  logic             clk_rst_async_n;
  logic             clk_rst_sync_n;
  logic             aclk_rst_async_n;
  logic             aclk_rst_sync_n;
  logic [LANES-1:0] lane_core_clk;
  logic             smoother_enable;
  logic             smoother_clk;
  logic             apply_clk;

  clkrst #(.LANES(LANES)) u_clkrst (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .aresetn          (aresetn),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .aclk_selected    (),
    .clk_rst_async_n  (clk_rst_async_n),
    .clk_rst_sync_n   (clk_rst_sync_n),
    .aclk_rst_async_n (aclk_rst_async_n),
    .aclk_rst_sync_n  (aclk_rst_sync_n),
    .lane_core_enable ('0),
    .smoother_enable  (smoother_enable),
    .apply_enable     (1'b0),
    .lane_core_clk    (lane_core_clk),
    .smoother_clk     (smoother_clk),
    .apply_clk        (apply_clk)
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
  logic [7:0]   sounding_n_m1 = 8'd0;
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
  logic [15:0]  perf_group;
  logic [31:0]  perf_solve;

  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        load;
  logic [7:0]              load_group;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][7:0]   result_group;
  logic [LANES-1:0][575:0] result_coef;
  logic [LANES-1:0]        result_take;

  logic         smooth_we;
  logic [7:0]   smooth_addr;
  logic [255:0] smooth_wdata;
  logic         smooth_last;

  logic         mem_req;
  logic         mem_we;
  logic [4:0]   mem_sel;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         coef_mem_ack;
  logic [127:0] coef_mem_rdata;
  logic [127:0] apply_rdata;
  logic         apply_block;
  logic         estimate_open = 1'b0;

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

  gather #(.LANES(LANES)) u_gather (
    .clk               (clk),
    .rst_sync_n        (clk_rst_sync_n),
    .aclk_rst_sync_n   (aclk_rst_sync_n),
    .scan_en           (1'b0),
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
    .n_m1              (n_m1),
    .ref_chain         (ref_chain),
    .h0                (h0),
    .h1                (h1),
    .h2                (h2),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .lane_idle         (lane_idle),
    .result_valid      (result_valid),
    .load              (load),
    .load_group        (load_group),
    .perf_group        (perf_group),
    .perf_solve        (perf_solve)
  );

  smoother #(.LANES(LANES)) u_smoother (
    .clk            (clk),
    .gclk           (smoother_clk),
    .rst_sync_n     (clk_rst_sync_n),
    .scan_en        (1'b0),
    .clock_enable   (smoother_enable),
    .start_accepted (start_accepted),
    .update_n_m1    (n_m1),
    .update_h0      (h0),
    .update_h1      (h1),
    .update_h2      (h2),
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

  // Updates
  // The data of two updates is kept, so that a held update can be set up
  // while the one before it runs. Update k uses slot k mod 2. Each group has
  // its lane time in cycles from load to result and its lane result.
  int           begun = 0;
  int           last_begin = -1;
  bit           begin_aclk;
  int           slot_now = 0;
  int           groups_of [2];
  int           latency [2][MAX_GROUPS];
  logic [575:0] fields [2][MAX_GROUPS];
  lane_result_t results [2][MAX_GROUPS];
  coef_word_t   expected_words [2][MAX_GROUPS];
  taps_t        taps_of [2];

  function automatic logic signed [17:0] random_part();
    return 18'($urandom_range(0, 262143));
  endfunction

  // The simulator inlines every task into each of its callers, and the
  // model's filter is large. So the filter of a whole update is one function
  // kept out of line, and the preparation of an update, the check of a set
  // and the AXI master each run in one process that takes its arguments from
  // the caller. Without this the bench took a quarter of an hour to build.
  function automatic void smooth_update(input lane_result_t values [MAX_GROUPS], input int count, input taps_t taps,
                                        output coef_word_t words [MAX_GROUPS]);
    /* verilator no_inline_task */
    for (int group = 0; group < count; group++) begin
      words[group] = smooth_group(values, count, taps, group);
    end
  endfunction

  // Preparation of an update
  int  prepare_slot;
  bit  prepare_same_taps;
  int  prepare_count;
  int  prepare_times [$];
  bit  prepare_pending = 1'b0;

  initial begin
    lane_result_t values [MAX_GROUPS];
    coef_word_t   words [MAX_GROUPS];
    forever begin
      wait (prepare_pending);
      groups_of[prepare_slot] = prepare_count;
      for (int group = 0; group < prepare_count; group++) begin
        latency[prepare_slot][group] = prepare_times[group % prepare_times.size()];
        fields[prepare_slot][group] = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          results[prepare_slot][group][chain].i = random_part();
          results[prepare_slot][group][chain].q = random_part();
          fields[prepare_slot][group][72 * chain +: 36] = {results[prepare_slot][group][chain].q,
                                                           results[prepare_slot][group][chain].i};
        end
      end
      if (prepare_same_taps) begin
        taps_of[prepare_slot] = taps_of[1 - prepare_slot];
      end else begin
        taps_of[prepare_slot].h0 = 16'($urandom());
        taps_of[prepare_slot].h1 = 16'($urandom());
        taps_of[prepare_slot].h2 = 16'($urandom());
      end
      values = results[prepare_slot];
      smooth_update(values, prepare_count, taps_of[prepare_slot], words);
      expected_words[prepare_slot] = words;
      prepare_pending = 1'b0;
    end
  end

  task automatic prepare(input int slot, input int count, input int lane_times [$], input bit same_taps = 1'b0);
    prepare_slot = slot;
    prepare_same_taps = same_taps;
    prepare_count = count;
    prepare_times = lane_times;
    prepare_pending = 1'b1;
    wait (!prepare_pending);
  endtask

  always @(posedge clk) begin
    if (start_accepted) begin
      slot_now <= begun % 2;
      begun <= begun + 1;
    end
  end

  // Stand-in lanes
  // Each follows the lane's handshake: it takes a group on load while idle,
  // raises result_valid after the group's lane time and becomes idle in the
  // cycle after the smoother takes the result.
  logic [LANES-1:0] solving;
  logic [7:0]       solving_group [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         idle;
    logic         valid;
    logic         busy;
    logic [7:0]   group;
    logic [575:0] coefficients;
    int           remaining;

    always @(posedge clk) begin
      if (!clk_rst_sync_n) begin
        idle <= 1'b1;
        valid <= 1'b0;
        busy <= 1'b0;
      end else begin
        if (idle && load[lane]) begin
          idle <= 1'b0;
          busy <= 1'b1;
          group <= load_group;
          remaining <= latency[slot_now][load_group];
        end else if (busy) begin
          if (remaining <= 1) begin
            busy <= 1'b0;
            valid <= 1'b1;
            coefficients <= fields[slot_now][group];
          end else begin
            remaining <= remaining - 1;
          end
        end
        if (valid && result_take[lane]) begin
          valid <= 1'b0;
          idle <= 1'b1;
        end
      end
    end

    assign lane_idle[lane] = idle;
    assign result_valid[lane] = valid;
    assign result_group[lane] = group;
    assign result_coef[lane] = coefficients;
    assign solving[lane] = busy;
    assign solving_group[lane] = group;
  end

  // Hand-out model
  // In every cycle in which an update runs and a group is left, the next
  // group goes to the lowest-numbered free lane. A lane is free while
  // lane_idle is high, except from the cycle after its hand-out to its load.
  // The read leaves in the cycle after the hand-out and the lane loads four
  // cycles after it. The update runs from the cycle in which start_accepted
  // shows.
  int planned_lane [int];
  int planned_group [int];
  int planned_read [int];
  int reserved_until [LANES];
  bit model_running = 1'b0;
  int model_next;
  int model_groups;
  logic [LANES-1:0] idle_before = '1;

  int both_free_count = 0;
  int freed_at_load_count [LANES];
  int handouts = 0;

  // Take order and out-of-order completion
  int take_next;
  int out_of_order_count [LANES];
  logic [LANES-1:0] valid_before = '0;

  // Coefficient writes
  int write_next;
  int writes_checked = 0;

  // Trace of one update, cycles counted from its begin cycle
  bit    tracing = 1'b0;
  bit    trace_armed = 1'b0;
  int    trace_origin;
  int    trace_offsets [$];
  string trace [$];

  task automatic note(input string text);
    if (tracing) begin
      trace_offsets.push_back(cycle - trace_origin);
      trace.push_back(text);
    end
  endtask

  always @(negedge clk) begin
    if (clk_rst_sync_n !== 1'b1) begin
      planned_lane.delete();
      planned_group.delete();
      planned_read.delete();
      model_running = 1'b0;
      idle_before = '1;
      valid_before = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        reserved_until[lane] = -1;
      end
    end else begin
      int expected_lane;

      if (start_accepted) begin
        last_begin = cycle - 1;
        begin_aclk = aclk;
        model_running = 1'b1;
        model_next = 0;
        model_groups = groups_of[begun % 2];
        take_next = 0;
        write_next = 0;
        if (trace_armed) begin
          trace_armed = 1'b0;
          tracing = 1'b1;
          trace_origin = cycle - 1;
          trace_offsets.delete();
          trace.delete();
        end
      end

      // Loads and reads against the model
      expected_lane = planned_lane.exists(cycle) ? planned_lane[cycle] : -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (load[lane] !== (expected_lane == lane)) begin
          fail($sformatf("cycle %0d: load %b, the model loads lane %0d", cycle, load, expected_lane));
          break;
        end
      end
      if (expected_lane >= 0 && load[expected_lane] && load_group !== 8'(planned_group[cycle])) begin
        fail($sformatf("cycle %0d: lane %0d loads group %0d, the model hands it group %0d", cycle, expected_lane,
                       load_group, planned_group[cycle]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (load[lane] && !lane_idle[lane]) begin
          fail($sformatf("cycle %0d: lane %0d is loaded while it solves group %0d", cycle, lane, solving_group[lane]));
        end
        if (load[lane]) begin
          note($sformatf("load %0d %0d", lane, load_group));
        end
      end
      if (read_valid !== planned_read.exists(cycle) || (read_valid && read_addr !== 8'(planned_read[cycle]))) begin
        fail($sformatf("cycle %0d: read %b of group %0d, the model reads %s", cycle, read_valid, read_addr,
                       planned_read.exists(cycle) ? $sformatf("group %0d", planned_read[cycle]) : "nothing"));
      end
      planned_lane.delete(cycle);
      planned_group.delete(cycle);
      planned_read.delete(cycle);

      // Hand-out
      if (model_running && model_next < model_groups) begin
        logic [LANES-1:0] free;
        int chosen;
        chosen = -1;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          free[lane] = lane_idle[lane] && cycle > reserved_until[lane];
          if (free[lane]) begin
            chosen = lane;
          end
        end
        if (chosen >= 0) begin
          planned_lane[cycle + 4] = chosen;
          planned_group[cycle + 4] = model_next;
          planned_read[cycle + 1] = model_next;
          reserved_until[chosen] = cycle + 4;
          model_next++;
          handouts++;
          if (&free) begin
            both_free_count++;
          end
          if (!idle_before[chosen] && load[1 - chosen]) begin
            freed_at_load_count[chosen]++;
          end
        end
      end
      if (update_done) begin
        model_running = 1'b0;
      end

      // Takes in group order
      if (&result_take) begin
        fail($sformatf("cycle %0d: both results taken at once", cycle));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_take[lane]) begin
          note($sformatf("take %0d %0d", lane, result_group[lane]));
          if (!result_valid[lane] || result_group[lane] !== 8'(take_next)) begin
            fail($sformatf("cycle %0d: lane %0d's result of group %0d (valid %b) taken where group %0d is next",
                           cycle, lane, result_group[lane], result_valid[lane], take_next));
          end
          take_next++;
        end
      end

      // A lane that finishes a later group while the other still solves an
      // earlier one
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane] && !valid_before[lane] && solving[1 - lane]
            && solving_group[1 - lane] < result_group[lane]) begin
          out_of_order_count[lane]++;
        end
      end

      // Coefficient writes in group order, each with its own group's word
      if (smooth_we) begin
        coef_word_t expected;
        expected = expected_words[slot_now][write_next];
        note($sformatf("write %0d", smooth_addr));
        if (smooth_addr !== 8'(write_next)) begin
          fail($sformatf("cycle %0d: coefficient write to group %0d, expected group %0d", cycle, smooth_addr,
                         write_next));
        end
        if (smooth_wdata !== expected) begin
          fail($sformatf("cycle %0d: group %0d written as %h, expected %h", cycle, smooth_addr, smooth_wdata,
                         expected));
        end
        if (smooth_last !== (write_next == groups_of[slot_now] - 1)) begin
          fail($sformatf("cycle %0d: smooth_last %b with the write of group %0d of %0d", cycle, smooth_last,
                         write_next, groups_of[slot_now]));
        end
        write_next++;
        writes_checked++;
      end

      if (update_done) begin
        note("done");
      end
      if (swapped) begin
        note("swapped");
        tracing = 1'b0;
      end

      idle_before = lane_idle;
      valid_before = result_valid;
    end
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

  task automatic load_sounding(input int slot);
    @(negedge clk);
    sounding_n_m1 = 8'(groups_of[slot] - 1);
    sounding_request = 1'b1;
    @(negedge clk);
    sounding_request = 1'b0;
    @(negedge clk);
  endtask

  // AXI master
  // Inputs change at a falling clk edge and are sampled at the next rising
  // aclk edge. A falling clk edge with aclk low is followed by an
  // aclk rise. A timed write starts at the falling edge where it is asked
  // for, which must come before an aclk rise, so that a ready slave makes
  // the address and data handshake at that rise.
  typedef enum {WRITE, TIMED_WRITE, READ} access_t;

  access_t     access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  bit          access_pending = 1'b0;

  task automatic aclk_period();
    repeat (2) @(negedge clk);
  endtask

  task automatic serve_write();
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int cycles;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axi_awaddr = access_address;
    s_axi_wdata = access_data;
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
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        fail($sformatf("write to %03h not taken", access_address));
        return;
      end
    end
    s_axi_bready = 1'b1;
    cycles = 0;
    while (!s_axi_bvalid && cycles < 40) begin
      aclk_period();
      cycles++;
    end
    if (!s_axi_bvalid || s_axi_bresp !== OKAY) begin
      fail($sformatf("write of %h to %03h answered %b with %0d", access_data, access_address, s_axi_bvalid,
                     s_axi_bresp));
    end
    aclk_period();
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read();
    int cycles;
    s_axi_araddr = access_address;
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
    access_data = s_axi_rdata;
    aclk_period();
    s_axi_rready = 1'b0;
  endtask

  initial begin
    forever begin
      wait (access_pending);
      if (access_kind != TIMED_WRITE) begin
        @(negedge clk);
        while (aclk) begin
          @(negedge clk);
        end
      end
      if (access_kind == READ) begin
        serve_read();
      end else begin
        serve_write();
      end
      access_pending = 1'b0;
    end
  end

  task automatic access(input access_t kind, input logic [11:0] address, input logic [31:0] data);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    access(WRITE, address, data);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    access(READ, address, 32'd0);
    if ((access_data & mask) !== expected) begin
      fail($sformatf("%s: read of %03h gave %h, expected %h under mask %h", what, address, access_data, expected,
                     mask));
    end
  endtask

  // Update control
  task automatic start_update(output int begin_cycle);
    int earlier;
    earlier = begun;
    axi_write(CTRL, START);
    wait_begin(earlier, 40, begin_cycle);
  endtask

  task automatic write_taps(input int slot);
    axi_write(TAP01, {taps_of[slot].h1, taps_of[slot].h0});
    axi_write(TAP2, {16'd0, taps_of[slot].h2});
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    @(negedge clk);
    while ((running || swap_pending || start_held || !(&lane_idle)) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (running || swap_pending || start_held || !(&lane_idle)) begin
      fail($sformatf("the update path did not go idle in %0d cycles", limit));
    end
    repeat (4) @(negedge clk);
  endtask

  // Waits until the update numbered after those begun before the write has
  // begun, and gives its begin cycle.
  task automatic wait_begin(input int earlier, input int limit, output int begin_cycle);
    int cycles;
    cycles = 0;
    while (begun <= earlier && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    begin_cycle = last_begin;
    if (begun <= earlier) begin
      fail($sformatf("no start began in %0d cycles", limit));
      begin_cycle = -1;
    end
  endtask

  // Coefficient memory words, read straight from the memory models
  function automatic logic [127:0] memory_word(input int memory, input int group);
    case (memory)
      0: return u_coef.g_mem[0].u_sram.u_macro.mem[group];
      1: return u_coef.g_mem[1].u_sram.u_macro.mem[group];
      2: return u_coef.g_mem[2].u_sram.u_macro.mem[group];
      default: return u_coef.g_mem[3].u_sram.u_macro.mem[group];
    endcase
  endfunction

  // Check of the set that an update has just made active
  int    check_slot;
  string check_what;
  bit    check_pending = 1'b0;

  initial begin
    forever begin
      int set;
      int bad;
      wait (check_pending);
      set = int'(active_set);
      bad = 0;
      for (int group = 0; group < groups_of[check_slot]; group++) begin
        coef_word_t stored;
        stored = {memory_word(2 * set + 1, group), memory_word(2 * set, group)};
        if (stored !== expected_words[check_slot][group]) begin
          bad++;
          if (bad <= 3) begin
            fail($sformatf("%s: set %0d holds %h for group %0d, expected %h", check_what, set, stored, group,
                           expected_words[check_slot][group]));
          end
        end
      end
      if (!active_valid || active_n_m1 !== 8'(groups_of[check_slot] - 1)) begin
        fail($sformatf("%s: active set valid %b with N-1 %0d, expected %0d", check_what, active_valid, active_n_m1,
                       groups_of[check_slot] - 1));
      end
      check_pending = 1'b0;
    end
  end

  task automatic check_active_set(input int slot, input string what);
    check_slot = slot;
    check_what = what;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  // One update from START to its swap
  task automatic run_update(input int count, input int lane_times [$], input string what);
    int slot;
    int begin_cycle;
    slot = begun % 2;
    prepare(slot, count, lane_times);
    write_taps(slot);
    load_sounding(slot);
    start_update(begin_cycle);
    wait_idle(400 * count + 400);
    check_active_set(slot, what);
  endtask

  // Lane choice and results out of order
  // Short lane times put the frees of one lane next to the loads of the
  // other in the first groups of an update, where the smoother takes results
  // two cycles apart. Longer ones with every even group slow make lane 1
  // finish group g+1 before lane 0 finishes g, and the reverse.
  task automatic choice_and_order_case();
    int lane_times [$];
    stage = "lane choice, short lane times";
    for (int first = 1; first <= 12; first++) begin
      for (int second = 1; second <= 12; second += 1) begin
        lane_times = '{first, second, 1 + (first + second) % 5, 2 + (first * second) % 7};
        run_update(6, lane_times, $sformatf("lane times %0d %0d", first, second));
      end
    end

    stage = "results out of order";
    run_update(8, '{120, 10, 90, 30, 150, 5, 60, 40}, "even groups slow");
    run_update(8, '{10, 120, 20, 90, 5, 140, 30, 100}, "odd groups slow");
    run_update(7, '{200, 3, 3, 180, 3, 3, 90}, "mixed");
    run_update(1, '{7}, "one group");
    run_update(2, '{90, 4}, "two groups");

    stage = "random lane times";
    for (int trial = 0; trial < 30; trial++) begin
      lane_times.delete();
      for (int group = 0; group < 16; group++) begin
        lane_times.push_back($urandom_range(1, 160));
      end
      run_update($urandom_range(1, 16), lane_times, $sformatf("random trial %0d", trial));
    end
  endtask

  // Held start while both lanes run
  // Update one runs with both lanes busy when the second START arrives, so
  // the start is held. With no estimate open the swap is made in the
  // completion cycle d and the held start begins in d+1. With an estimate
  // held open until cycle d+k the swap waits for it and the start begins in
  // the cycle after the swap. The held update hands its first two groups to
  // lanes 0 and 1, and both updates write their own coefficients.
  task automatic held_case(input int open_until);
    int first_slot;
    int second_slot;
    int begin_cycle;
    int start_cycle;
    int done_cycle;
    int swap_cycle;
    int held_begin;
    int cycles;
    logic [LANES-1:0] busy_at_start;
    string what;

    what = (open_until < 0) ? "no estimate open" : $sformatf("estimate open until d+%0d", open_until);
    stage = {"held start, ", what};
    axi_write(IRQ_STATUS, 32'hf);
    first_slot = begun % 2;
    second_slot = 1 - first_slot;
    prepare(first_slot, 6, '{110, 20, 95, 25, 80, 15});
    prepare(second_slot, 5, '{30, 12, 60, 8, 20});
    write_taps(first_slot);
    load_sounding(first_slot);
    start_update(begin_cycle);

    // Second start once both lanes have a group
    while (lane_idle != '0) begin
      @(negedge clk);
    end
    write_taps(second_slot);
    load_sounding(second_slot);
    start_cycle = -1;
    fork
      axi_write(CTRL, START);
      begin
        while (!start) begin
          @(negedge clk);
        end
        start_cycle = cycle;
        busy_at_start = ~lane_idle;
      end
    join
    if (busy_at_start != '1) begin
      fail($sformatf("the second start arrived in cycle %0d with lanes %b busy, not both", start_cycle - begin_cycle,
                     busy_at_start));
    end
    read_check(STATUS, 32'h23, 32'h21, "START_HELD and BUSY while both lanes run");

    // Completion, swap and begin
    if (open_until >= 0) begin
      @(negedge clk);
      estimate_open = 1'b1;
    end
    done_cycle = -1;
    swap_cycle = -1;
    held_begin = -1;
    cycles = 0;
    while (held_begin < 0 && cycles < 3000) begin
      @(negedge clk);
      cycles++;
      if (update_done && done_cycle < 0) begin
        done_cycle = cycle;
      end
      if (done_cycle >= 0 && open_until >= 0 && cycle == done_cycle + open_until) begin
        estimate_open = 1'b0;
      end
      if (swapped && swap_cycle < 0) begin
        swap_cycle = cycle - 1;
        check_active_set(first_slot, "first update");
      end
      if (start_accepted) begin
        held_begin = cycle - 1;
      end
      if (done_cycle >= 0 && held_begin < 0 && !start_held) begin
        fail($sformatf("START_HELD low in cycle d+%0d before the held start began", cycle - done_cycle));
      end
    end
    estimate_open = 1'b0;
    if (done_cycle < 0 || swap_cycle < 0 || held_begin < 0) begin
      fail($sformatf("completion in %0d, swap in %0d, begin in %0d", done_cycle, swap_cycle, held_begin));
    end else begin
      int expected_swap;
      expected_swap = (open_until <= 0) ? done_cycle : done_cycle + open_until;
      if (swap_cycle != expected_swap) begin
        fail($sformatf("swap in d+%0d, expected d+%0d", swap_cycle - done_cycle, expected_swap - done_cycle));
      end
      if (held_begin != swap_cycle + 1) begin
        fail($sformatf("the held start began in d+%0d, one cycle after the swap in d+%0d expected",
                       held_begin - done_cycle, swap_cycle - done_cycle));
      end
    end
    @(negedge clk);
    if (start_held || !running) begin
      fail($sformatf("START_HELD %b and BUSY %b in the cycle after the begin", start_held, running));
    end
    wait_idle(3000);
    check_active_set(second_slot, "held update");
    read_check(IRQ_STATUS, 32'hf, 32'h3, "DONE and SWAPPED of both updates, no REFUSED");
    axi_write(IRQ_STATUS, 32'hf);
  endtask

  // CANCEL while both lanes run
  // A reference run of update one, alone, gives the cycles of every load,
  // take, coefficient write, completion and swap, counted from its begin
  // cycle. Each trial runs the same update, holds a second START and writes
  // CANCEL so that it acts in a chosen cycle. The update must run exactly as
  // in the reference. A CANCEL before the held start's begin cycle b drops
  // it: START_HELD reads 0 from the next cycle, no update follows and only
  // DONE and SWAPPED are raised. One in b is too late and the held update
  // runs. The trials step the CANCEL over every reachable cycle, which meets
  // hand-outs, loads and takes of both lanes.
  int    reference_offsets [$];
  string reference [$];
  int    reference_done;
  bit    cancel_covered [string];

  task automatic settle();
    wait_idle(3000);
    axi_write(IRQ_STATUS, 32'hf);
  endtask

  function automatic bit same_as_reference();
    if (trace.size() != reference.size()) begin
      return 1'b0;
    end
    foreach (trace[index]) begin
      if (trace[index] != reference[index] || trace_offsets[index] != reference_offsets[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic show_difference();
    int shown;
    shown = 0;
    for (int index = 0; index < trace.size() || index < reference.size(); index++) begin
      string seen;
      string expected;
      seen = (index < trace.size()) ? $sformatf("%0d %s", trace_offsets[index], trace[index]) : "nothing";
      expected = (index < reference.size()) ? $sformatf("%0d %s", reference_offsets[index], reference[index])
                                             : "nothing";
      if (seen != expected && shown < 4) begin
        $display("  event %0d: %s, reference %s", index, seen, expected);
        shown++;
      end
    end
  endtask

  function automatic string relative_to_begin(input int target);
    if (target < reference_done + 1) begin
      return $sformatf("b-%0d", reference_done + 1 - target);
    end
    return $sformatf("b+%0d", target - reference_done - 1);
  endfunction

  task automatic cancel_variant(input int variant);
    int first_times [$];
    int begin_cycle;
    int first_slot;
    bit aclk_after_begin;

    first_times = '{3 + variant, 9, 5, 14 + variant, 7, 4};

    // Reference
    stage = $sformatf("CANCEL, variant %0d, reference", variant);
    first_slot = begun % 2;
    prepare(first_slot, 6, first_times);
    write_taps(first_slot);
    load_sounding(first_slot);
    trace_armed = 1'b1;
    start_update(begin_cycle);
    aclk_after_begin = begin_aclk;
    settle();
    reference = trace;
    reference_offsets = trace_offsets;
    reference_done = -1;
    foreach (reference[index]) begin
      if (reference[index] == "done") begin
        reference_done = reference_offsets[index];
      end
    end
    if (reference_done < 0) begin
      fail("the reference run did not complete");
      return;
    end

    for (int target = 9; target <= reference_done + 3; target++) begin
      int slot;
      int cancel_cycle;
      int handshake;
      bit held_ran;
      bit held_after;
      string kinds;

      // The CANCEL acts in the clk cycle that begins at its handshake, an
      // aclk rise, and the update begins at the same aclk phase in every
      // trial. Between the first takes and the end the trials skip ahead.
      if ((aclk_after_begin ^ 1'((target - 2) & 1)) != 1'b0) begin
        continue;
      end
      if (target > 100 && target < reference_done - 4) begin
        continue;
      end

      // The held start keeps the settings and gets a short update of its own
      stage = $sformatf("CANCEL, variant %0d, in cycle %0d (%s)", variant, target, relative_to_begin(target));
      slot = begun % 2;
      prepare(slot, 6, first_times);
      prepare(1 - slot, 2, '{6, 3}, 1'b1);
      write_taps(slot);
      load_sounding(slot);
      trace_armed = 1'b1;
      start_update(begin_cycle);
      axi_write(CTRL, START);
      if (!start_held) begin
        fail("the second START is not held");
      end
      load_sounding(1 - slot);

      handshake = begin_cycle + target;
      if (cycle >= handshake - 1) begin
        $display("%s: too early to reach", stage);
        settle();
        continue;
      end
      while (cycle < handshake - 1) begin
        @(negedge clk);
      end
      if (aclk || !(s_axi_awready && s_axi_wready)) begin
        fail($sformatf("aclk %b and slave ready %b %b at the timed CANCEL", aclk, s_axi_awready, s_axi_wready));
        settle();
        continue;
      end
      cancel_cycle = -1;
      held_after = 1'b1;
      fork
        access(TIMED_WRITE, CTRL, CANCEL);
        begin
          for (int step = 0; step < 8; step++) begin
            @(negedge clk);
            if (cancel && cancel_cycle < 0) begin
              cancel_cycle = cycle;
            end else if (cancel_cycle >= 0 && cycle == cancel_cycle + 1) begin
              held_after = start_held;
            end
          end
        end
      join
      if (cancel_cycle != begin_cycle + target) begin
        fail($sformatf("CANCEL acted in cycle %0d of the update, expected %0d", cancel_cycle - begin_cycle, target));
      end

      // Update one to its swap, then whatever follows
      wait_idle(3000);
      held_ran = (begun % 2) == slot;
      read_check(IRQ_STATUS, 32'hf, 32'h3, "DONE and SWAPPED only");
      read_check(STATUS, 32'h23, 32'h0, "nothing runs, waits or is held");
      axi_write(IRQ_STATUS, 32'hf);
      kinds = "";
      foreach (reference[index]) begin
        string kind;
        kind = reference[index];
        for (int position = 0; position < reference[index].len(); position++) begin
          if (reference[index][position] == " ") begin
            kind = reference[index].substr(0, position - 1);
            break;
          end
        end
        if (reference_offsets[index] == target) begin
          kinds = {kinds, " ", reference[index]};
          cancel_covered[kind] = 1'b1;
        end
        if (reference_offsets[index] == target + 4 && kind == "load") begin
          kinds = {kinds, " hand-out"};
          cancel_covered["hand-out"] = 1'b1;
        end
      end
      if (!same_as_reference()) begin
        fail($sformatf("the update differs from its reference run (%0d events against %0d)", trace.size(),
                       reference.size()));
        show_difference();
      end
      if (target < reference_done + 1) begin
        if (held_ran || held_after) begin
          fail($sformatf("the CANCEL did not drop the held start: START_HELD %b in the next cycle, held update %s",
                         held_after, held_ran ? "ran" : "dropped"));
        end
        cancel_covered[(target == reference_done) ? "b-1" : "before b-1"] = 1'b1;
      end else begin
        if (!held_ran) begin
          fail("the CANCEL dropped a start that had begun");
        end
        cancel_covered[(target == reference_done + 1) ? "b" : "after b"] = 1'b1;
      end
      $display("%s:%s, held update %s", stage, (kinds == "") ? " no event" : kinds, held_ran ? "ran" : "dropped");
    end
  endtask

  task automatic cancel_case();
    for (int variant = 0; variant < 4; variant++) begin
      cancel_variant(variant);
    end
    foreach (cancel_covered[kind]) begin
      $display("CANCEL met: %s", kind);
    end
    if (!cancel_covered.exists("hand-out") || !cancel_covered.exists("load") || !cancel_covered.exists("take")
        || !cancel_covered.exists("b-1") || !cancel_covered.exists("b")) begin
      fail("the CANCEL trials did not meet a hand-out, a load, a take, b-1 and b");
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      freed_at_load_count[lane] = 0;
      out_of_order_count[lane] = 0;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(negedge clk);

    choice_and_order_case();
    held_case(-1);
    for (int open_until = 0; open_until < 4; open_until++) begin
      held_case(open_until);
    end
    cancel_case();

    stage = "coverage";
    $display("hand-outs %0d, with both lanes free %0d, to a lane freed in the cycle the other loads: lane 0 %0d, lane 1 %0d",
             handouts, both_free_count, freed_at_load_count[0], freed_at_load_count[1]);
    $display("results finished ahead of an earlier group: lane 0 %0d, lane 1 %0d; coefficient writes checked %0d",
             out_of_order_count[0], out_of_order_count[1], writes_checked);
    if (both_free_count == 0 || freed_at_load_count[0] == 0 || freed_at_load_count[1] == 0) begin
      fail("the lane choice cases were not all met");
    end
    if (out_of_order_count[0] == 0 || out_of_order_count[1] == 0) begin
      fail("results did not finish out of order in both lanes");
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
    #5ms;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
