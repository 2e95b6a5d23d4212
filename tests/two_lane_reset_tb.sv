// Unit test of rst_n and aresetn alone in mid-traffic with both lanes busy, on the block with RCAL_LANES=2
`timescale 1ns/1ps

module two_lane_reset_tb;

  import rcal_model_pkg::*;

  localparam realtime HALF_PERIOD = 0.625;
  localparam int GROUPS = 6;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int ACLK_RESET_CYCLES = 8;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] NGROUPS = 12'h014;
  localparam logic [11:0] REF_CHAIN = 12'h018;
  localparam logic [11:0] TAP01 = 12'h01c;
  localparam logic [11:0] TAP2 = 12'h020;
  localparam logic [11:0] MEM_ADDR = 12'h040;
  localparam logic [11:0] MEM_CMD = 12'h044;
  localparam logic [11:0] MEM_DATA0 = 12'h050;

  // Clocks and resets
  // aclk is clk divided by two. A blocking toggle lets aclk rise in the same
  // step as clk, before any register of either domain updates. The bench
  // drives its inputs at falling clk edges, samples the handshakes a little
  // later, and moves the resets a little after a rising edge, so that none
  // of these meet in one time step.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  int clk_edges = 0;
  int aclk_edges = 0;

  always @(posedge clk) begin
    aclk = !aclk;
    clk_edges++;
    if (aclk) begin
      aclk_edges++;
    end
  end

  // Ports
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

  rcal u_rcal (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
    .meas_data     (meas_data),
    .meas_group    (meas_group),
    .meas_tx       (meas_tx),
    .meas_beat     (meas_beat),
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
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  int errors = 0;
  string stage = "power-up";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s: %s", $realtime, stage, message);
  endtask

  // Soundings
  // Random measurements with exponents up to 10, so that the lanes have work
  // of every kind. A sounding's expected coefficient set comes from the
  // model. The simulator inlines every task into each of its callers and the
  // model's solver is large, so the solver and the random group are
  // functions kept out of line, and the check of a set and the AXI master
  // each run in one process that takes its arguments from the caller.
  group_words_t soundings [10][GROUPS];

  function automatic group_words_t random_group();
    /* verilator no_inline_task */
    group_words_t group;
    group = '0;
    for (int tx = 0; tx < CHAINS; tx++) begin
      int bits;
      bits = $urandom_range(4, 15);
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [15:0] part_i;
        logic [15:0] part_q;
        part_i = 16'($signed($urandom_range(0, (1 << (bits + 1)) - 1)) - (1 << bits));
        part_q = 16'($signed($urandom_range(0, (1 << (bits + 1)) - 1)) - (1 << bits));
        group = set_slot(group, tx, slot, {part_q, part_i});
      end
      group = set_slot(group, tx, 7, 32'($urandom_range(0, 10)));
    end
    return group;
  endfunction

  function automatic void expected_set(input group_words_t words [MAX_GROUPS], input int count, input int ref_chain,
                                       input taps_t taps, output coef_word_t set_words [MAX_GROUPS]);
    /* verilator no_inline_task */
    lane_result_t values [MAX_GROUPS];
    for (int group = 0; group < count; group++) begin
      values[group] = solve_group(words[group], ref_chain);
    end
    for (int group = 0; group < count; group++) begin
      set_words[group] = smooth_group(values, count, taps, group);
    end
  endfunction

  task automatic make_sounding(input int index);
    for (int group = 0; group < GROUPS; group++) begin
      soundings[index][group] = random_group();
    end
  endtask

  // Coefficient memory words, read straight from the memory models
  function automatic logic [127:0] coef_memory(input int memory, input int group);
    case (memory)
      0: return u_rcal.u_coef.g_mem[0].u_sram.u_macro.mem[group];
      1: return u_rcal.u_coef.g_mem[1].u_sram.u_macro.mem[group];
      2: return u_rcal.u_coef.g_mem[2].u_sram.u_macro.mem[group];
      default: return u_rcal.u_coef.g_mem[3].u_sram.u_macro.mem[group];
    endcase
  endfunction

  function automatic coef_word_t active_word(input int group);
    int set;
    set = int'(u_rcal.u_coef.active_set);
    return {coef_memory(2 * set + 1, group), coef_memory(2 * set, group)};
  endfunction

  int    check_index;
  int    check_ref;
  taps_t check_taps;
  string check_what;
  bit    check_pending = 1'b0;

  initial begin
    group_words_t words [MAX_GROUPS];
    coef_word_t   expected [MAX_GROUPS];
    forever begin
      int bad;
      wait (check_pending);
      for (int group = 0; group < GROUPS; group++) begin
        words[group] = soundings[check_index][group];
      end
      expected_set(words, GROUPS, check_ref, check_taps, expected);
      bad = 0;
      for (int group = 0; group < GROUPS; group++) begin
        if (active_word(group) !== expected[group]) begin
          bad++;
          if (bad <= 2) begin
            fail($sformatf("%s: group %0d of the active set is %h, expected %h", check_what, group,
                           active_word(group), expected[group]));
          end
        end
      end
      check_pending = 1'b0;
    end
  end

  task automatic check_active_set(input int index, input int ref_chain, input taps_t taps, input string what);
    check_index = index;
    check_ref = ref_chain;
    check_taps = taps;
    check_what = what;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  // Measurement stream
  // Beats leave a queue at one a cycle while meas_ready allows. With
  // traffic_on an empty queue is refilled with words of random groups above
  // N, which are written at any time. With word_pause set the stream stops
  // after the odd beat of a word, so that a reset can meet it between two
  // words.
  typedef struct packed {
    logic [7:0]  group;
    logic [2:0]  tx;
    logic [1:0]  beat;
    logic [63:0] data;
  } beat_t;

  beat_t beats [$];
  bit    word_pause = 1'b0;
  bit    traffic_on = 1'b0;
  bit    meas_taking = 1'b0;
  beat_t meas_offered;
  int    meas_taken_edges [$];
  beat_t meas_taken [$];

  task automatic queue_sounding(input int index, input int first_group, input int last_group);
    for (int group = first_group; group <= last_group; group++) begin
      group_words_t words;
      words = soundings[index][group];
      for (int tx = 0; tx < CHAINS; tx++) begin
        for (int beat = 0; beat < 4; beat++) begin
          beat_t next;
          next.group = 8'(group);
          next.tx = 3'(tx);
          next.beat = 2'(beat);
          next.data = beat_data(words, tx, beat);
          beats.push_back(next);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (meas_valid && meas_taking) begin
      meas_valid = 1'b0;
    end
    if (beats.size() == 0 && traffic_on) begin
      beat_t next;
      next.group = 8'($urandom_range(GROUPS + 10, GROUPS + 40));
      next.tx = 3'($urandom());
      next.beat = 2'(2 * $urandom_range(0, 1));
      next.data = {$urandom(), $urandom()};
      beats.push_back(next);
      next.beat = next.beat + 2'd1;
      next.data = {$urandom(), $urandom()};
      beats.push_back(next);
    end
    if (!meas_valid && beats.size() > 0 && !(word_pause && !beats[0].beat[0])) begin
      meas_offered = beats.pop_front();
      meas_group = meas_offered.group;
      meas_tx = meas_offered.tx;
      meas_beat = meas_offered.beat;
      meas_data = meas_offered.data;
      meas_valid = 1'b1;
    end
  end

  task automatic wait_stream_empty(input int limit);
    int cycles;
    cycles = 0;
    while ((beats.size() > 0 || meas_valid) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (beats.size() > 0 || meas_valid) begin
      fail($sformatf("%0d beats not taken in %0d cycles", beats.size() + meas_valid, limit));
    end
  endtask

  // Estimate stream and scoreboard
  // Every value is an estimate of its own (chest_last high), so a swap never
  // waits. A value's expected output uses the set that is active when it is
  // taken. Around a swap the data is not compared, only the order, chain,
  // group and last bit. cal_ready is low one cycle in four.
  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  chain;
    logic [7:0]  group;
    bit          checked;
  } estimate_t;

  bit        estimates_on = 1'b0;
  bit        chest_taking = 1'b0;
  bit        cal_taking = 1'b0;
  estimate_t expected_out [$];
  int        chest_taken_edges [$];
  int        cal_taken_edges [$];
  int        swap_edge = -100;
  int        estimates_compared = 0;

  always @(negedge clk) begin
    if (chest_valid && chest_taking) begin
      chest_valid = 1'b0;
    end
    if (!chest_valid && estimates_on) begin
      chest_data = $urandom();
      chest_chain = 3'($urandom());
      chest_group = 8'($urandom_range(0, GROUPS + 2));
      chest_last = 1'b1;
      chest_valid = 1'b1;
    end
    cal_ready = ($urandom_range(0, 3) != 0);
  end

  function automatic logic [31:0] coefficient_of(input int chain, input int group);
    int set;
    logic [127:0] word;
    set = int'(u_rcal.u_coef.active_set);
    word = coef_memory(2 * set + chain / 4, group);
    return word[32 * (chain % 4) +: 32];
  endfunction

  // Handshake monitor
  // Sampled after the bench has driven its inputs for the coming rising
  // edge. Each list holds the clk edges (or aclk edges for AXI) at which a
  // transfer is made.
  int axi_edges [$];
  string axi_kinds [$];

  always @(negedge clk) begin
    #0.1;
    meas_taking = meas_valid && meas_ready;
    chest_taking = chest_valid && chest_ready;
    cal_taking = cal_valid && cal_ready;
    if (u_rcal.u_coef.swapped || u_rcal.u_coef.swap_pending) begin
      swap_edge = clk_edges + 1;
    end
    if (meas_taking) begin
      meas_taken_edges.push_back(clk_edges + 1);
      meas_taken.push_back(meas_offered);
    end
    if (chest_taking) begin
      estimate_t value;
      value.chain = chest_chain;
      value.group = chest_group;
      value.checked = (clk_edges + 1 - swap_edge) > 3;
      value.data = expected_cal(chest_data, u_rcal.u_coef.active_valid, int'(u_rcal.u_coef.active_n_m1) + 1,
                                int'(chest_group), coefficient_of(int'(chest_chain), int'(chest_group)));
      expected_out.push_back(value);
      chest_taken_edges.push_back(clk_edges + 1);
    end
    if (cal_taking) begin
      cal_taken_edges.push_back(clk_edges + 1);
      if (expected_out.size() == 0) begin
        fail($sformatf("cal value %h of chain %0d group %0d with no estimate inside", cal_data, cal_chain,
                       cal_group));
      end else begin
        estimate_t value;
        value = expected_out.pop_front();
        if (cal_chain !== value.chain || cal_group !== value.group || cal_last !== 1'b1
            || (value.checked && cal_data !== value.data)) begin
          fail($sformatf("cal value %h chain %0d group %0d last %b, expected %h chain %0d group %0d%s", cal_data,
                         cal_chain, cal_group, cal_last, value.data, value.chain, value.group,
                         value.checked ? "" : " (data not compared)"));
        end
        if (value.checked) begin
          estimates_compared++;
        end
      end
    end
    if (!aclk) begin
      if (s_axi_awvalid && s_axi_awready) begin
        axi_edges.push_back(aclk_edges + 1);
        axi_kinds.push_back("AW");
      end
      if (s_axi_wvalid && s_axi_wready) begin
        axi_edges.push_back(aclk_edges + 1);
        axi_kinds.push_back("W");
      end
      if (s_axi_bvalid && s_axi_bready) begin
        axi_edges.push_back(aclk_edges + 1);
        axi_kinds.push_back("B");
      end
      if (s_axi_arvalid && s_axi_arready) begin
        axi_edges.push_back(aclk_edges + 1);
        axi_kinds.push_back("AR");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        axi_edges.push_back(aclk_edges + 1);
        axi_kinds.push_back("R");
      end
    end
  end

  // Loads of the lanes, for the lane that takes each group
  int load_lane [$];
  int load_group [$];

  for (genvar lane = 0; lane < 2; lane++) begin : g_load
    always @(negedge clk) begin
      if (u_rcal.load[lane]) begin
        load_lane.push_back(lane);
        load_group.push_back(int'(u_rcal.load_group));
      end
    end
  end

  // AXI master
  // One process serves every transaction. Inputs change at a falling clk
  // edge and are sampled at the next rising aclk edge. An address-only write
  // leaves after its AW handshake and never sends its data, as a master cut
  // off by aresetn would. A write asked for in a reset starts at once and is
  // offered until the slave takes it.
  typedef enum {WRITE, READ, ADDRESS_ONLY, OFFER_NOW} access_t;

  access_t     access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  access_response;
  bit          access_pending = 1'b0;

  task automatic aclk_period();
    repeat (2) @(negedge clk);
  endtask

  task automatic serve_write();
    bit aw_done;
    bit w_done;
    int cycles;
    aw_done = 1'b0;
    w_done = (access_kind == ADDRESS_ONLY);
    s_axi_awaddr = access_address;
    s_axi_wdata = access_data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = !w_done;
    if (aclk) begin
      @(negedge clk);
    end
    cycles = 0;
    while (!(aw_done && w_done)) begin
      bit aw_taken;
      bit w_taken;
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      aclk_period();
      aw_done = aw_done || aw_taken;
      w_done = w_done || w_taken;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      cycles++;
      if (cycles > 40) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        fail($sformatf("write to %03h not taken", access_address));
        access_response = 2'bxx;
        return;
      end
    end
    if (access_kind == ADDRESS_ONLY) begin
      return;
    end
    s_axi_bready = 1'b1;
    cycles = 0;
    while (!s_axi_bvalid && cycles < 40) begin
      aclk_period();
      cycles++;
    end
    access_response = s_axi_bvalid ? s_axi_bresp : 2'bxx;
    aclk_period();
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read();
    int cycles;
    s_axi_araddr = access_address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    while (!s_axi_arready && cycles < 40) begin
      aclk_period();
      cycles++;
    end
    aclk_period();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cycles = 0;
    while (!s_axi_rvalid && cycles < 40) begin
      aclk_period();
      cycles++;
    end
    access_data = s_axi_rdata;
    access_response = s_axi_rvalid ? s_axi_rresp : 2'bxx;
    aclk_period();
    s_axi_rready = 1'b0;
  endtask

  initial begin
    forever begin
      wait (access_pending);
      if (access_kind != OFFER_NOW) begin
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
    if (access_response !== OKAY) begin
      fail($sformatf("write of %h to %03h answered %b", data, address, access_response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    access(READ, address, 32'd0);
    data = access_data;
    if (access_response !== OKAY) begin
      fail($sformatf("read of %03h answered %b", address, access_response));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: %03h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic memory_read(input int select, input int address, output logic [127:0] word);
    logic [31:0] data;
    axi_write(MEM_ADDR, {19'd0, 5'(select), 8'(address)});
    axi_write(MEM_CMD, 32'h1);
    for (int index = 0; index < 4; index++) begin
      axi_read(MEM_DATA0 + 12'(4 * index), data);
      word[32 * index +: 32] = data;
    end
  endtask

  // Settings and updates
  taps_t taps_now;
  int    ref_now;

  task automatic configure(input int ref_chain, input taps_t taps);
    axi_write(NGROUPS, GROUPS - 1);
    axi_write(REF_CHAIN, 32'(ref_chain));
    axi_write(TAP01, {taps.h1, taps.h0});
    axi_write(TAP2, {16'd0, taps.h2});
    taps_now = taps;
    ref_now = ref_chain;
  endtask

  function automatic taps_t random_taps();
    taps_t taps;
    taps.h0 = 16'sd8192 + 16'($urandom_range(0, 4095));
    taps.h1 = 16'($urandom_range(0, 4095));
    taps.h2 = 16'($urandom_range(0, 2047));
    return taps;
  endfunction

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input int limit,
                             input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      axi_read(STATUS, data);
      polls++;
    end while ((data & mask) !== expected && polls < limit);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: STATUS %h after %0d reads, expected %h under mask %h", what, data, polls, expected, mask));
    end
  endtask

  // Both lanes busy
  // Waits until one lane has held a finished result for four cycles while
  // the other solves. That happens while the smoother filters a group.
  task automatic wait_lanes_busy(input string what);
    int cycles;
    int held;
    logic [1:0] idle;
    logic [1:0] valid;
    cycles = 0;
    held = 0;
    do begin
      @(negedge clk);
      cycles++;
      idle = {u_rcal.g_lane[1].u_lane.lane_idle, u_rcal.g_lane[0].u_lane.lane_idle};
      valid = {u_rcal.g_lane[1].u_lane.result_valid, u_rcal.g_lane[0].u_lane.result_valid};
      held = (idle == 2'b00 && (valid == 2'b01 || valid == 2'b10)) ? held + 1 : 0;
    end while (held < 4 && cycles < 3000);
    if (held < 4) begin
      fail($sformatf("%s: the lanes were never busy with one result waiting", what));
    end else begin
      $display("%s: at clk edge %0d lane %0d has held the result of group %0d for %0d cycles, the other lane solves",
               what, clk_edges, valid[1] ? 1 : 0,
               valid[1] ? u_rcal.g_lane[1].u_lane.result_group : u_rcal.g_lane[0].u_lane.result_group, held);
    end
  endtask

  function automatic string edge_list(input int edges [$], input int first, input int last);
    string text;
    text = "";
    foreach (edges[index]) begin
      if (edges[index] >= first && edges[index] <= last) begin
        text = {text, $sformatf(" %0d", edges[index])};
      end
    end
    return text;
  endfunction

  function automatic bit has_edge(input int edges [$], input int value);
    foreach (edges[index]) begin
      if (edges[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // rst_n alone
  // An update runs with both lanes busy and a start held, estimates flow, and
  // the stream is stopped between two words. rst_n falls for its minimum of
  // 8 cycles, and during it the stream offers the even beat of a word above
  // N and the estimate stream its next value. No measurement, estimate or
  // output transfer is made while the clk domain is in reset, from edge F+2
  // after the fall to edge R+4 after the rise, and the beat and the value
  // are taken at edge R+6, the first one that the ports allow. Afterwards
  // the lanes are idle with no result, STATUS and IRQ_STATUS read their reset
  // values, the registers keep their settings, the memories keep their words,
  // no set is active so estimates pass unscaled, the word that the first beat
  // began is written, and a new sounding and START solve on both lanes.
  task automatic clk_reset_case();
    int           fall_edge;
    int           rise_edge;
    int           word_group;
    int           word_chain;
    beat_t        first_even;
    beat_t        first_odd;
    logic [127:0] word;
    logic [127:0] kept_bank;
    coef_word_t   kept_set [GROUPS];
    int           kept_set_index;

    stage = "rst_n alone";
    axi_write(IRQ_STATUS, 32'hf);
    make_sounding(1);
    queue_sounding(1, 0, GROUPS - 1);
    wait_stream_empty(2000);
    axi_write(CTRL, 32'h1);
    poll_status(32'h27, 32'h01, 10, "the update runs");
    axi_write(CTRL, 32'h1);
    poll_status(32'h27, 32'h21, 10, "a start is held");
    kept_set_index = int'(u_rcal.u_coef.active_set);
    for (int group = 0; group < GROUPS; group++) begin
      kept_set[group] = {coef_memory(2 * kept_set_index + 1, group), coef_memory(2 * kept_set_index, group)};
    end
    kept_bank = bank_word(soundings[1][GROUPS - 1], 2 * 3 + 1);

    // Traffic of words above N while the lanes work
    traffic_on = 1'b1;
    wait_lanes_busy(stage);
    word_pause = 1'b1;
    repeat (3) @(negedge clk);
    if (meas_valid) begin
      fail("the stream did not stop between two words");
    end

    // Reset
    // The word offered in the reset goes to a group that the traffic never
    // writes.
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    fall_edge = clk_edges;
    beats[0].group = 8'(GROUPS + 5);
    beats[1].group = 8'(GROUPS + 5);
    first_even = beats[0];
    first_odd = beats[1];
    word_group = int'(first_even.group);
    word_chain = int'(first_even.tx);
    expected_out.delete();
    @(negedge clk);
    word_pause = 1'b0;
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    rise_edge = clk_edges;
    repeat (12) @(negedge clk);

    // Transfers around the reset
    if (edge_list(meas_taken_edges, fall_edge + 2, rise_edge + 5) != ""
        || edge_list(chest_taken_edges, fall_edge + 2, rise_edge + 5) != ""
        || edge_list(cal_taken_edges, fall_edge + 2, rise_edge + 5) != "") begin
      fail($sformatf("transfers in reset (edges F+2 = %0d to R+5 = %0d): beats at%s, estimates at%s, outputs at%s",
                     fall_edge + 2, rise_edge + 5, edge_list(meas_taken_edges, fall_edge + 2, rise_edge + 5),
                     edge_list(chest_taken_edges, fall_edge + 2, rise_edge + 5),
                     edge_list(cal_taken_edges, fall_edge + 2, rise_edge + 5)));
    end
    if (!has_edge(meas_taken_edges, rise_edge + 6) || !has_edge(chest_taken_edges, rise_edge + 6)) begin
      fail($sformatf("first transfers after the reset: beats at%s, estimates at%s, expected both at R+6 = %0d",
                     edge_list(meas_taken_edges, rise_edge, rise_edge + 12),
                     edge_list(chest_taken_edges, rise_edge, rise_edge + 12), rise_edge + 6));
    end
    foreach (meas_taken_edges[index]) begin
      if (meas_taken_edges[index] == rise_edge + 6 && meas_taken[index] != first_even) begin
        fail("the beat taken at R+6 is not the one offered in the reset");
      end
    end
    $display("%s: rst_n fell after clk edge F = %0d and rose after R = %0d; first beats at%s, first estimates at%s",
             stage, fall_edge, rise_edge, edge_list(meas_taken_edges, fall_edge - 2, rise_edge + 8),
             edge_list(chest_taken_edges, fall_edge - 2, rise_edge + 8));

    // Lanes and status
    for (int lane = 0; lane < 2; lane++) begin
      logic idle;
      logic valid;
      idle = (lane == 0) ? u_rcal.g_lane[0].u_lane.lane_idle : u_rcal.g_lane[1].u_lane.lane_idle;
      valid = (lane == 0) ? u_rcal.g_lane[0].u_lane.result_valid : u_rcal.g_lane[1].u_lane.result_valid;
      if (idle !== 1'b1 || valid !== 1'b0) begin
        fail($sformatf("lane %0d after the reset: idle %b, result valid %b", lane, idle, valid));
      end
    end
    read_check(STATUS, 32'hffff_ffff, 32'h0, "STATUS reads the clk domain's reset values");
    read_check(IRQ_STATUS, 32'hf, 32'h0, "no event from the cut update or the dropped start");
    read_check(NGROUPS, 32'hff, GROUPS - 1, "NGROUPS kept");
    read_check(REF_CHAIN, 32'h7, 32'(ref_now), "REF_CHAIN kept");
    read_check(TAP01, 32'hffff_ffff, {taps_now.h1, taps_now.h0}, "TAP01 kept");
    read_check(TAP2, 32'hffff, {16'd0, taps_now.h2}, "TAP2 kept");
    read_check(IRQ_ENABLE, 32'hf, 32'hf, "IRQ_ENABLE kept");

    // Memories kept, and the word begun in the first cycle written
    traffic_on = 1'b0;
    wait_stream_empty(2000);
    for (int group = 0; group < GROUPS; group++) begin
      if ({coef_memory(2 * kept_set_index + 1, group), coef_memory(2 * kept_set_index, group)} !== kept_set[group]) begin
        fail($sformatf("word of group %0d in the set that was active changed over the reset", group));
      end
    end
    memory_read(2 * 3 + 1, GROUPS - 1, word);
    if (word !== kept_bank) begin
      fail($sformatf("bank 7 group %0d reads %h after the reset, the sounding wrote %h", GROUPS - 1, word,
                     kept_bank));
    end
    memory_read(2 * word_chain + int'(first_even.beat[1]), word_group, word);
    if (word !== {first_odd.data, first_even.data}) begin
      fail($sformatf("bank %0d group %0d reads %h, the beats offered in and after the reset make %h",
                     2 * word_chain + int'(first_even.beat[1]), word_group, word, {first_odd.data, first_even.data}));
    end

    // A new sounding; the held start was dropped, so nothing begins before START
    make_sounding(3);
    queue_sounding(3, 0, GROUPS - 1);
    wait_stream_empty(2000);
    repeat (20) @(negedge clk);
    read_check(STATUS, 32'h27, 32'h04, "complete sounding and nothing running after the reset");
    load_lane.delete();
    load_group.delete();
    axi_write(CTRL, 32'h1);
    poll_status(32'h0f, 32'h08, 400, "the update after the reset completes and swaps");
    if (load_lane.size() < 2 || load_lane[0] != 0 || load_group[0] != 0 || load_lane[1] != 1 || load_group[1] != 1) begin
      fail("the update after the reset did not hand groups 0 and 1 to lanes 0 and 1");
    end
    check_active_set(3, ref_now, taps_now, "update after the reset");
    read_check(IRQ_STATUS, 32'hf, 32'h3, "DONE and SWAPPED of the update after the reset");
    axi_write(IRQ_STATUS, 32'hf);
  endtask

  // aresetn alone
  // An update runs with both lanes busy and a start held, the next sounding
  // is on its way, estimates flow, and a write has made its address
  // handshake but not its data. aresetn falls for its minimum of 8 aclk
  // cycles, and a write of IRQ_ENABLE is offered from its third aclk cycle
  // on. A write offered in the first two can still be taken inside the slave
  // while the port already shows it not ready, and is then lost with the
  // reset, which is allowed but would hide the cut write's address. No AXI
  // transfer is made while the aclk domain is in reset, from aclk edge F+2
  // after the fall to R+4 after the rise, and the write is taken at aclk
  // edge R+6. The update completes with the settings of its start, the
  // registers hold their reset values, the cut write is lost, DONE and
  // SWAPPED are not raised and STATUS shows the new set, the held start
  // neither begins nor is refused, and estimates flow through the reset.
  task automatic aclk_reset_case();
    taps_t taps;
    int    ref_chain;
    int    fall_edge;
    int    rise_edge;
    int    clk_fall;
    int    clk_rise;
    bit    set_before;
    string transfers;

    stage = "aresetn alone";
    taps = random_taps();
    ref_chain = 5;
    configure(ref_chain, taps);
    make_sounding(4);
    queue_sounding(4, 0, GROUPS - 1);
    wait_stream_empty(2000);
    axi_write(CTRL, 32'h1);
    poll_status(32'h27, 32'h01, 10, "the update runs");
    axi_write(CTRL, 32'h1);
    poll_status(32'h27, 32'h21, 10, "a start is held");
    set_before = u_rcal.u_coef.active_set;
    make_sounding(5);
    queue_sounding(5, 0, GROUPS - 1);
    wait_lanes_busy(stage);
    access(ADDRESS_ONLY, NGROUPS, 32'd2);

    // Reset
    @(posedge clk);
    #0.2;
    aresetn = 1'b0;
    fall_edge = aclk_edges;
    clk_fall = clk_edges;
    fork
      begin
        repeat (6) @(negedge clk);
        access(OFFER_NOW, IRQ_ENABLE, 32'h5);
        if (access_response !== OKAY) begin
          fail($sformatf("the write offered in the reset was answered %b", access_response));
        end
      end
      begin
        repeat (2 * ACLK_RESET_CYCLES) @(posedge clk);
        #0.2;
        aresetn = 1'b1;
        rise_edge = aclk_edges;
        clk_rise = clk_edges;
      end
    join

    transfers = "";
    foreach (axi_edges[index]) begin
      if (axi_edges[index] >= fall_edge + 2 && axi_edges[index] <= rise_edge + 5) begin
        transfers = {transfers, $sformatf(" %s at %0d", axi_kinds[index], axi_edges[index])};
      end
    end
    if (transfers != "") begin
      fail($sformatf("AXI transfers in reset (aclk edges F+2 = %0d to R+5 = %0d):%s", fall_edge + 2, rise_edge + 5,
                     transfers));
    end
    transfers = "";
    foreach (axi_edges[index]) begin
      if (axi_edges[index] == rise_edge + 6) begin
        transfers = {transfers, " ", axi_kinds[index]};
      end
    end
    if (transfers != " AW W") begin
      fail($sformatf("at aclk edge R+6 = %0d the transfers are%s, expected AW and W", rise_edge + 6, transfers));
    end
    $display("%s: aresetn fell after aclk edge F = %0d and rose after R = %0d; the write offered in it was taken at%s",
             stage, fall_edge, rise_edge, transfers);
    if (edge_list(chest_taken_edges, clk_fall + 1, clk_rise) == ""
        || edge_list(cal_taken_edges, clk_fall + 1, clk_rise) == "") begin
      fail("no estimate passed while the aclk domain was in reset");
    end

    // The update completes with its own settings and is seen in STATUS only
    poll_status(32'h23, 32'h00, 400, "the update completes and the held start is gone");
    wait_stream_empty(2000);
    repeat (20) @(negedge clk);
    read_check(STATUS, 32'hff3f, {8'(GROUPS - 1), 2'b00, 1'b0, !set_before, 4'b1100},
               "STATUS shows the new set, a complete sounding and nothing held");
    read_check(IRQ_STATUS, 32'hf, 32'h0, "no DONE, SWAPPED or REFUSED after aresetn");
    if (irq !== 1'b0) begin
      fail("irq is high after aresetn");
    end
    check_active_set(4, ref_chain, taps, "update through aresetn");
    read_check(NGROUPS, 32'hff, 32'hff, "NGROUPS at its reset value, the cut write lost");
    read_check(REF_CHAIN, 32'h7, 32'h0, "REF_CHAIN at its reset value");
    read_check(TAP01, 32'hffff_ffff, 32'h0000_4000, "TAP01 at its reset value");
    read_check(TAP2, 32'hffff, 32'h0, "TAP2 at its reset value");
    read_check(IRQ_ENABLE, 32'hf, 32'h5, "IRQ_ENABLE as written in the first cycle after the reset");
  endtask

  initial begin
    taps_t taps;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(negedge clk);

    stage = "configuration";
    read_check(CONFIG, 32'hff0f, 32'h0302, "CONFIG reads two lanes and version 3");
    taps = random_taps();
    configure(2, taps);
    axi_write(IRQ_ENABLE, 32'hf);
    estimates_on = 1'b1;

    // A set is active before the resets
    stage = "first update";
    make_sounding(0);
    queue_sounding(0, 0, GROUPS - 1);
    wait_stream_empty(2000);
    axi_write(CTRL, 32'h1);
    poll_status(32'h0f, 32'h08, 400, "the first update completes and swaps");
    check_active_set(0, 2, taps, "first update");

    clk_reset_case();
    aclk_reset_case();

    stage = "end";
    estimates_on = 1'b0;
    repeat (40) @(negedge clk);
    if (expected_out.size() != 0) begin
      fail($sformatf("%0d estimates did not come out", expected_out.size()));
    end
    $display("estimates compared %0d, beats taken %0d, loads %0d", estimates_compared, meas_taken_edges.size(),
             load_lane.size());
    if (estimates_compared < 100) begin
      fail("too few estimates compared");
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
    #2ms;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
