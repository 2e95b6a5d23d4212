// Unit test of the smoother with stand-in lanes that finish out of order
`timescale 1ns/1ps

module smoother_tb;

  import rcal_model_pkg::*;

  localparam int LANES = 3;
  localparam realtime HALF_PERIOD = 0.625;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // Clock gate
  // Same behaviour as the kit's ICG: the enable is caught while clk is low,
  // and it is forced open during reset.
  logic clock_enable;
  logic gate_open;
  logic gclk;

  always_latch begin
    if (!clk) begin
      gate_open = clock_enable || !rst_sync_n;
    end
  end

  assign gclk = clk && gate_open;

  // Device
  logic                    start_accepted = 1'b0;
  logic [7:0]              update_n_m1 = 8'd0;
  logic [15:0]             update_h0 = 16'h4000;
  logic [15:0]             update_h1 = 16'h0000;
  logic [15:0]             update_h2 = 16'h0000;
  logic [LANES-1:0]        load = '0;
  logic [7:0]              load_group = 8'd0;
  logic [LANES-1:0]        result_valid = '0;
  logic [LANES-1:0][7:0]   result_group = '0;
  logic [LANES-1:0][575:0] result_coef = '0;
  logic [LANES-1:0]        result_take;
  logic                    smooth_we;
  logic [7:0]              smooth_addr;
  logic [255:0]            smooth_wdata;
  logic                    smooth_last;

  smoother #(.LANES(LANES)) dut (
    .clk            (clk),
    .gclk           (gclk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (1'b0),
    .clock_enable   (clock_enable),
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

  // Test settings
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

  // Lane results of the current update
  lane_result_t results [MAX_GROUPS];
  logic [575:0] result_fields [MAX_GROUPS];
  taps_t        taps;
  int           groups;

  function automatic logic signed [17:0] random_part(int style);
    case (style)
      0: return 18'($urandom_range(0, 262143));
      1: return (($urandom_range(0, 1) == 1) ? 18'sh1ffff : -18'sh20000);
      default: return 18'sd16384 + 18'($signed(12'($urandom_range(0, 4095))));
    endcase
  endfunction

  task automatic make_results(int count, int style);
    for (int group = 0; group < count; group++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        results[group][chain].i = random_part(style);
        results[group][chain].q = random_part(style);
        result_fields[group][72 * chain +: 18] = results[group][chain].i;
        result_fields[group][72 * chain + 18 +: 18] = results[group][chain].q;
        result_fields[group][72 * chain + 36 +: 36] = {$urandom(), 4'($urandom())};
      end
    end
  endtask

  // Stand-in gather and lanes
  // Each group goes to the lowest idle lane; a lane takes 250 to 340 cycles
  // and then holds its tagged result until the smoother takes it.
  int next_group;
  int lane_timer [LANES];
  int lane_group [LANES];
  logic [LANES-1:0] lane_busy = '0;
  logic running = 1'b0;
  logic duplicated = 1'b0;
  int slowest_take;
  int wait_cycles [LANES];

  always_ff @(posedge clk) begin
    load <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_take[lane]) begin
        result_valid[lane] <= 1'b0;
        lane_busy[lane] <= 1'b0;
        if (wait_cycles[lane] > slowest_take) begin
          slowest_take = wait_cycles[lane];
        end
      end else if (result_valid[lane]) begin
        wait_cycles[lane] = wait_cycles[lane] + 1;
      end else if (lane_busy[lane] && lane_timer[lane] == 0) begin
        result_valid[lane] <= 1'b1;
        result_group[lane] <= (inject == "tag" && lane_group[lane] == 3) ? 8'd200 : 8'(lane_group[lane]);
        result_coef[lane] <= result_fields[lane_group[lane]];
        wait_cycles[lane] = 0;
      end else if (lane_busy[lane]) begin
        lane_timer[lane] = lane_timer[lane] - 1;
      end
    end
    if (running && next_group < groups) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_busy[lane] && !load[lane] && next_group < groups) begin
          load <= LANES'(1) << lane;
          load_group <= 8'(next_group);
          lane_busy[lane] <= 1'b1;
          lane_group[lane] = next_group;
          lane_timer[lane] = $urandom_range(250, 340);
          if (inject == "late" && next_group == 2) begin
            lane_timer[lane] = 450;
          end
          if (inject == "duplicate" && next_group == 2 && !duplicated) begin
            duplicated = 1'b1;
          end else begin
            next_group = next_group + 1;
          end
          break;
        end
      end
    end
  end

  // Write check
  int writes;
  int last_write_time;

  always_ff @(posedge clk) begin
    if (rst_sync_n && smooth_we) begin
      coef_word_t expected;
      expected = smooth_group(results, groups, taps, writes);
      if (inject == "expect" && writes == 1) begin
        expected[0] = !expected[0];
      end
      if (smooth_addr !== 8'(writes)) begin
        $display("BENCH ERROR: write %0d went to address %0d", writes, smooth_addr);
        errors++;
      end
      if (smooth_wdata !== expected) begin
        $display("BENCH ERROR: N %0d group %0d: got %h expected %h", groups, writes, smooth_wdata, expected);
        errors++;
      end
      if (smooth_last !== (writes == groups - 1)) begin
        $display("BENCH ERROR: N %0d group %0d: smooth_last %b", groups, writes, smooth_last);
        errors++;
      end
      writes++;
      last_write_time = $time;
    end
  end

  // Clock gate activity
  int gated_edges;
  int all_edges;

  always @(posedge clk) begin
    all_edges++;
  end

  always @(posedge gclk) begin
    gated_edges++;
  end

  // One update
  task automatic run_update(int count, taps_t filter, int style);
    int started;
    int timeout;
    groups = count;
    taps = filter;
    make_results(count, style);
    writes = 0;
    next_group = 0;
    slowest_take = 0;
    @(negedge clk);
    gated_edges = 0;
    all_edges = 0;
    update_n_m1 = 8'(count - 1);
    update_h0 = filter.h0;
    update_h1 = filter.h1;
    update_h2 = filter.h2;
    start_accepted = 1'b1;
    @(negedge clk);
    start_accepted = 1'b0;
    running = 1'b1;
    started = $time;
    timeout = 0;
    while (writes < count && timeout < 400 * count + 2000) begin
      @(negedge clk);
      timeout++;
    end
    running = 1'b0;
    repeat (20) @(negedge clk);
    if (writes != count) begin
      $display("BENCH ERROR: N %0d: %0d writes", count, writes);
      errors++;
    end
    $display("N %0d taps %0d %0d %0d: %0d writes in %0d cycles, longest wait for a take %0d cycles, clock on %0d of %0d edges",
             count, filter.h0, filter.h1, filter.h2, writes, int'((last_write_time - started) / 1.25),
             slowest_take, gated_edges, all_edges);
  endtask

  function automatic taps_t random_taps();
    taps_t filter;
    filter.h0 = 16'($urandom());
    filter.h1 = 16'($urandom());
    filter.h2 = 16'($urandom());
    return filter;
  endfunction

  initial begin
    taps_t smooth;
    smooth.h0 = 16'sd8192;
    smooth.h1 = 16'sd3277;
    smooth.h2 = 16'sd819;

    repeat (8) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (4) @(negedge clk);

    run_update(1, smooth, 0);
    run_update(4, smooth, 0);
    run_update(5, smooth, 0);
    run_update(2, random_taps(), 0);
    run_update(3, random_taps(), 0);
    run_update(6, random_taps(), 0);
    run_update(5, RESET_TAPS, 0);
    run_update(7, random_taps(), 1);
    run_update(9, '{h2: 16'sh7fff, h1: 16'sh7fff, h0: 16'sh7fff}, 1);
    run_update(9, '{h2: -16'sh8000, h1: -16'sh8000, h0: -16'sh8000}, 1);
    run_update(40, random_taps(), 0);
    run_update(256, smooth, 2);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
