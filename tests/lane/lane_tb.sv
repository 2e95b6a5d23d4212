// Unit testbench of the solver lane, checked group by group against the model
module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_GROUPS = 1024;
  localparam int GROUP_LIMIT = 340;
  localparam int WATCHDOG = 2000;

  logic           clk;
  logic           rst_n;
  logic           core_enable;
  logic           core_clk;
  logic           lane_idle;
  logic           load;
  logic [7:0]     load_group;
  logic [2047:0]  slice_data;
  logic [2:0]     ref_chain;
  logic           result_valid;
  logic [7:0]     result_group;
  logic [575:0]   result_coef;
  logic           result_take;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  // The clock unit holds every gate open during reset.
  lane_tb_gate u_core_gate (
    .clk    (clk),
    .enable (core_enable || !rst_n),
    .gclk   (core_clk)
  );

  lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .core_enable  (core_enable),
    .core_clk     (core_clk),
    .lane_idle    (lane_idle),
    .load         (load),
    .load_group   (load_group),
    .slice_data   (slice_data),
    .ref_chain    (ref_chain),
    .result_valid (result_valid),
    .result_group (result_group),
    .result_coef  (result_coef),
    .result_take  (result_take)
  );

  // Vectors
  logic [2047:0] slices [MAX_GROUPS];
  logic [3:0]    refs [MAX_GROUPS];
  logic [287:0]  expected [MAX_GROUPS];
  string         folder;
  int            groups;
  int            failures;
  int            longest;
  int            shortest;
  int            resets;

  function automatic logic [2047:0] noise();
    logic [2047:0] value;
    for (int word = 0; word < 64; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL");
    $error("%s", message);
    failures++;
  endtask

  task automatic hold_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    resets++;
    if (!lane_idle || result_valid) begin
      fail("lane not idle after reset");
    end
  endtask

  task automatic check_result(input int group);
    if (result_group != group[7:0]) begin
      fail($sformatf("group %0d: result_group %0d", group, result_group));
    end
    for (int chain = 0; chain < 8; chain++) begin
      logic [35:0] got;
      logic [35:0] want;
      got = result_coef[72*chain +: 36];
      want = expected[group][36*chain +: 36];
      if (got != want || result_coef[72*chain+36 +: 36] != 36'd0) begin
        fail($sformatf("group %0d chain %0d: got I %0d Q %0d, model I %0d Q %0d", group, chain,
                       $signed(got[17:0]), $signed(got[35:18]), $signed(want[17:0]), $signed(want[35:18])));
      end
    end
  endtask

  // Solves one group. A positive cut_at resets the lane that many cycles after
  // load, and -1 resets it while the result waits; both abandon the group.
  task automatic run_group(input int group, input int cut_at, output int finished);
    int   cycles;
    int   hold_cycles;
    logic [575:0] held;

    finished = 0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
    if (!lane_idle || result_valid) begin
      fail($sformatf("group %0d: lane busy before load", group));
    end
    slice_data = slices[group];
    load_group = group[7:0];
    ref_chain = refs[group][2:0];
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    slice_data = noise();
    load_group = 8'($urandom());
    cycles = 1;
    if (lane_idle) begin
      fail($sformatf("group %0d: lane idle after load", group));
    end

    while (!result_valid) begin
      if (cycles == cut_at) begin
        hold_reset(8);
        return;
      end
      if (cycles > WATCHDOG) begin
        $fatal(1, "group %0d: no result after %0d cycles", group, cycles);
      end
      @(negedge clk);
      slice_data = noise();
      cycles++;
      if (lane_idle) begin
        fail($sformatf("group %0d: lane idle while solving", group));
      end
    end

    longest = (cycles > longest) ? cycles : longest;
    shortest = (cycles < shortest) ? cycles : shortest;
    if (cycles > GROUP_LIMIT) begin
      fail($sformatf("group %0d: %0d cycles from load to result", group, cycles));
    end
    check_result(group);

    // the result stays until taken, and the lane stays busy
    held = result_coef;
    hold_cycles = $urandom_range(0, 4);
    repeat (hold_cycles) begin
      @(negedge clk);
      if (!result_valid || lane_idle || result_coef != held) begin
        fail($sformatf("group %0d: result not held", group));
      end
    end
    if (cut_at < 0) begin
      hold_reset(8);
      return;
    end
    result_take = 1'b1;
    @(negedge clk);
    result_take = 1'b0;
    if (result_valid || !lane_idle) begin
      fail($sformatf("group %0d: lane not idle after take", group));
    end
    finished = 1;
  endtask

  initial begin
    int finished;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("groups=%d", groups) || groups < 1 || groups > MAX_GROUPS) begin
      $fatal(1, "no +groups=N within 1 to %0d", MAX_GROUPS);
    end
    $readmemh({folder, "/slices.hex"}, slices, 0, groups - 1);
    $readmemh({folder, "/refs.hex"}, refs, 0, groups - 1);
    $readmemh({folder, "/expect.hex"}, expected, 0, groups - 1);

    failures = 0;
    resets = 0;
    longest = 0;
    shortest = WATCHDOG;
    rst_n = 1'b0;
    load = 1'b0;
    load_group = 8'd0;
    slice_data = noise();
    ref_chain = 3'd0;
    result_take = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!lane_idle || result_valid) begin
      fail("lane not idle after the first reset");
    end

    for (int group = 0; group < groups; group++) begin
      // resets in the energy phase, in the sweeps and with a result waiting
      if (group == 3) begin
        run_group(group, 20, finished);
      end else if (group == 40) begin
        run_group(group, 200, finished);
      end else if (group == 41) begin
        run_group(group, -1, finished);
      end
      run_group(group, 0, finished);
      if (finished == 0) begin
        fail($sformatf("group %0d did not finish", group));
      end
      ref_chain = 3'($urandom());
    end

    $display("lane: %0d groups, %0d resets, %0d to %0d cycles from load to result", groups, resets,
             shortest, longest);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
