// Unit test of register accesses and ingest writes that meet both lanes' gather reads, on the block with RCAL_LANES=2
`timescale 1ns/1ps

module two_lane_wait_tb;

  import rcal_model_pkg::*;

  localparam realtime HALF_PERIOD = 0.625;
  localparam int GROUPS = 2;
  localparam int BANKS = 16;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] NGROUPS = 12'h014;
  localparam logic [11:0] MEM_ADDR = 12'h040;
  localparam logic [11:0] MEM_CMD = 12'h044;
  localparam logic [11:0] MEM_DATA0 = 12'h050;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] READ = 32'h1;
  localparam logic [31:0] WRITE = 32'h2;

  // Clocks and resets
  // aclk is clk divided by two. A blocking toggle lets aclk rise in the same
  // step as clk, before any register of either domain updates. clk_edges
  // counts the rising clk edges, so at a falling edge the next rising edge is
  // clk_edges + 1, and it is an aclk edge when aclk is low.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  int clk_edges = 0;

  always @(posedge clk) begin
    aclk = !aclk;
    clk_edges++;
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
  logic        cal_ready = 1'b1;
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

  // Memory requests
  // Each bank's pins are read at the falling edge before the rising edge at
  // which the memory takes them, and every request is kept with that edge.
  typedef struct {
    int           edge_number;
    int           bank;
    bit           write;
    logic [7:0]   address;
    logic [127:0] data;
  } request_t;

  request_t requests [$];

  for (genvar index = 0; index < BANKS; index++) begin : g_watch
    always @(negedge clk) begin
      if (u_rcal.u_bank.g_bank[index].u_sram.ce === 1'b1) begin
        request_t request;
        request.edge_number = clk_edges + 1;
        request.bank = index;
        request.write = (u_rcal.u_bank.g_bank[index].u_sram.we === 1'b1);
        request.address = u_rcal.u_bank.g_bank[index].u_sram.addr;
        request.data = u_rcal.u_bank.g_bank[index].u_sram.wdata;
        requests.push_back(request);
      end
    end
  end

  // Handshakes
  // Sampled after the bench has driven its inputs for the coming rising
  // edge, each with the clk edge at which it is made.
  int meas_edges [$];
  int chest_edges [$];
  int write_data_edges [$];

  always @(negedge clk) begin
    #0.1;
    if (meas_valid && meas_ready) begin
      meas_edges.push_back(clk_edges + 1);
    end
    if (chest_valid && chest_ready) begin
      chest_edges.push_back(clk_edges + 1);
    end
    if (!aclk && s_axi_wvalid && s_axi_wready) begin
      write_data_edges.push_back(clk_edges + 1);
    end
  end

  function automatic bit has_edge(input int edges [$], input int value);
    foreach (edges[index]) begin
      if (edges[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bank contents
  // What each word must hold, from the soundings, the single words that the
  // trials write through the port and the register writes.
  logic [127:0] bank_model [BANKS][256];
  group_words_t soundings [$];

  function automatic group_words_t random_group();
    group_words_t group;
    for (int word = 0; word < 64; word++) begin
      group[32 * word +: 32] = $urandom();
    end
    return group;
  endfunction

  // Lane loads
  // Each update reads its own sounding, so every load must carry the words
  // that the sounding wrote, also when a register write to the same word
  // met the read.
  int begun = 0;

  always @(negedge clk) begin
    if (u_rcal.u_gather.start_accepted === 1'b1) begin
      begun++;
    end
  end

  int loads_checked = 0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_load
    always @(negedge clk) begin
      if (u_rcal.load[lane] === 1'b1) begin
        int group;
        group = int'(u_rcal.load_group);
        if (begun < 1 || begun > soundings.size() || group >= GROUPS) begin
          fail($sformatf("lane %0d loads group %0d in update %0d", lane, group, begun));
        end else if (lane != group) begin
          fail($sformatf("lane %0d loads group %0d, with both lanes idle lane %0d takes it", lane, group, group));
        end else begin
          for (int bank = 0; bank < BANKS; bank++) begin
            logic [127:0] expected;
            expected = bank_word(soundings[begun - 1][group], bank);
            if (u_rcal.slice_data[128 * bank +: 128] !== expected) begin
              fail($sformatf("lane %0d loads %h from bank %0d for group %0d, the sounding wrote %h", lane,
                             u_rcal.slice_data[128 * bank +: 128], bank, group, expected));
            end
          end
          loads_checked++;
        end
      end
    end
  end

  // Measurement stream
  task automatic wait_to_edge(input int target);
    while (clk_edges < target - 1) begin
      @(negedge clk);
    end
  endtask

  // Offers a beat at the falling edge before edge target, or at the next
  // falling edge if target is 0, and holds it until it is taken.
  task automatic send_beat(input int group, input int tx, input int beat, input logic [63:0] data,
                           input int target = 0);
    if (target > 0) begin
      if (clk_edges >= target) begin
        fail($sformatf("beat planned for edge %0d, which has passed", target));
      end
      wait_to_edge(target);
    end else begin
      @(negedge clk);
    end
    meas_group = 8'(group);
    meas_tx = 3'(tx);
    meas_beat = 2'(beat);
    meas_data = data;
    meas_valid = 1'b1;
    #0.1;
    while (!meas_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    meas_valid = 1'b0;
  endtask

  task automatic send_sounding(input int index);
    for (int group = 0; group < GROUPS; group++) begin
      for (int tx = 0; tx < CHAINS; tx++) begin
        for (int beat = 0; beat < 4; beat++) begin
          send_beat(group, tx, beat, beat_data(soundings[index][group], tx, beat));
        end
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_model[bank][group] = bank_word(soundings[index][group], bank);
      end
    end
  endtask

  // Estimates
  // One value with chest_last low holds an estimate open, so that the swap
  // of a completed update, and with it the begin of a held start, waits for
  // the value that closes it.
  task automatic send_estimate(input bit last, input int target = 0);
    if (target > 0) begin
      if (clk_edges >= target) begin
        fail($sformatf("estimate planned for edge %0d, which has passed", target));
      end
      wait_to_edge(target);
    end else begin
      @(negedge clk);
    end
    chest_data = $urandom();
    chest_chain = 3'($urandom());
    chest_group = 8'($urandom_range(0, GROUPS - 1));
    chest_last = last;
    chest_valid = 1'b1;
    #0.1;
    while (!chest_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    chest_valid = 1'b0;
  endtask

  // AXI master
  // One process serves every transaction. Inputs change at a falling clk
  // edge and are sampled at the next rising aclk edge. A timed write offers
  // its address and data at the falling edge before a given aclk edge, where
  // the idle slave takes both.
  typedef enum {WRITE_ACCESS, TIMED_WRITE, READ_ACCESS} access_t;

  access_t     access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  int          access_edge;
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
    w_done = 1'b0;
    s_axi_awaddr = access_address;
    s_axi_wdata = access_data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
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
      if (access_kind == TIMED_WRITE) begin
        if (clk_edges >= access_edge) begin
          fail($sformatf("write planned for edge %0d, which has passed", access_edge));
        end
        wait_to_edge(access_edge);
        if (aclk) begin
          fail($sformatf("edge %0d is not an aclk edge", access_edge));
        end
      end else begin
        @(negedge clk);
        while (aclk) begin
          @(negedge clk);
        end
      end
      if (access_kind == READ_ACCESS) begin
        serve_read();
      end else begin
        serve_write();
      end
      access_pending = 1'b0;
    end
  end

  task automatic access(input access_t kind, input logic [11:0] address, input logic [31:0] data,
                        input int target = 0);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_edge = target;
    access_pending = 1'b1;
    wait (!access_pending);
    if (access_response !== OKAY) begin
      fail($sformatf("access to %03h answered %b", address, access_response));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    access(WRITE_ACCESS, address, data);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    access(READ_ACCESS, address, 32'd0);
    data = access_data;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: %03h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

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

  // Indirect access
  task automatic set_access(input int bank, input int address, input logic [127:0] word);
    axi_write(MEM_ADDR, {19'd0, 5'(bank), 8'(address)});
    for (int index = 0; index < 4; index++) begin
      axi_write(MEM_DATA0 + 12'(4 * index), word[32 * index +: 32]);
    end
  endtask

  task automatic read_data(output logic [127:0] word);
    for (int index = 0; index < 4; index++) begin
      logic [31:0] data;
      axi_read(MEM_DATA0 + 12'(4 * index), data);
      word[32 * index +: 32] = data;
    end
  endtask

  task automatic check_word(input int bank, input int address, input string what);
    logic [127:0] word;
    axi_write(MEM_ADDR, {19'd0, 5'(bank), 8'(address)});
    axi_write(MEM_CMD, READ);
    read_data(word);
    if (word !== bank_model[bank][address]) begin
      fail($sformatf("%s: bank %0d word %0d reads %h, expected %h", what, bank, address, word,
                     bank_model[bank][address]));
    end
  endtask

  // Schedule of one bank
  // The gather reads take their cycles. A register access takes the first
  // cycle from its own on that no read takes, and an ingest write the first
  // that neither a read nor a register access on the same bank pair takes.
  function automatic bit taken(input int edge_number, input int taken_edges [$]);
    foreach (taken_edges[index]) begin
      if (taken_edges[index] == edge_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_free(input int edge_number, input int taken_edges [$]);
    int free;
    free = edge_number;
    while (taken(free, taken_edges)) begin
      free++;
    end
    return free;
  endfunction

  function automatic int first_gather_read();
    int reads [int];
    foreach (requests[index]) begin
      if (!requests[index].write && requests[index].address == 8'd0) begin
        int edge_number;
        edge_number = requests[index].edge_number;
        reads[edge_number] = reads.exists(edge_number) ? reads[edge_number] + 1 : 1;
      end
    end
    foreach (reads[edge_number]) begin
      if (reads[edge_number] == BANKS) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  // Latencies, measured with nothing else at the banks: from the W handshake
  // of MEM_CMD, from the handshake of the odd beat and from the handshake of
  // the estimate's last value to the edge at which the memory takes the
  // request (the first gather read for the last).
  int access_latency = -1;
  int beat_latency = -1;
  int begin_latency = -1;

  function automatic string request_kind(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Requests against what one trial plans
  // Every request in the window is matched to one that the schedule expects
  // at its edge, and every expected one must be there.
  task automatic compare_requests(input request_t expected [$], input int first_edge, input int last_edge);
    bit used [];
    used = new[expected.size()];
    foreach (requests[index]) begin
      request_t seen;
      bit found;
      seen = requests[index];
      if (seen.edge_number < first_edge || seen.edge_number > last_edge) begin
        continue;
      end
      found = 1'b0;
      foreach (expected[slot]) begin
        if (!used[slot] && expected[slot].edge_number == seen.edge_number && expected[slot].bank == seen.bank
            && expected[slot].write == seen.write && expected[slot].address == seen.address
            && (!seen.write || expected[slot].data === seen.data)) begin
          used[slot] = 1'b1;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("bank %0d at edge %0d: %s of word %0d that the schedule does not hold", seen.bank,
                       seen.edge_number, request_kind(seen.write), seen.address));
      end
    end
    foreach (expected[slot]) begin
      if (!used[slot]) begin
        fail($sformatf("bank %0d at edge %0d: no %s of word %0d", expected[slot].bank,
                       expected[slot].edge_number, request_kind(expected[slot].write), expected[slot].address));
      end
    end
  endtask

  function automatic request_t make_request(input int edge_number, input int bank, input bit write,
                                            input int address, input logic [127:0] data);
    request_t request;
    request.edge_number = edge_number;
    request.bank = bank;
    request.write = write;
    request.address = 8'(address);
    request.data = data;
    return request;
  endfunction

  // Calibration
  // With no update running, one register read, one register write and one
  // word from the port each reach their bank alone.
  task automatic calibrate();
    int           target;
    int           odd_edge;
    logic [127:0] word;
    logic [63:0]  even;
    logic [63:0]  odd;
    request_t     expected [$];

    stage = "latencies";
    for (int kind = 0; kind < 2; kind++) begin
      int latency;
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      set_access(kind ? 5 : 3, kind ? 211 : 203, word);
      requests.delete();
      @(negedge clk);
      target = clk_edges + 8 + (aclk ? 0 : 1);
      access(TIMED_WRITE, MEM_CMD, kind ? WRITE : READ, target);
      repeat (4) @(negedge clk);
      if (!has_edge(write_data_edges, target) || requests.size() != 1 || requests[0].bank != (kind ? 5 : 3)
          || requests[0].write != kind || requests[0].address != (kind ? 8'd211 : 8'd203)) begin
        fail($sformatf("register %s alone: W at edge %0d %s, %0d requests", request_kind(kind), target,
                       has_edge(write_data_edges, target) ? "taken" : "not taken", requests.size()));
        continue;
      end
      latency = requests[0].edge_number - target;
      if (kind == 0) begin
        access_latency = latency;
        read_data(word);
        if (word !== bank_model[3][203]) begin
          fail($sformatf("register read alone gave %h, expected %h", word, bank_model[3][203]));
        end
      end else begin
        bank_model[5][211] = word;
        if (latency != access_latency || requests[0].data !== word) begin
          fail($sformatf("register write alone reached the memory %0d edges after its W handshake with %h, the read %0d",
                         latency, requests[0].data, access_latency));
        end
      end
    end

    requests.delete();
    even = {$urandom(), $urandom()};
    odd = {$urandom(), $urandom()};
    @(negedge clk);
    odd_edge = clk_edges + 8;
    send_beat(220, 3, 2, even, odd_edge - 3);
    send_beat(220, 3, 3, odd, odd_edge);
    repeat (6) @(negedge clk);
    if (!has_edge(meas_edges, odd_edge) || requests.size() != 1 || requests[0].bank != 7 || !requests[0].write
        || requests[0].address != 8'd220 || requests[0].data !== {odd, even}) begin
      fail($sformatf("a word from the port alone: odd beat at edge %0d %s, %0d requests", odd_edge,
                     has_edge(meas_edges, odd_edge) ? "taken" : "not taken", requests.size()));
    end else begin
      beat_latency = requests[0].edge_number - odd_edge;
      bank_model[7][220] = {odd, even};
    end
    check_word(5, 211, "register write alone");
    check_word(7, 220, "word from the port alone");
    $display("%s: register access %0d edges after its W handshake, word from the port %0d edges after its odd beat",
             stage, access_latency, beat_latency);
    if (access_latency < 1 || beat_latency < 1) begin
      fail("latencies not measured");
    end
  endtask

  // One trial
  // Update k runs with both lanes busy. The next sounding is written and a
  // START is held, and an estimate is open, so the completed update k waits
  // for its swap. The estimate's last value is then taken at an edge chosen
  // so that the held update's two gather reads, group 0 for lane 0 and group
  // 1 for lane 1 in consecutive cycles, fall at the planned offsets from the
  // register access and the word from the port. The offset is that of the
  // edge at which each would reach its memory alone, from the first read.
  typedef struct {
    string name;
    bit    access_on;
    bit    access_write;
    int    access_bank;
    int    access_word;
    int    access_offset;
    bit    beat_on;
    int    beat_bank;
    int    beat_offset;
  } trial_t;

  int trials_met_both = 0;
  int waits_seen [string];

  task automatic run_trial(input trial_t trial, input int number);
    int           now;
    int           access_edge_planned;
    int           estimate_edge;
    int           odd_edge;
    int           first_read;
    int           access_natural;
    int           beat_natural;
    int           access_at;
    int           beat_at;
    int           taken_edges [$];
    int           beat_group;
    logic [127:0] access_word;
    logic [127:0] beat_word;
    logic [127:0] read_expected;
    logic [127:0] word;
    request_t     expected [$];

    stage = $sformatf("trial %0d, %s", number, trial.name);

    // Hold the completion of the running update, then its successor
    send_estimate(1'b0);
    read_check(STATUS, 32'h3, 32'h1, "the update runs when the estimate opens");
    soundings.push_back(random_group());
    send_sounding(soundings.size() - 1);
    poll_status(32'h4, 32'h4, 20, "the next sounding is complete");
    access_word = {$urandom(), $urandom(), $urandom(), $urandom()};
    if (trial.access_on) begin
      set_access(trial.access_bank, trial.access_word, trial.access_on && trial.access_write ? access_word : '0);
    end
    axi_write(CTRL, START);
    poll_status(32'h23, 32'h21, 4, "the START is held");
    poll_status(32'h23, 32'h22, 400, "the update completes and its swap waits for the estimate");
    axi_write(IRQ_STATUS, 32'hf);

    // Plan
    @(negedge clk);
    now = clk_edges;
    access_edge_planned = now + 24 + (aclk ? 0 : 1);
    if (begin_latency < 0) begin
      estimate_edge = now + 20;
    end else if (trial.access_on) begin
      estimate_edge = access_edge_planned + access_latency - begin_latency - trial.access_offset;
    end else begin
      estimate_edge = now + 12;
    end
    odd_edge = estimate_edge + begin_latency + trial.beat_offset - beat_latency;
    beat_group = 100 + number;
    beat_word = {$urandom(), $urandom(), $urandom(), $urandom()};
    read_expected = bank_model[trial.access_bank][trial.access_word];
    requests.delete();

    fork
      if (trial.access_on) begin
        access(TIMED_WRITE, MEM_CMD, trial.access_write ? WRITE : READ, access_edge_planned);
      end
      send_estimate(1'b1, estimate_edge);
      if (trial.beat_on) begin
        send_beat(beat_group, trial.beat_bank / 2, 2 * (trial.beat_bank % 2), beat_word[63:0], odd_edge - 3);
        send_beat(beat_group, trial.beat_bank / 2, 2 * (trial.beat_bank % 2) + 1, beat_word[127:64], odd_edge);
      end
    join
    repeat (12) @(negedge clk);

    // The edges that the bench planned must have been met
    if (!has_edge(chest_edges, estimate_edge)) begin
      fail($sformatf("the estimate's last value was not taken at edge %0d", estimate_edge));
    end
    if (trial.access_on && !has_edge(write_data_edges, access_edge_planned)) begin
      fail($sformatf("the W handshake of MEM_CMD was not made at edge %0d", access_edge_planned));
    end
    if (trial.beat_on && !has_edge(meas_edges, odd_edge)) begin
      fail($sformatf("the odd beat was not taken at edge %0d", odd_edge));
    end

    // The first gather read, the first edge at which every bank reads group 0
    first_read = first_gather_read();
    if (first_read < 0) begin
      fail("no gather read of group 0 on every bank");
      return;
    end
    if (begin_latency < 0) begin
      begin_latency = first_read - estimate_edge;
      $display("%s: the held update's first gather read %0d edges after the estimate's last value", stage,
               begin_latency);
    end else if (first_read != estimate_edge + begin_latency) begin
      fail($sformatf("first gather read at edge %0d, %0d edges after the estimate's last value, not %0d", first_read,
                     first_read - estimate_edge, begin_latency));
    end

    // Expected schedule
    for (int bank = 0; bank < BANKS; bank++) begin
      expected.push_back(make_request(first_read, bank, 1'b0, 0, '0));
      expected.push_back(make_request(first_read + 1, bank, 1'b0, 1, '0));
    end
    taken_edges = '{first_read, first_read + 1};
    access_natural = access_edge_planned + access_latency;
    beat_natural = odd_edge + beat_latency;
    access_at = -1;
    if (trial.access_on) begin
      access_at = first_free(access_natural, taken_edges);
      expected.push_back(make_request(access_at, trial.access_bank, trial.access_write, trial.access_word, access_word));
      if (access_natural - first_read != trial.access_offset) begin
        fail($sformatf("the register access was planned %0d edges from the first read, not %0d",
                       access_natural - first_read, trial.access_offset));
      end
      waits_seen[$sformatf("register access due at offset %0d", access_natural - first_read)] = 1'b1;
    end
    if (trial.beat_on) begin
      if (trial.access_on && trial.access_bank / 2 == trial.beat_bank / 2) begin
        taken_edges.push_back(access_at);
      end
      beat_at = first_free(beat_natural, taken_edges);
      expected.push_back(make_request(beat_at, trial.beat_bank, 1'b1, beat_group, beat_word));
      if (beat_natural - first_read != trial.beat_offset) begin
        fail($sformatf("the word from the port was planned %0d edges from the first read, not %0d",
                       beat_natural - first_read, trial.beat_offset));
      end
      waits_seen[$sformatf("word from the port due at offset %0d", beat_natural - first_read)] = 1'b1;
    end
    if ((trial.access_on && access_natural == first_read) || (trial.beat_on && beat_natural == first_read)) begin
      trials_met_both++;
    end
    compare_requests(expected, first_read - 10, first_read + 12);
    $display("%s: reads at %0d and %0d%s%s", stage, first_read, first_read + 1,
             trial.access_on ? $sformatf(", register %s of bank %0d due at %0d, expected at %0d",
                                         request_kind(trial.access_write), trial.access_bank, access_natural,
                                         access_at) : "",
             trial.beat_on ? $sformatf(", word for bank %0d due at %0d, expected at %0d", trial.beat_bank,
                                       beat_natural, beat_at) : "");

    // Data
    poll_status(32'h21, 32'h01, 4, "the held update runs");
    if (trial.access_on) begin
      if (trial.access_write) begin
        bank_model[trial.access_bank][trial.access_word] = access_word;
      end else begin
        read_data(word);
        if (word !== read_expected) begin
          fail($sformatf("register read of bank %0d word %0d gave %h, expected %h", trial.access_bank,
                         trial.access_word, word, read_expected));
        end
      end
    end
    if (trial.beat_on) begin
      bank_model[trial.beat_bank][beat_group] = beat_word;
      check_word(trial.beat_bank, beat_group, "word from the port");
    end
    if (trial.access_on && trial.access_write) begin
      check_word(trial.access_bank, trial.access_word, "register write");
    end
  endtask

  function automatic trial_t access_trial(input string name, input bit write, input int bank, input int word,
                                          input int offset);
    trial_t trial;
    trial = '{name: name, access_on: 1'b1, access_write: write, access_bank: bank, access_word: word,
              access_offset: offset, beat_on: 1'b0, beat_bank: 0, beat_offset: 0};
    return trial;
  endfunction

  function automatic trial_t quiet_trial(input string name);
    trial_t trial;
    trial = '{name: name, access_on: 1'b0, access_write: 1'b0, access_bank: 0, access_word: 0, access_offset: 0,
              beat_on: 1'b0, beat_bank: 0, beat_offset: 0};
    return trial;
  endfunction

  function automatic trial_t beat_trial(input string name, input int bank, input int offset);
    trial_t trial;
    trial = '{name: name, access_on: 1'b0, access_write: 1'b0, access_bank: 0, access_word: 0, access_offset: 0,
              beat_on: 1'b1, beat_bank: bank, beat_offset: offset};
    return trial;
  endfunction

  function automatic trial_t both_trial(input string name, input bit write, input int access_bank, input int word,
                                        input int access_offset, input int beat_bank, input int beat_offset);
    trial_t trial;
    trial = '{name: name, access_on: 1'b1, access_write: write, access_bank: access_bank, access_word: word,
              access_offset: access_offset, beat_on: 1'b1, beat_bank: beat_bank, beat_offset: beat_offset};
    return trial;
  endfunction

  initial begin
    trial_t trials [$];

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(negedge clk);

    stage = "configuration";
    axi_write(NGROUPS, GROUPS - 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < 256; word++) begin
        bank_model[bank][word] = 'x;
      end
    end

    // Fill the words that the trials read through the registers
    for (int bank = 0; bank < BANKS; bank += 3) begin
      for (int word = 200; word < 204; word++) begin
        logic [127:0] value;
        value = {$urandom(), $urandom(), $urandom(), $urandom()};
        set_access(bank, word, value);
        axi_write(MEM_CMD, WRITE);
        bank_model[bank][word] = value;
      end
    end
    calibrate();

    // Offsets from the first of the two reads: -1 comes before both, 0
    // meets both, 1 meets the second and 2 comes after both.
    trials.push_back(quiet_trial("begin latency"));
    trials.push_back(access_trial("register read before both reads", 1'b0, 6, 201, -1));
    trials.push_back(access_trial("register read meets both reads", 1'b0, 9, 202, 0));
    trials.push_back(access_trial("register read meets both reads, on the word read first", 1'b0, 8, 0, 0));
    trials.push_back(access_trial("register write meets both reads, on the word read first", 1'b1, 4, 0, 0));
    trials.push_back(access_trial("register write meets both reads, on the word read second", 1'b1, 11, 1, 0));
    trials.push_back(access_trial("register read meets the second read", 1'b0, 12, 203, 1));
    trials.push_back(access_trial("register write meets the second read", 1'b1, 2, 0, 1));
    trials.push_back(access_trial("register read after both reads", 1'b0, 15, 200, 2));
    trials.push_back(beat_trial("word before both reads", 5, -1));
    trials.push_back(beat_trial("word meets both reads", 8, 0));
    trials.push_back(beat_trial("word meets both reads, odd bank", 13, 0));
    trials.push_back(beat_trial("word meets the second read", 1, 1));
    trials.push_back(beat_trial("word after both reads", 14, 2));
    trials.push_back(both_trial("both meet both reads, one bank", 1'b0, 6, 201, 0, 6, 0));
    trials.push_back(both_trial("both meet both reads, one bank, register write", 1'b1, 10, 0, 0, 10, 0));
    trials.push_back(both_trial("both meet both reads, the other bank of the pair", 1'b0, 0, 200, 0, 1, 0));
    trials.push_back(both_trial("both meet both reads, other pairs", 1'b1, 3, 1, 0, 7, 0));
    trials.push_back(both_trial("register access meets both reads, word meets the second", 1'b0, 9, 202, 0, 9, 1));
    trials.push_back(both_trial("register access meets both reads, word due when it is granted", 1'b1, 12, 0, 0, 12, 2));
    trials.push_back(both_trial("register access meets the second read, word meets both", 1'b0, 15, 200, 1, 14, 0));
    trials.push_back(both_trial("register access before both reads, word meets both", 1'b1, 4, 230, -1, 4, 0));
    trials.push_back(both_trial("word before both reads, register access meets both", 1'b0, 3, 201, 0, 3, -1));
    trials.push_back(both_trial("word after the register access that met both reads", 1'b1, 2, 1, 0, 3, 3));

    // The first update begins at once, and each trial holds the next
    stage = "first update";
    soundings.push_back(random_group());
    send_sounding(0);
    poll_status(32'h4, 32'h4, 20, "the first sounding is complete");
    axi_write(CTRL, START);
    poll_status(32'h1, 32'h1, 4, "the first update runs");
    foreach (trials[index]) begin
      run_trial(trials[index], index);
    end

    // The last update's swap
    stage = "end";
    send_estimate(1'b1);
    poll_status(32'h23, 32'h00, 400, "the last update completes and swaps");

    foreach (waits_seen[kind]) begin
      $display("met: %s", kind);
    end
    $display("trials %0d, with a request that met both reads %0d, loads checked %0d", trials.size(), trials_met_both,
             loads_checked);
    if (trials_met_both < 10 || waits_seen.size() != 9 || loads_checked != 2 * (trials.size() + 1)) begin
      fail("too few trials met both reads, an offset was not met, or a load was not checked");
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
