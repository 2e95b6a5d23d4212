// Testbench of rcal with two lanes in which every group is sent twice in a row, so that each lane solves it
`timescale 1ns/1ps

module paired_groups_tb;
  import rcal_model_pkg::*;
  import rcal_tb_pkg::*;

  localparam logic [11:0] CONFIG_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] NGROUPS_ADDR = 12'h014;
  localparam logic [11:0] REF_CHAIN_ADDR = 12'h018;
  localparam logic [11:0] TAP01_ADDR = 12'h01c;
  localparam logic [11:0] TAP2_ADDR = 12'h020;
  localparam logic [11:0] MEM_ADDR_ADDR = 12'h040;
  localparam logic [11:0] MEM_CMD_ADDR = 12'h044;
  localparam logic [11:0] MEM_DATA_ADDR = 12'h050;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_SWAP_PENDING = 1;
  localparam int STATUS_SOUNDING_COMPLETE = 2;
  localparam int STATUS_SET_VALID = 3;
  localparam int STATUS_ACTIVE_SET = 4;

  // h0 = 0.5, h1 = 0.2, h2 = 0.05 in Q2.14
  localparam taps_t SMOOTH_TAPS = '{h2: 16'sd819, h1: 16'sd3277, h0: 16'sd8192};

  // Clocks
  // aclk is clk divided by two, and each aclk rising edge falls on a clk
  // rising edge. The bench changes its inputs at falling clk edges only.
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // Ports
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic [63:0] meas_data = '0;
  logic [7:0]  meas_group = '0;
  logic [2:0]  meas_tx = '0;
  logic [1:0]  meas_beat = '0;

  logic        chest_valid = 1'b0;
  logic        chest_ready;
  logic [31:0] chest_data = '0;
  logic [2:0]  chest_chain = '0;
  logic [7:0]  chest_group = '0;
  logic        chest_last = 1'b0;

  logic        cal_valid;
  logic        cal_ready = 1'b0;
  logic [31:0] cal_data;
  logic [2:0]  cal_chain;
  logic [7:0]  cal_group;
  logic        cal_last;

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

  rcal dut (.*);

  // Reporting
  int    errors = 0;
  string stage = "power-up";

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0d: %s: %s", cycle, stage, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  longint watchdog_cycles = 100000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end within %0d clk cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // Streams
  // Every transfer is decided at a falling clk edge, after the bench has
  // driven its inputs, and takes place at the rising edge that follows.
  // Measurement beats and estimates leave their queues in order, cal_ready is
  // low about one cycle in four, and each calibrated value is compared with
  // the value that the bench expected for its estimate.
  typedef struct packed {
    logic [7:0]  group;
    logic [2:0]  tx;
    logic [1:0]  beat;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  chain;
    logic [7:0]  group;
    logic        last;
    logic [31:0] expected;
  } estimate_t;

  beat_t     beats [$];
  estimate_t estimates [$];
  estimate_t in_flight [$];
  bit        meas_taking = 1'b0;
  bit        chest_taking = 1'b0;
  int        values_compared = 0;
  int        words_compared = 0;

  always @(negedge clk) begin
    if (meas_taking) begin
      void'(beats.pop_front());
      meas_valid = 1'b0;
    end
    if (!meas_valid && beats.size() > 0) begin
      meas_group = beats[0].group;
      meas_tx = beats[0].tx;
      meas_beat = beats[0].beat;
      meas_data = beats[0].data;
      meas_valid = 1'b1;
    end
    meas_taking = meas_valid && meas_ready;

    if (chest_taking) begin
      in_flight.push_back(estimates.pop_front());
      chest_valid = 1'b0;
    end
    if (!chest_valid && estimates.size() > 0) begin
      chest_data = estimates[0].data;
      chest_chain = estimates[0].chain;
      chest_group = estimates[0].group;
      chest_last = estimates[0].last;
      chest_valid = 1'b1;
    end
    chest_taking = chest_valid && chest_ready;

    cal_ready = $urandom_range(0, 3) != 0;
    if (cal_valid && cal_ready && rst_n) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("cal value %h of chain %0d group %0d with no estimate in flight", cal_data, cal_chain,
                       cal_group));
      end else begin
        estimate_t value;
        value = in_flight.pop_front();
        if (cal_data !== value.expected || cal_chain !== value.chain || cal_group !== value.group
            || cal_last !== value.last) begin
          fail($sformatf("cal value %h chain %0d group %0d last %b, expected %h chain %0d group %0d last %b",
                         cal_data, cal_chain, cal_group, cal_last, value.expected, value.chain, value.group,
                         value.last));
        end
        values_compared++;
      end
    end
  end

  // AXI master
  // One process serves every access, so the handshakes are built once. The
  // inputs change at a falling clk edge, and a handshake is sampled at the
  // falling edge before a rising aclk edge.
  typedef enum {WRITE, READ} access_t;

  access_t     access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  access_response;
  bit          access_pending = 1'b0;

  task automatic before_aclk_edge();
    @(negedge clk);
    while (aclk) begin
      @(negedge clk);
    end
  endtask

  initial begin : axi_master
    forever begin
      bit address_open;
      bit data_open;
      bit response_open;
      int waited;
      wait (access_pending);
      before_aclk_edge();
      address_open = 1'b1;
      data_open = (access_kind == WRITE);
      response_open = 1'b1;
      s_axi_awaddr = access_address;
      s_axi_araddr = access_address;
      s_axi_wdata = access_data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = (access_kind == WRITE);
      s_axi_wvalid = (access_kind == WRITE);
      s_axi_bready = (access_kind == WRITE);
      s_axi_arvalid = (access_kind == READ);
      s_axi_rready = (access_kind == READ);
      access_response = 2'bxx;
      waited = 0;
      while (response_open && waited < 100) begin
        bit address_taken;
        bit data_taken;
        bit response_taken;
        address_taken = (s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready);
        data_taken = s_axi_wvalid && s_axi_wready;
        response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
        if (response_taken) begin
          access_response = (access_kind == WRITE) ? s_axi_bresp : s_axi_rresp;
          access_data = s_axi_rdata;
        end
        @(negedge clk);
        if (address_taken) begin
          address_open = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (data_taken) begin
          data_open = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (response_taken) begin
          response_open = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
        before_aclk_edge();
        waited++;
      end
      if (response_open || address_open || data_open) begin
        fail($sformatf("access to %03h not completed in %0d aclk cycles", access_address, waited));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
      access_pending = 1'b0;
    end
  end

  task automatic access(input access_t kind, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    if (access_response !== 2'b00) begin
      fail($sformatf("%s of %03h answered %b", (kind == WRITE) ? "write" : "read", address, access_response));
    end
    read_data = access_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(WRITE, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    access(READ, address, 32'h0, data);
  endtask

  // Indirect read of one memory word
  task automatic mem_read(input int select, input int address, output logic [127:0] word);
    reg_write(MEM_ADDR_ADDR, {19'd0, 5'(select), 8'(address)});
    reg_write(MEM_CMD_ADDR, 32'h1);
    for (int part = 0; part < 4; part++) begin
      reg_read(MEM_DATA_ADDR + 12'(4 * part), word[32 * part +: 32]);
    end
  endtask

  // Soundings
  // The model's solver is large and the simulator inlines functions into
  // every caller, so the expected set is computed in one function kept out
  // of line.
  group_words_t words [MAX_GROUPS];
  coef_word_t   expected [MAX_GROUPS];

  function automatic void solve_expected(input group_words_t sounding [MAX_GROUPS], input int count,
                                         input int ref_chain, input taps_t taps,
                                         output coef_word_t set_words [MAX_GROUPS]);
    /* verilator no_inline_task */
    lane_result_t results [MAX_GROUPS];
    for (int group = 0; group < count; group++) begin
      results[group] = solve_group(sounding[group], ref_chain);
    end
    for (int group = 0; group < count; group++) begin
      set_words[group] = smooth_group(results, count, taps, group);
    end
  endfunction

  // No other chain reaches the receiver, so its received energy is zero.
  function automatic group_words_t mute_receiver(input group_words_t group, input int receiver);
    group_words_t result;
    result = group;
    for (int tx = 0; tx < CHAINS; tx++) begin
      if (tx != receiver) begin
        result = set_slot(result, tx, slot_of_receiver(tx, receiver), 32'h0);
      end
    end
    return result;
  endfunction

  function automatic group_words_t random_parts(input int low, input int high, input int exponent_low,
                                                input int exponent_high);
    group_words_t group;
    group = '0;
    for (int tx = 0; tx < CHAINS; tx++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int part_i;
        int part_q;
        part_i = random_range(low, high);
        part_q = random_range(low, high);
        group = set_slot(group, tx, slot, {part_q[15:0], part_i[15:0]});
      end
      group = set_slot(group, tx, 7, (random_word() & 32'hffff_fff0) | 32'(random_range(exponent_low, exponent_high)));
    end
    return group;
  endfunction

  // Corners of the solver arithmetic
  function automatic group_words_t corner_group(input int kind);
    group_words_t group;
    case (kind)
      // chain 5 hears nobody
      0: group = mute_receiver(channel_group(random_channel(2, 8, 1.0)), 5);
      // silence, with any exponents
      1: group = random_parts(0, 0, 0, 15);
      // full scale, exponents 0 and 15
      2: begin
        group = '0;
        for (int tx = 0; tx < CHAINS; tx++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            logic [15:0] part_i;
            logic [15:0] part_q;
            part_i = random_chance(50) ? 16'h8000 : 16'h7fff;
            part_q = random_chance(50) ? 16'h8000 : 16'h7fff;
            group = set_slot(group, tx, slot, {part_q, part_i});
          end
          group = set_slot(group, tx, 7, (tx % 3 == 0) ? 32'hf : 32'h0);
        end
      end
      // energies far below 2^13
      3: group = random_parts(-2, 2, 4, 4);
      // chain 3 hears almost nothing but is heard well, so Y and c saturate
      4: begin
        group = random_parts(-30000, 30000, 6, 6);
        for (int tx = 0; tx < CHAINS; tx++) begin
          if (tx != 3) begin
            group = set_slot(group, tx, slot_of_receiver(tx, 3),
                             {16'(random_range(-3, 3)), 16'(random_range(-3, 3))});
          end
        end
      end
      // the widest exponent spread
      5: begin
        group = random_parts(-20000, 20000, 0, 0);
        for (int tx = 0; tx < CHAINS; tx++) begin
          group = set_slot(group, tx, 7, (tx % 2 == 0) ? 32'hf : 32'h0);
        end
      end
      // powers of two on the I axis, where the reciprocal clamps
      6: begin
        group = '0;
        for (int tx = 0; tx < CHAINS; tx++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            int power;
            power = 1 << random_range(0, 14);
            group = set_slot(group, tx, slot, {16'h0, 16'(random_chance(50) ? power : -power)});
          end
          group = set_slot(group, tx, 7, 32'h3);
        end
      end
      default: group = random_words_group();
    endcase
    return group;
  endfunction

  // Updates of a run
  // Each sounding is built in pairs of equal groups. The lanes take groups
  // in turn, the lowest idle lane first, and solve a group in a fixed time,
  // so lane 0 takes the even groups and lane 1 the odd ones. The checks do
  // not rely on that order: both groups of a pair must come out right.
  typedef struct {
    int    first;
    int    count;
    int    ref_chain;
    taps_t taps;
  } update_t;

  update_t plan [$];

  // Odd reference chains with a silent receiver just below them. A lane
  // finds a chain's energy by the chain's position among the reference's
  // neighbours, and for the chain just below an odd reference a position one
  // too low makes the lane sweep a silent chain or skip a live one.
  task automatic plan_odd_reference();
    for (int index = 0; index < 4; index++) begin
      int ref_chain;
      int below;
      group_words_t near_group;
      group_words_t far_group;
      ref_chain = 2 * index + 1;
      below = (ref_chain >= 2) ? ref_chain - 2 : ref_chain - 1;
      near_group = mute_receiver(channel_group(random_channel(0, 6, 1.0)), ref_chain - 1);
      far_group = mute_receiver(channel_group(random_channel(0, 6, 1.0)), below);
      words[4 * index + 4] = near_group;
      words[4 * index + 5] = near_group;
      words[4 * index + 6] = far_group;
      words[4 * index + 7] = far_group;
      plan.push_back('{first: 4 * index + 4, count: 4, ref_chain: ref_chain, taps: RESET_TAPS});
    end
  endtask

  task automatic plan_corners();
    for (int kind = 0; kind < 8; kind++) begin
      group_words_t group;
      group = corner_group(kind);
      words[2 * kind] = group;
      words[2 * kind + 1] = group;
    end
    plan.push_back('{first: 0, count: 16, ref_chain: 7, taps: RESET_TAPS});
    plan.push_back('{first: 0, count: 16, ref_chain: 0, taps: SMOOTH_TAPS});
  endtask

  // One update: configuration, the sounding, the start, the swap, the
  // coefficient words read back, and estimates of every group through the
  // new set.
  task automatic run_update(input int index, input update_t update);
    logic [31:0] status;
    logic [127:0] word;
    int polls;
    int waited;
    int active;

    stage = $sformatf("update %0d (%0d groups, reference chain %0d)", index, update.count, update.ref_chain);
    for (int group = 0; group < update.count; group++) begin
      words[group] = words[update.first + group];
    end
    solve_expected(words, update.count, update.ref_chain, update.taps, expected);

    reg_write(NGROUPS_ADDR, 32'(update.count - 1));
    reg_write(REF_CHAIN_ADDR, 32'(update.ref_chain));
    reg_write(TAP01_ADDR, {update.taps.h1, update.taps.h0});
    reg_write(TAP2_ADDR, {16'd0, update.taps.h2});

    for (int group = 0; group < update.count; group++) begin
      for (int tx = 0; tx < CHAINS; tx++) begin
        for (int beat = 0; beat < 4; beat++) begin
          beats.push_back('{group: 8'(group), tx: 3'(tx), beat: 2'(beat), data: beat_data(words[group], tx, beat)});
        end
      end
    end
    waited = 0;
    while ((beats.size() > 0 || meas_valid) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (beats.size() > 0 || meas_valid) begin
      fail($sformatf("%0d measurement beats not taken", beats.size()));
    end

    polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while (!status[STATUS_SOUNDING_COMPLETE] && polls < 20);
    if (!status[STATUS_SOUNDING_COMPLETE]) begin
      fail($sformatf("sounding of %0d groups not complete, STATUS %h", update.count, status));
    end

    reg_write(CTRL_ADDR, 32'h1);
    waited = 0;
    while (!irq && waited < 400 * update.count + 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!irq) begin
      fail($sformatf("no DONE within %0d cycles", waited));
    end
    reg_read(IRQ_STATUS_ADDR, status);
    if (!status[0]) begin
      fail($sformatf("IRQ_STATUS %h, expected DONE", status));
    end
    reg_write(IRQ_STATUS_ADDR, 32'h3);

    polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while ((status[STATUS_BUSY] || status[STATUS_SWAP_PENDING]) && polls < 50);
    if (status[STATUS_BUSY] || status[STATUS_SWAP_PENDING] || !status[STATUS_SET_VALID]
        || status[15:8] != 8'(update.count - 1)) begin
      fail($sformatf("STATUS %h after the update of %0d groups", status, update.count));
    end
    active = int'(status[STATUS_ACTIVE_SET]);

    for (int group = 0; group < update.count; group++) begin
      for (int half = 0; half < 2; half++) begin
        mem_read(16 + 2 * active + half, group, word);
        words_compared++;
        if (word !== expected[group][128 * half +: 128]) begin
          fail($sformatf("group %0d, chains %0d to %0d: coefficient word %h, expected %h", group, 4 * half,
                         4 * half + 3, word, expected[group][128 * half +: 128]));
        end
      end
    end

    // the group after the last passes unscaled
    for (int group = 0; group <= update.count; group++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [31:0] value;
        logic [31:0] coefficient;
        value = random_word();
        coefficient = (group < update.count) ? coef_of_chain(expected[group], chain) : 32'h0;
        estimates.push_back('{data: value, chain: 3'(chain), group: 8'(group), last: (chain == CHAINS - 1),
                              expected: expected_cal(value, 1'b1, update.count, group, coefficient)});
      end
    end
    waited = 0;
    while ((estimates.size() > 0 || in_flight.size() > 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (estimates.size() > 0 || in_flight.size() > 0) begin
      fail($sformatf("%0d estimate values not delivered", estimates.size() + in_flight.size()));
    end
  endtask

  // Run
  initial begin : run
    string       test;
    int          seed;
    logic [31:0] config_word;

    test = "odd_reference";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random(longint'(seed));

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);

    reg_read(CONFIG_ADDR, config_word);
    if (config_word[3:0] != 4'd2) begin
      fail($sformatf("CONFIG %h: this bench is for the block with two lanes", config_word));
    end
    reg_write(IRQ_ENABLE_ADDR, 32'h1);

    case (test)
      "odd_reference": plan_odd_reference();
      "corners": plan_corners();
      default: fail($sformatf("unknown test %s", test));
    endcase

    foreach (plan[index]) begin
      run_update(index, plan[index]);
    end

    stage = "end";
    if (values_compared == 0 || words_compared == 0) begin
      fail("nothing was compared");
    end
    $display("%s: %0d updates, %0d coefficient words and %0d calibrated values compared", test, plan.size(),
             words_compared, values_compared);
    finish_bench();
  end

endmodule
