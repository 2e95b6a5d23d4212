// Unit test of the measurement path: ingest, banks and gather with stand-in lanes
`timescale 1ns/1ps

module update_path_tb;

  localparam int LANES = 2;
  localparam int GROUPS = 6;
  localparam realtime HALF_PERIOD = 0.625;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // Clocks and resets
  logic clk_rst_async_n;
  logic clk_rst_sync_n;
  logic aclk_rst_async_n;
  logic aclk_rst_sync_n;
  logic [LANES-1:0] lane_core_clk;
  logic smoother_clk;
  logic apply_clk;

  clkrst #(.LANES(LANES)) u_clkrst (
    .clk               (clk),
    .aclk              (clk),
    .rst_n             (rst_n),
    .aresetn           (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .aclk_selected     (),
    .clk_rst_async_n   (clk_rst_async_n),
    .clk_rst_sync_n    (clk_rst_sync_n),
    .aclk_rst_async_n  (aclk_rst_async_n),
    .aclk_rst_sync_n   (aclk_rst_sync_n),
    .lane_core_enable  ('0),
    .smoother_enable   (1'b0),
    .apply_enable      (1'b0),
    .lane_core_clk     (lane_core_clk),
    .smoother_clk      (smoother_clk),
    .apply_clk         (apply_clk)
  );

  // Measurement port
  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic [63:0] meas_data = '0;
  logic [7:0]  meas_group = '0;
  logic [2:0]  meas_tx = '0;
  logic [1:0]  meas_beat = '0;

  // Unit connections
  logic [7:0]    cfg_n_m1 = 8'(GROUPS - 1);
  logic          start = 1'b0;
  logic          swap_pending = 1'b0;
  logic          update_done = 1'b0;
  logic          start_accepted;
  logic          start_refused;
  logic          start_held;
  logic          running;
  logic [8:0]    gathered;
  logic [7:0]    n_m1;
  logic [2:0]    ref_chain;
  logic [15:0]   h0;
  logic [15:0]   h1;
  logic [15:0]   h2;
  logic          sounding_complete;
  logic [7:0]    sounding_n_m1;
  logic [15:0]   write_block;
  logic          write_valid;
  logic [3:0]    write_bank;
  logic [7:0]    write_addr;
  logic [1023:0] write_data;
  logic          read_valid;
  logic [7:0]    read_addr;
  logic [2047:0] slice_data;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] load;
  logic [7:0]    load_group;
  logic [15:0]   perf_group;
  logic [31:0]   perf_solve;
  logic          mem_req = 1'b0;
  logic          mem_we = 1'b0;
  logic [4:0]    mem_sel = '0;
  logic [7:0]    mem_addr = '0;
  logic [127:0]  mem_wdata = '0;
  logic          mem_ack;
  logic [127:0]  mem_rdata;

  ingest u_ingest (
    .clk               (clk),
    .rst_async_n       (clk_rst_async_n),
    .rst_sync_n        (clk_rst_sync_n),
    .scan_en           (1'b0),
    .meas_valid        (meas_valid),
    .meas_ready        (meas_ready),
    .meas_data         (meas_data),
    .meas_group        (meas_group),
    .meas_tx           (meas_tx),
    .meas_beat         (meas_beat),
    .cfg_n_m1          (cfg_n_m1),
    .start_accepted    (start_accepted),
    .update_running    (running),
    .update_n_m1       (n_m1),
    .gathered          (gathered),
    .sounding_complete (sounding_complete),
    .sounding_n_m1     (sounding_n_m1),
    .write_block       (write_block),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_addr        (write_addr),
    .write_data        (write_data)
  );

  bank u_bank (
    .clk         (clk),
    .rst_sync_n  (clk_rst_sync_n),
    .scan_en     (1'b0),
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
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata)
  );

  gather #(.LANES(LANES)) u_gather (
    .clk               (clk),
    .rst_sync_n        (clk_rst_sync_n),
    .aclk_rst_sync_n   (aclk_rst_sync_n),
    .scan_en           (1'b0),
    .start             (start),
    .cancel            (1'b0),
    .sounding_n_m1     (sounding_n_m1),
    .cfg_ref_chain     (3'd0),
    .cfg_h0            (16'h4000),
    .cfg_h1            (16'h0000),
    .cfg_h2            (16'h0000),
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

  // Reference memory
  // Each chain holds its last even beat with its group and half, and an odd
  // beat that matches it writes the word; any other odd beat is dropped.
  logic [127:0] expected [16][256];
  logic [63:0]  held_data [8];
  int           held_group [8];
  int           held_half [8];
  bit           held_valid [8];
  logic [127:0] sounding [16][GROUPS];
  int           errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // Stimulus changes at the falling edge, so that each rising edge samples
  // settled values.
  task automatic send_beat(input int group, input int tx, input int beat, input logic [63:0] data);
    meas_valid = 1'b1;
    meas_group = 8'(group);
    meas_tx = 3'(tx);
    meas_beat = 2'(beat);
    meas_data = data;
    while (!meas_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    meas_valid = 1'b0;
    if (beat % 2 == 0) begin
      held_valid[tx] = 1'b1;
      held_group[tx] = group;
      held_half[tx] = beat / 2;
      held_data[tx] = data;
    end else if (held_valid[tx] && held_group[tx] == group && held_half[tx] == beat / 2) begin
      expected[2 * tx + beat / 2][group] = {data, held_data[tx]};
    end
  endtask

  task automatic send_sounding(input int seed, input bit extra);
    int order [GROUPS * 8];
    for (int index = 0; index < GROUPS * 8; index++) begin
      order[index] = index;
    end
    order.shuffle();
    foreach (order[index]) begin
      int group = order[index] / 8;
      int tx = order[index] % 8;
      // An odd beat with no even beat of its group is dropped and not counted.
      // One that would pair with an even beat left from the last sounding is
      // not sent, since the PHY sends each word once.
      if ($urandom_range(7) == 0) begin
        automatic int half = $urandom_range(1);
        if (!(held_valid[tx] && held_group[tx] == group && held_half[tx] == half)) begin
          send_beat(group, tx, 1 + 2 * half, {32'(seed), 32'hDDDDDDDD});
        end
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (index == GROUPS * 8 - 1 && beat == 3) begin
          repeat (4) @(negedge clk);
          if (sounding_complete) begin
            fail("sounding complete before its last word");
          end
        end
        send_beat(group, tx, beat, {32'(seed), 8'(group), 8'(tx), 16'(beat)});
        if ($urandom_range(3) == 0) begin
          repeat ($urandom_range(3)) @(negedge clk);
        end
      end
      // Groups at or beyond N are written at once and are not counted.
      if (extra && $urandom_range(5) == 0) begin
        send_beat(GROUPS + 3, tx, 2, {32'(seed), 32'hE0E0E0E0});
        send_beat(GROUPS + 3, tx, 3, {32'(seed), 32'hE1E1E1E1});
      end
    end
  endtask

  // Register access
  semaphore port = new(1);

  task automatic access(input bit write, input int select, input int address,
                        input logic [127:0] data, output logic [127:0] word);
    port.get(1);
    mem_req = 1'b1;
    mem_we = write;
    mem_sel = 5'(select);
    mem_addr = 8'(address);
    mem_wdata = data;
    @(negedge clk);
    mem_req = 1'b0;
    while (!mem_ack) begin
      @(negedge clk);
    end
    @(negedge clk);
    word = mem_rdata;
    port.put(1);
  endtask

  // Background traffic
  // Register write-read pairs and beats of groups beyond N run all the time,
  // on words that no sounding uses, so that they meet gather reads and
  // sounding writes on the same banks.
  bit traffic = 1'b0;

  initial begin
    logic [127:0] word;
    forever begin
      @(negedge clk);
      if (traffic) begin
        automatic int index = $urandom_range(15);
        automatic int address = $urandom_range(255, 200);
        automatic logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
        access(1'b1, index, address, data, word);
        access(1'b0, index, address, '0, word);
        if (word !== data) begin
          fail($sformatf("register write-read of bank %0d word %0d: %h, expected %h", index, address, word,
                         data));
        end
      end
    end
  end


  // Stand-in lanes
  int taken = 0;
  int loads = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      lane_idle[lane] = 1'b1;
      result_valid[lane] = 1'b0;
      forever begin
        @(negedge clk);
        if (load[lane]) begin
          loads++;
          if (!lane_idle[lane]) begin
            fail($sformatf("lane %0d loaded while busy", lane));
          end
          for (int index = 0; index < 16; index++) begin
            if (slice_data[128 * index +: 128] !== sounding[index][load_group]) begin
              fail($sformatf("lane %0d group %0d bank %0d: read %h, sounding holds %h", lane, load_group,
                             index, slice_data[128 * index +: 128], sounding[index][load_group]));
            end
          end
          lane_idle[lane] = 1'b0;
          repeat ($urandom_range(40, 15)) @(negedge clk);
          result_valid[lane] = 1'b1;
          repeat ($urandom_range(4, 1)) @(negedge clk);
          result_valid[lane] = 1'b0;
          taken++;
          @(negedge clk);
          lane_idle[lane] = 1'b1;
        end
      end
    end
  end

  // Completion stands in for the smoother and the coefficient memories.
  initial begin
    forever begin
      @(negedge clk);
      if (running && taken == GROUPS) begin
        repeat (5) @(negedge clk);
        update_done = 1'b1;
        @(negedge clk);
        update_done = 1'b0;
        taken = 0;
      end
    end
  end

  // Start request
  int refusals = 0;

  always @(negedge clk) begin
    if (start_refused) begin
      refusals++;
    end
  end

  task automatic request_start(output bit accepted, output bit refused);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    accepted = start_accepted;
    refused = start_refused;
  endtask

  task automatic snapshot();
    for (int index = 0; index < 16; index++) begin
      for (int group = 0; group < GROUPS; group++) begin
        sounding[index][group] = expected[index][group];
      end
    end
  endtask

  task automatic read_back(input string stage);
    logic [127:0] word;
    for (int index = 0; index < 16; index++) begin
      for (int group = 0; group < GROUPS; group++) begin
        access(1'b0, index, group, '0, word);
        if (word !== expected[index][group]) begin
          fail($sformatf("%s: bank %0d group %0d reads %h, expected %h", stage, index, group, word,
                         expected[index][group]));
        end
      end
    end
  endtask

  // Held beats
  int held_cycles = 0;

  always @(negedge clk) begin
    if (meas_valid && !meas_ready) begin
      held_cycles++;
    end
  end

  // Writes that reach a group the update has not read yet
  always @(negedge clk) begin
    if (running && write_valid && write_addr < 8'(GROUPS) && {1'b0, write_addr} >= gathered) begin
      fail($sformatf("write to group %0d before it was gathered", write_addr));
    end
  end

  // Bank writes by bank and address
  int bank_writes [16][256];

  always @(negedge clk) begin
    if (write_valid) begin
      bank_writes[write_bank][write_addr]++;
    end
  end

  task automatic clear_writes();
    foreach (bank_writes[index, group]) begin
      bank_writes[index][group] = 0;
    end
  endtask

  task automatic check_writes(input string stage, input int index, input int group, input int count);
    if (bank_writes[index][group] != count) begin
      fail($sformatf("%s: %0d writes to bank %0d group %0d, expected %0d", stage, bank_writes[index][group],
                     index, group, count));
    end
  endtask

  task automatic check_word(input string stage, input int index, input int group, input logic [127:0] data);
    logic [127:0] word;
    access(1'b0, index, group, '0, word);
    if (word !== data) begin
      fail($sformatf("%s: bank %0d group %0d reads %h, expected %h", stage, index, group, word, data));
    end
  endtask

  task automatic check_count(input string stage, input int count);
    if (u_ingest.word_count != 13'(count)) begin
      fail($sformatf("%s: word count %0d, expected %0d", stage, u_ingest.word_count, count));
    end
  endtask

  function automatic logic [63:0] directed_data(input int group, input int tx, input int beat);
    return {16'hD1D1, 16'(group), 16'(tx), 16'(beat)};
  endfunction

  // Faults that a run can inject, to see the checks fire
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      case (fault)
        "hold": force u_ingest.hold = 1'b0;
        "slot": force u_ingest.write_block = '0;
        "pairing": force u_ingest.head_matches = 1'b1;
        "reserve": force u_gather.reserved = '0;
        default: fail($sformatf("unknown fault %s", fault));
      endcase
    end
  end

  initial begin
    bit accepted;
    bit refused;
    int refused_before;
    logic [127:0] word;

    repeat (8) @(negedge clk);
    // Every control output is known once the reset has acted.
    if ($isunknown({meas_ready, sounding_complete, write_block, write_valid, running, gathered,
                    n_m1, ref_chain, h0, h1, h2, start_accepted, start_refused, start_held, read_valid, load, perf_group,
                    perf_solve, mem_ack, clk_rst_async_n, clk_rst_sync_n}) || meas_ready) begin
      fail("control outputs unknown or ready in reset");
    end
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // An incomplete sounding is not solved.
    request_start(accepted, refused);
    if (accepted || !refused) begin
      fail("start with no sounding was not refused");
    end

    // Odd beat of another group
    // Each chain holds an even beat of one group, then takes an odd beat of the
    // same half for another group below N. That beat must be dropped without a
    // write or a count, and the held beat must still pair with its own odd beat.
    clear_writes();
    for (int chain = 0; chain < 8; chain++) begin
      automatic int group = chain % GROUPS;
      automatic int other = (group + 3) % GROUPS;
      automatic int half = chain % 2;
      send_beat(group, chain, 2 * half, directed_data(group, chain, 2 * half));
      send_beat(other, chain, 2 * half + 1, directed_data(other, chain, 2 * half + 1));
      repeat (4) @(negedge clk);
      check_writes("odd beat of another group", 2 * chain + half, other, 0);
      check_writes("odd beat of another group", 2 * chain + half, group, 0);
      check_count("odd beat of another group", chain);
      send_beat(group, chain, 2 * half + 1, directed_data(group, chain, 2 * half + 1));
      repeat (4) @(negedge clk);
      check_writes("pair after a dropped odd beat", 2 * chain + half, group, 1);
      check_count("pair after a dropped odd beat", chain + 1);
    end
    for (int chain = 0; chain < 8; chain++) begin
      automatic int group = chain % GROUPS;
      automatic int half = chain % 2;
      check_word("pair after a dropped odd beat", 2 * chain + half, group,
                 {directed_data(group, chain, 2 * half + 1), directed_data(group, chain, 2 * half)});
    end

    // Reset with an even beat held on every chain
    // The even beats of group 4's second half are in for every chain when rst_n
    // falls for its minimum length, and the port keeps their fields. Their odd
    // beats after the reset must be dropped and not counted.
    for (int chain = 0; chain < 8; chain++) begin
      send_beat(4, chain, 2, directed_data(4, chain, 2));
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    foreach (held_valid[chain]) begin
      held_valid[chain] = 1'b0;
    end
    while (!meas_ready) begin
      @(negedge clk);
    end
    check_count("after the reset", 0);
    clear_writes();
    for (int chain = 0; chain < 8; chain++) begin
      send_beat(4, chain, 3, directed_data(4, chain, 3));
    end
    repeat (4) @(negedge clk);
    for (int chain = 0; chain < 8; chain++) begin
      check_writes("odd beat after the reset", 2 * chain + 1, 4, 0);
    end
    check_count("odd beat after the reset", 0);

    // Pairing after the reset
    // Between each chain's even and odd beat comes an even beat of another
    // chain, group and half, which must not disturb the held beat. Then an even
    // beat of another chain in a new group comes just before an odd beat of
    // that group on the first chain, which must not pair with it. Groups at or
    // beyond N keep the word count clear for the soundings below.
    clear_writes();
    for (int chain = 0; chain < 8; chain++) begin
      automatic int other = (chain + 5) % 8;
      automatic int group = 40 + chain;
      send_beat(group, chain, 0, directed_data(group, chain, 0));
      send_beat(group + 20, other, 2, directed_data(group + 20, other, 2));
      send_beat(group, chain, 1, directed_data(group, chain, 1));
      send_beat(group + 20, other, 3, directed_data(group + 20, other, 3));
      send_beat(group + 40, other, 2, directed_data(group + 40, other, 2));
      send_beat(group + 40, chain, 3, directed_data(group + 40, chain, 3));
      send_beat(group + 40, other, 3, directed_data(group + 40, other, 3));
    end
    repeat (4) @(negedge clk);
    for (int chain = 0; chain < 8; chain++) begin
      automatic int other = (chain + 5) % 8;
      automatic int group = 40 + chain;
      check_writes("pair across another chain's beat", 2 * chain, group, 1);
      check_writes("pair across another chain's beat", 2 * other + 1, group + 20, 1);
      check_writes("odd beat after another chain's even beat", 2 * chain + 1, group + 40, 0);
      check_writes("pair after another chain's odd beat", 2 * other + 1, group + 40, 1);
      check_word("pair across another chain's beat", 2 * chain, group,
                 {directed_data(group, chain, 1), directed_data(group, chain, 0)});
      check_word("pair after another chain's odd beat", 2 * other + 1, group + 40,
                 {directed_data(group + 40, other, 3), directed_data(group + 40, other, 2)});
    end
    check_count("pairing after the reset", 0);
    if (sounding_complete || running) begin
      fail("sounding state after the directed beats");
    end
    traffic = 1'b1;

    send_sounding(1, 1'b1);
    repeat (4) @(negedge clk);
    if (!sounding_complete) begin
      fail("sounding not complete after every word");
    end
    read_back("first sounding");
    snapshot();

    // The next sounding waits until each group is gathered.
    fork
      send_sounding(2, 1'b0);
      begin
        repeat (50) @(negedge clk);
        if (held_cycles == 0) begin
          fail("no beat was held while the sounding waited for its update");
        end
        request_start(accepted, refused);
        if (!accepted || refused) begin
          fail("start was refused with a complete sounding");
        end
        // The sounding keeps the N of its first counted word.
        repeat (150) @(negedge clk);
        if (u_ingest.word_count == 0 || sounding_complete) begin
          fail("NGROUPS changes outside the second sounding");
        end
        cfg_n_m1 = 8'(GROUPS + 1);
      end
    join
    while (running) begin
      @(negedge clk);
    end
    if (loads != GROUPS) begin
      fail($sformatf("%0d loads for %0d groups", loads, GROUPS));
    end
    repeat (4) @(negedge clk);
    if (!sounding_complete) begin
      fail("second sounding not complete");
    end
    read_back("second sounding");
    snapshot();

    // A second update solves the second sounding.
    loads = 0;
    request_start(accepted, refused);
    if (!accepted) begin
      fail("second start refused");
    end
    @(negedge clk);
    request_start(accepted, refused);
    if (accepted || refused || !start_held) begin
      fail("start during an update was not held");
    end
    refused_before = refusals;
    // Beats beyond N are written while the update reads the banks.
    while (running) begin
      send_beat($urandom_range(GROUPS + 9, GROUPS), $urandom_range(7), $urandom_range(3),
                {$urandom, $urandom});
    end
    // The held start begins after the update and is refused, since the banks
    // hold no complete sounding.
    repeat (2) @(negedge clk);
    if (start_held || running || refusals != refused_before + 1) begin
      fail($sformatf("held start gave %0d refusals when it began without a sounding", refusals - refused_before));
    end
    for (int index = 0; index < 16; index++) begin
      for (int group = GROUPS; group < GROUPS + 10; group++) begin
        logic [127:0] word;
        if (expected[index][group] !== 'x) begin
          access(1'b0, index, group, '0, word);
          if (word !== expected[index][group]) begin
            fail($sformatf("bank %0d group %0d reads %h, expected %h", index, group, word,
                           expected[index][group]));
          end
        end
      end
    end
    if (loads != GROUPS) begin
      fail($sformatf("%0d loads for %0d groups in the second update", loads, GROUPS));
    end
    $display("held %0d cycles, solve %0d cycles, slowest group %0d cycles", held_cycles, perf_solve, perf_group);
    if (perf_solve == 0 || perf_group < 15 || perf_group > 45) begin
      fail("performance counters out of range");
    end

    // Reset in mid-traffic
    // Words beyond N written earlier must survive, the word count starts
    // again, and the port opens at the first edge after the reset ends.
    traffic = 1'b0;
    port.get(1);
    port.put(1);
    // Chain 1 holds an even beat across the reset, which must not pair after it.
    begin
      logic [127:0] word;
      access(1'b1, 2, GROUPS + 21, {4{32'hC0DEC0DE}}, word);
      expected[2][GROUPS + 21] = {4{32'hC0DEC0DE}};
    end
    send_beat(GROUPS + 21, 1, 0, 64'h1111111111111111);
    fork
      begin
        forever begin
          send_beat($urandom_range(GROUPS - 1), $urandom_range(7, 2), $urandom_range(3), {$urandom, $urandom});
        end
      end
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        if (meas_ready !== 1'b0) begin
          fail("meas_ready stays high after rst_n falls");
        end
        repeat (8) begin
          @(negedge clk);
          if (meas_ready !== 1'b0) begin
            fail("meas_ready high in reset");
          end
        end
      end
    join_any
    disable fork;
    meas_valid = 1'b0;
    foreach (held_valid[chain]) begin
      held_valid[chain] = 1'b0;
    end
    rst_n = 1'b1;
    begin
      int wait_cycles = 0;
      while (!meas_ready) begin
        @(negedge clk);
        wait_cycles++;
      end
      // Two stages to rst_async_n, two more to rst_sync_n, then the ready register
      if (wait_cycles > 5) begin
        fail($sformatf("meas_ready rose %0d cycles after the reset", wait_cycles));
      end
    end
    send_beat(GROUPS + 20, 0, 0, 64'hA5A5A5A5A5A5A5A5);
    send_beat(GROUPS + 20, 0, 1, 64'h5A5A5A5A5A5A5A5A);
    send_beat(GROUPS + 21, 1, 1, 64'h2222222222222222);
    repeat (4) @(negedge clk);
    if (sounding_complete || running || u_ingest.word_count != 0) begin
      fail("sounding state survived the reset");
    end
    for (int index = 0; index < 16; index++) begin
      for (int group = GROUPS; group < GROUPS + 22; group++) begin
        logic [127:0] word;
        if (expected[index][group] !== 'x) begin
          access(1'b0, index, group, '0, word);
          if (word !== expected[index][group]) begin
            fail($sformatf("after reset bank %0d group %0d reads %h, expected %h", index, group, word,
                           expected[index][group]));
          end
        end
      end
    end

    // A full sounding and update after the reset
    cfg_n_m1 = 8'(GROUPS - 1);
    send_sounding(3, 1'b0);
    repeat (4) @(negedge clk);
    read_back("sounding after reset");
    snapshot();
    loads = 0;
    request_start(accepted, refused);
    if (!accepted) begin
      fail("start after reset refused");
    end
    while (running) begin
      @(negedge clk);
    end
    if (loads != GROUPS) begin
      fail($sformatf("%0d loads for %0d groups after reset", loads, GROUPS));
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
    #200us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
