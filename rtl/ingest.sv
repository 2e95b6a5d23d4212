// Measurement ingest. Beats from the PHY wait in a two-entry buffer, where the
// hold rule keeps back every beat of a group that still has to be gathered. An
// even beat that passes is held as the low half of its chain's next word, and
// an odd beat of the same chain, group and half completes the word. A
// completing beat leaves the buffer only in a cycle that the bank leaves free,
// and is broadcast to the word assemblers at the channel mouths, so its write
// never waits further down.
module ingest (
  input  logic          clk,
  input  logic          rst_async_n,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  // measurement stream
  input  logic          meas_valid,
  output logic          meas_ready,
  input  logic [63:0]   meas_data,
  input  logic [7:0]    meas_group,
  input  logic [2:0]    meas_tx,
  input  logic [1:0]    meas_beat,

  // sounding and update state
  input  logic [7:0]    cfg_n_m1,
  input  logic          start_accepted,
  input  logic          update_running,
  input  logic [7:0]    update_n_m1,
  input  logic [8:0]    gathered,
  output logic          sounding_complete,
  output logic [7:0]    sounding_n_m1,

  // bank writes
  input  logic [15:0]   write_block,
  output logic          write_valid,
  output logic [3:0]    write_bank,
  output logic [7:0]    write_addr,
  output logic [1023:0] write_data
);

  typedef struct packed {
    logic [7:0]  group;
    logic [2:0]  tx;
    logic [1:0]  beat;
    logic [63:0] data;
  } beat_t;

  // Input buffer
  // Each entry is split between two gates, and each chain's held beat and
  // low half have a gate of their own. Their registers are declared inside
  // the generate blocks, because an array written under several clocks reads
  // as a memory to the RTL check.
  beat_t      entry [2];
  logic       write_index;
  logic       read_index;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic       ready;
  logic       push;
  logic       pop;
  beat_t      head;
  logic       head_valid;

  assign push = meas_valid && ready;
  assign meas_ready = ready && rst_async_n;

  // The free entry takes the port in every cycle that ready is high, so
  // meas_valid, which arrives late, only moves the write index.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_enable;
    logic entry_data_clk;
    logic entry_tag_clk;

    assign entry_enable = (ready && write_index == 1'(index)) || !rst_sync_n;

    clock_gate u_gate_entry_data (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_data_clk)
    );

    clock_gate u_gate_entry_tag (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_tag_clk)
    );

    logic [63:0] data;
    logic [7:0]  group;
    logic [2:0]  tx;
    logic [1:0]  beat;

    always_ff @(posedge entry_data_clk) begin
      data <= meas_data;
    end

    always_ff @(posedge entry_tag_clk) begin
      group <= meas_group;
      tx <= meas_tx;
      beat <= meas_beat;
    end

    assign entry[index] = '{group: group, tx: tx, beat: beat, data: data};
  end

  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 2'd1;
    end
    if (pop && !push) begin
      fill_next = fill - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      fill <= 2'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      fill <= fill_next;
      ready <= fill_next != 2'd2;
    end
  end

  assign head = entry[read_index];
  assign head_valid = fill != 2'd0;

  // Sounding size
  // The sounding takes NGROUPS at its first counted word. Until then, and in
  // the cycle that starts an update, the register's current value applies.
  logic       sounding_fixed;
  logic [7:0] count_n_m1;

  assign count_n_m1 = (sounding_fixed && !start_accepted) ? sounding_n_m1 : cfg_n_m1;

  // Hold rule
  // Both entries are judged in parallel and read_index picks the head's
  // verdict last. The verdict feeds the clock-gate enables of the pairing and
  // the word count, which miss their margin with the wide head select in
  // front of the group comparisons. The pairing match is judged the same way.
  logic [1:0] entry_below_n;
  logic [1:0] entry_hold;
  logic       below_n;
  logic       hold;

  for (genvar index = 0; index < 2; index++) begin : g_hold_rule
    logic [7:0] group;
    logic       below_update_n;
    logic       not_gathered;

    assign group = entry[index].group;
    assign below_update_n = group <= update_n_m1;
    assign not_gathered = {1'b0, group} >= gathered;
    assign entry_below_n[index] = group <= count_n_m1;
    assign entry_hold[index] = (sounding_complete && entry_below_n[index])
                            || (update_running && below_update_n && not_gathered);
  end

  assign below_n = entry_below_n[read_index];
  assign hold = entry_hold[read_index];

  // Beat pairing
  // Each chain holds its last even beat with the beat's group and half. An odd
  // beat is written only if it matches that beat, and is dropped otherwise.
  logic       held_valid [8];
  logic [7:0] held_group [8];
  logic       held_half [8];
  logic [1:0] entry_matches;
  logic       head_even;
  logic       head_matches;
  logic       head_writes;
  logic       head_blocked;
  logic       take_even;

  for (genvar index = 0; index < 2; index++) begin : g_pairing
    logic [2:0] tx;
    logic       half;

    assign tx = entry[index].tx;
    assign half = entry[index].beat[1];
    assign entry_matches[index] = held_valid[tx] && held_group[tx] == entry[index].group && held_half[tx] == half;
  end

  assign head_even = !head.beat[0];
  assign head_matches = entry_matches[read_index];
  assign head_writes = !head_even && head_matches;
  assign head_blocked = write_block[{head.tx, head.beat[1]}];
  assign pop = head_valid && !hold && !(head_writes && head_blocked);

  // An even beat never writes and so never waits for a free slot, which keeps
  // write_block out of the pairing gates' enables.
  assign take_even = head_valid && head_even && !hold;

  for (genvar chain = 0; chain < 8; chain++) begin : g_held
    logic held_enable;
    logic held_clk;

    assign held_enable = (take_even && head.tx == 3'(chain)) || !rst_sync_n;

    clock_gate u_gate_held (
      .clk         (clk),
      .enable      (held_enable),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    logic       valid;
    logic [7:0] group;
    logic       half;

    always_ff @(posedge held_clk) begin
      valid <= rst_sync_n;
      group <= head.group;
      half <= head.beat[1];
    end

    assign held_valid[chain] = valid;
    assign held_group[chain] = group;
    assign held_half[chain] = half;
  end

  // Broadcast stage
  beat_t stage;
  logic  stage_valid;

  always_ff @(posedge clk) begin
    stage <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage_valid <= pop;
      write_valid <= pop && head_writes;
    end
  end

  assign write_bank = {stage.tx, stage.beat[1]};
  assign write_addr = stage.group;

  // Word count
  // The threshold and both comparisons come from registers, so that only the
  // final choice waits for this cycle's write.
  logic [12:0] word_count;
  logic [12:0] threshold;
  logic        counted;
  logic        reached;
  logic        reached_with_one;

  assign counted = pop && head_writes && below_n;
  assign reached = word_count >= threshold;
  assign reached_with_one = word_count + 13'd1 >= threshold;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      threshold <= 13'd4096;
      sounding_complete <= 1'b0;
    end else begin
      threshold <= {1'b0, count_n_m1, 4'b0000} + 13'd16;
      if (start_accepted) begin
        sounding_complete <= 1'b0;
      end else begin
        sounding_complete <= counted ? reached_with_one : reached;
      end
    end
  end

  logic word_count_clk;

  clock_gate u_gate_word_count (
    .clk         (clk),
    .enable      (start_accepted || counted || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (word_count_clk)
  );

  always_ff @(posedge word_count_clk) begin
    if (!rst_sync_n) begin
      word_count <= 13'd0;
      sounding_fixed <= 1'b0;
    end else if (start_accepted) begin
      word_count <= {12'd0, counted};
      sounding_fixed <= counted;
    end else begin
      word_count <= word_count + 13'd1;
      sounding_fixed <= 1'b1;
    end
  end

  logic sounding_n_m1_clk;

  clock_gate u_gate_sounding_n_m1 (
    .clk         (clk),
    .enable      (counted || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (sounding_n_m1_clk)
  );

  always_ff @(posedge sounding_n_m1_clk) begin
    if (!rst_sync_n) begin
      sounding_n_m1 <= 8'd255;
    end else begin
      sounding_n_m1 <= count_n_m1;
    end
  end

  // Word assemblers
  // The odd beat reaches the memories through one copy for each half of the
  // block, chains 0 to 3 west of the coefficient memories and 4 to 7 east.
  // The gates are open during rst_n, so the copies and low halves then take
  // whatever the stage holds. Nothing reads them afterwards, because every
  // held_valid is cleared and no memory write is enabled in those cycles.
  logic [63:0] beat_west;
  logic [63:0] beat_east;
  logic [63:0] low_half [8];
  logic        beat_enable;
  logic        beat_west_clk;
  logic        beat_east_clk;

  assign beat_enable = stage_valid || !rst_sync_n;

  clock_gate u_gate_beat_west (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_west_clk)
  );

  clock_gate u_gate_beat_east (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_east_clk)
  );

  always_ff @(posedge beat_west_clk) begin
    beat_west <= stage.data;
  end

  always_ff @(posedge beat_east_clk) begin
    beat_east <= stage.data;
  end

  for (genvar chain = 0; chain < 8; chain++) begin : g_assembler
    logic keep_low;
    logic low_half_clk;

    assign keep_low = stage_valid && stage.tx == 3'(chain) && !stage.beat[0];

    clock_gate u_gate_low_half (
      .clk         (clk),
      .enable      (keep_low || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (low_half_clk)
    );

    logic [63:0] low;

    always_ff @(posedge low_half_clk) begin
      low <= stage.data;
    end

    assign low_half[chain] = low;

    assign write_data[128 * chain +: 128] = {(chain < 4) ? beat_west : beat_east, low_half[chain]};
  end

endmodule
