// Unit test of the estimate path: coefficient memories and apply unit, with
// the testbench in place of the smoother and the register bridge
`timescale 1ns/1ps

module estimate_tb;

  import rcal_model_pkg::*;

  localparam realtime HALF_PERIOD = 0.625;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // Reset and clock gate
  logic rst_async_n;
  logic rst_sync_n;
  logic [3:0] rst_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stages <= 4'b0000;
    end else begin
      rst_stages <= {rst_stages[2:0], 1'b1};
    end
  end

  assign rst_async_n = rst_stages[1];
  assign rst_sync_n = rst_stages[3];

  logic apply_enable;
  logic gate_open;
  logic apply_clk;

  always_latch begin
    if (!clk) begin
      gate_open = apply_enable || !rst_sync_n;
    end
  end

  assign apply_clk = clk && gate_open;

  // Device
  logic         smooth_we = 1'b0;
  logic [7:0]   smooth_addr = 8'd0;
  logic [255:0] smooth_wdata = '0;
  logic         smooth_last = 1'b0;
  logic         apply_re;
  logic [8:0]   apply_addr;
  logic [127:0] apply_rdata;
  logic         apply_block;
  logic         active_valid;
  logic [7:0]   active_n_m1;
  logic         estimate_open;
  logic         mem_req = 1'b0;
  logic         mem_we = 1'b0;
  logic [4:0]   mem_sel = 5'd0;
  logic [7:0]   mem_addr = 8'd0;
  logic [127:0] mem_wdata = '0;
  logic         mem_ack;
  logic [127:0] mem_rdata;
  logic         update_done;
  logic         swapped;
  logic         swap_pending;
  logic         active_set;

  logic         chest_valid = 1'b0;
  logic         chest_ready;
  logic [31:0]  chest_data = '0;
  logic [2:0]   chest_chain = '0;
  logic [7:0]   chest_group = '0;
  logic         chest_last = 1'b0;
  logic         cal_valid;
  logic         cal_ready = 1'b1;
  logic [31:0]  cal_data;
  logic [2:0]   cal_chain;
  logic [7:0]   cal_group;
  logic         cal_last;

  coef u_coef (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (1'b0),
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
    .mem_ack       (mem_ack),
    .mem_rdata     (mem_rdata),
    .update_done   (update_done),
    .swapped       (swapped),
    .swap_pending  (swap_pending),
    .active_set    (active_set)
  );

  apply u_apply (
    .clk           (clk),
    .gclk          (apply_clk),
    .scan_en       (1'b0),
    .rst_sync_n    (rst_sync_n),
    .rst_async_n   (rst_async_n),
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

  // Reference state
  // Updated at each edge in the order of the specification: a pending set
  // becomes active if no estimate was open before the edge, a value accepted
  // at the edge uses the set active after that, and a last write makes the
  // set pending from the next edge on.
  coef_word_t set_memory [2][MAX_GROUPS];
  bit         model_valid = 1'b0;
  bit         model_set = 1'b0;
  int         model_count = 0;
  bit         model_pending = 1'b0;
  int         pending_count = 0;
  bit         model_open = 1'b0;
  int         swaps = 0;
  int         completed = 0;
  int         estimates = 0;

  typedef struct {
    logic [31:0] data;
    logic [2:0]  chain;
    logic [7:0]  group;
    logic        last;
    int          accepted;
  } value_t;

  value_t expected [$];
  int     cycle = 0;
  int     values_inside = 0;
  int     most_values = 0;
  bit     check_latency = 1'b0;
  int     ready_low = 0;
  int     delivered = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_sync_n) begin
      model_valid = 1'b0;
      model_set = 1'b0;
      model_pending = 1'b0;
      model_open = 1'b0;
      model_count = 0;
      expected.delete();
      values_inside = 0;
    end else begin
      if (model_pending && !model_open) begin
        model_set = !model_set;
        model_valid = 1'b1;
        model_count = pending_count;
        model_pending = 1'b0;
        swaps++;
        $display("swap %0d at cycle %0d, %0d cycles after completion", swaps, cycle, cycle - completed);
      end

      if (chest_valid && chest_ready) begin
        value_t value;
        value.data = expected_cal(chest_data, model_valid, model_count, int'(chest_group),
                                  coef_of_chain(set_memory[model_set][chest_group], int'(chest_chain)));
        value.chain = chest_chain;
        value.group = chest_group;
        value.last = chest_last;
        value.accepted = cycle;
        if (chest_last) begin
          estimates++;
        end
        expected.push_back(value);
        model_open = !chest_last;
        values_inside++;
      end

      if (cal_valid && cal_ready) begin
        value_t value;
        if (expected.size() == 0) begin
          $display("BENCH ERROR: cycle %0d: a value with nothing expected", cycle);
          errors++;
        end else begin
          value = expected.pop_front();
          if (inject == "expect" && delivered == 100) begin
            value.data[3] = !value.data[3];
          end
          if ({cal_data, cal_chain, cal_group, cal_last} !== {value.data, value.chain, value.group, value.last}) begin
            $display("BENCH ERROR: cycle %0d: got %h %0d %0d %b expected %h %0d %0d %b", cycle,
                     cal_data, cal_chain, cal_group, cal_last, value.data, value.chain, value.group, value.last);
            errors++;
          end
          if (check_latency && cycle - value.accepted != 7) begin
            $display("BENCH ERROR: cycle %0d: taken %0d cycles after acceptance", cycle, cycle - value.accepted);
            errors++;
          end
        end
        values_inside--;
        delivered++;
      end

      if (values_inside > most_values) begin
        most_values = values_inside;
      end
      if (values_inside > 8) begin
        $display("BENCH ERROR: cycle %0d: %0d values values_inside", cycle, values_inside);
        errors++;
      end

      if (smooth_we) begin
        set_memory[!model_set][smooth_addr] = smooth_wdata;
        if (smooth_last) begin
          completed = cycle;
          model_pending = 1'b1;
          pending_count = int'(smooth_addr) + 1;
        end
      end

      if (mem_ack && mem_we) begin
        set_memory[mem_sel[1]][mem_addr][128 * mem_sel[0] +: 128] = mem_wdata;
      end

      if (!chest_ready) begin
        ready_low++;
      end
    end
  end

  // Estimate source
  // Estimates of 1 to 24 values, each value of a random chain and group, with
  // random gaps when the source is set to be irregular.
  bit streaming = 1'b0;
  bit irregular = 1'b0;
  int shortest = 1;
  int longest = 24;
  int estimate_left = 0;

  bit taken = 1'b0;

  always @(posedge clk) begin
    if (chest_valid && chest_ready) begin
      taken <= 1'b1;
    end
  end

  // A value offered stays until it is taken, as the port rule requires.
  always @(negedge clk) begin
    if (!chest_valid || taken) begin
      taken <= 1'b0;
      if (streaming && (!irregular || $urandom_range(0, 3) != 0)) begin
        if (estimate_left == 0) begin
          estimate_left = $urandom_range(shortest, longest);
        end
        chest_valid <= 1'b1;
        chest_data <= $urandom();
        chest_chain <= 3'($urandom());
        chest_group <= 8'($urandom());
        chest_last <= estimate_left == 1;
        estimate_left--;
      end else begin
        chest_valid <= 1'b0;
      end
    end
  end

  // Sink
  bit sink_irregular = 1'b0;

  always @(negedge clk) begin
    cal_ready <= !sink_irregular || ($urandom_range(0, 2) != 0);
  end

  // Smoother stand-in
  task automatic write_set(int count, bit spaced);
    for (int group = 0; group < count; group++) begin
      @(negedge clk);
      smooth_we = 1'b1;
      smooth_addr = 8'(group);
      for (int word = 0; word < 8; word++) begin
        smooth_wdata[32 * word +: 32] = $urandom();
      end
      smooth_last = group == count - 1;
      @(negedge clk);
      smooth_we = 1'b0;
      smooth_last = 1'b0;
      if (spaced) begin
        repeat ($urandom_range(0, 40)) @(negedge clk);
      end
    end
  endtask

  // Register access, as the bridge makes it
  task automatic access(bit write, int select, int address, logic [127:0] data, output logic [127:0] word,
                        output int wait_cycles);
    @(negedge clk);
    mem_req = 1'b1;
    mem_we = write;
    mem_sel = 5'(select);
    mem_addr = 8'(address);
    mem_wdata = data;
    wait_cycles = 0;
    @(posedge clk);
    while (!mem_ack) begin
      wait_cycles++;
      @(posedge clk);
    end
    @(negedge clk);
    mem_req = 1'b0;
    @(posedge clk);
    word = mem_rdata;
  endtask

  // Checks of one register read against the model memory
  task automatic check_read(int select, int address);
    logic [127:0] word;
    int wait_cycles;
    int low_before;
    low_before = ready_low;
    access(1'b0, select, address, '0, word, wait_cycles);
    repeat (6) @(posedge clk);
    if (word !== set_memory[select / 2 - 8][address][128 * (select % 2) +: 128]) begin
      $display("BENCH ERROR: read of select %0d address %0d gave %h", select, address, word);
      errors++;
    end
    if (select / 2 - 8 == int'(active_set) && active_valid && ready_low - low_before != 1) begin
      $display("BENCH ERROR: access to the active set: chest_ready low for %0d cycles", ready_low - low_before);
      errors++;
    end
    if (select / 2 - 8 != int'(active_set) && ready_low - low_before != 0) begin
      $display("BENCH ERROR: access to the inactive set: chest_ready low for %0d cycles", ready_low - low_before);
      errors++;
    end
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 || chest_valid) && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
  endtask

  initial begin
    logic [127:0] word;
    int wait_cycles;
    int low_before;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // Pass-through at full rate, fixed latency
    ready_low = 0;
    check_latency = 1'b1;
    streaming = 1'b1;
    repeat (400) @(negedge clk);
    if (ready_low != 0) begin
      $display("BENCH ERROR: chest_ready low for %0d cycles at full rate", ready_low);
      errors++;
    end

    // First set while long estimates run: the swap waits for an estimate
    // boundary
    shortest = 40;
    longest = 80;
    write_set(200, 1'b1);
    repeat (200) @(negedge clk);
    if (!active_valid || active_set != 1'b1 || active_n_m1 != 8'd199) begin
      $display("BENCH ERROR: set B not active after its update");
      errors++;
    end
    if (ready_low != 0) begin
      $display("BENCH ERROR: chest_ready low for %0d cycles at full rate", ready_low);
      errors++;
    end
    $display("full rate: %0d values, latency checked on each", delivered);

    shortest = 1;
    longest = 24;

    // Register reads of both sets while the apply unit streams
    for (int select = 16; select < 20; select++) begin
      for (int trial = 0; trial < 4; trial++) begin
        check_read(select, $urandom_range(0, 255));
      end
    end
    check_latency = 1'b0;

    // Register writes to the inactive set, read back
    for (int trial = 0; trial < 8; trial++) begin
      int select;
      int address;
      select = 16 + $urandom_range(0, 1);
      address = $urandom_range(0, 255);
      access(1'b1, select, address, {$urandom(), $urandom(), $urandom(), $urandom()}, word, wait_cycles);
      check_read(select, address);
    end

    // Back-pressure and irregular traffic
    irregular = 1'b1;
    sink_irregular = 1'b1;
    repeat (3000) @(negedge clk);
    $display("back-pressure: %0d values delivered, at most %0d inside", delivered, most_values);

    // Register access meeting smoother writes on the set being written
    fork
      write_set(64, 1'b0);
      begin
        repeat (20) begin
          access(1'b0, 16 + $urandom_range(0, 1), $urandom_range(0, 255), '0, word, wait_cycles);
        end
      end
    join
    repeat (100) @(negedge clk);

    // Register write to the active set, then single-value estimates: a swap
    // happens at once
    low_before = ready_low;
    access(1'b1, 16, 5, {4{32'h01234567}}, word, wait_cycles);
    shortest = 1;
    longest = 1;
    repeat (50) @(negedge clk);
    write_set(256, 1'b1);
    repeat (300) @(negedge clk);
    if (!active_valid || active_set != 1'b1 || active_n_m1 != 8'd255) begin
      $display("BENCH ERROR: set B not active after the third update");
      errors++;
    end

    // Reset in mid-traffic: no set is active afterwards
    longest = 24;
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    if (chest_ready || cal_valid) begin
      $display("BENCH ERROR: handshake outputs high in reset");
      errors++;
    end
    repeat (8) @(negedge clk);
    if (chest_ready || cal_valid) begin
      $display("BENCH ERROR: handshake outputs high in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (500) @(negedge clk);
    if (active_valid) begin
      $display("BENCH ERROR: a set is active after reset");
      errors++;
    end

    streaming = 1'b0;
    wait_drained();
    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      $display("BENCH ERROR: %0d values never came out", expected.size());
      errors++;
    end
    $display("%0d values delivered in %0d estimates, %0d swaps", delivered, estimates, swaps);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Fault injection for the assertions
  initial begin
    if (inject == "memory") begin
      wait (active_valid);
      repeat (100) @(negedge clk);
      for (int address = 0; address < 256; address++) begin
        u_coef.g_mem[2].u_sram.u_macro.mem[address] = '0;
        u_coef.g_mem[3].u_sram.u_macro.mem[address] = '0;
      end
    end
    if (inject == "latency") begin
      repeat (200) @(negedge clk);
      force u_apply.from_pipe = 1'b0;
      @(negedge clk);
      release u_apply.from_pipe;
    end
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
