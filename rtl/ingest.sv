// Measurement ingest. Beats from the PHY wait in a two-entry buffer, where the
// hold rule keeps back every beat of a group that still has to be gathered. An
// even beat that passes is held as the low half of its chain's next word, and
// an odd beat of the same chain, group and half completes the word. A
// completing beat leaves the buffer only in a cycle that the bank leaves free,
// and is broadcast to the word assemblers at the channel mouths, so its write
// never waits further down.
module ingest (
  input  logic          clk,
  input  logic          assembler_clk,
  input  logic          rst_async_n,
  input  logic          rst_sync_n,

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
  output logic [1023:0] write_data,

  output logic          assembler_enable
);

  typedef struct packed {
    logic [7:0]  group;
    logic [2:0]  tx;
    logic [1:0]  beat;
    logic [63:0] data;
  } beat_t;

  // Input buffer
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
  always_ff @(posedge clk) begin
    if (ready) begin
      entry[write_index] <= {meas_group, meas_tx, meas_beat, meas_data};
    end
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
  logic below_n;
  logic below_update_n;
  logic not_gathered;
  logic hold;

  assign below_n = head.group <= count_n_m1;
  assign below_update_n = head.group <= update_n_m1;
  assign not_gathered = {1'b0, head.group} >= gathered;
  assign hold = (sounding_complete && below_n) || (update_running && below_update_n && not_gathered);

  // Beat pairing
  // Each chain holds its last even beat with the beat's group and half. An odd
  // beat is written only if it matches that beat, and is dropped otherwise.
  logic       held_valid [8];
  logic [7:0] held_group [8];
  logic       held_half [8];
  logic       head_even;
  logic       head_matches;
  logic       head_writes;
  logic [3:0] head_bank;

  assign head_even = !head.beat[0];
  assign head_matches = held_valid[head.tx]
                     && held_group[head.tx] == head.group
                     && held_half[head.tx] == head.beat[1];
  assign head_writes = !head_even && head_matches;
  assign head_bank = {head.tx, head.beat[1]};
  assign pop = head_valid && !hold && !(head_writes && write_block[head_bank]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int chain = 0; chain < 8; chain++) begin
        held_valid[chain] <= 1'b0;
      end
    end else if (pop && head_even) begin
      held_valid[head.tx] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_even) begin
      held_group[head.tx] <= head.group;
      held_half[head.tx] <= head.beat[1];
    end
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
  assign assembler_enable = stage_valid;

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
      word_count <= 13'd0;
      sounding_complete <= 1'b0;
      sounding_fixed <= 1'b0;
    end else begin
      threshold <= {1'b0, count_n_m1, 4'b0000} + 13'd16;
      if (start_accepted) begin
        word_count <= {12'd0, counted};
        sounding_complete <= 1'b0;
        sounding_fixed <= counted;
      end else begin
        if (counted) begin
          word_count <= word_count + 13'd1;
          sounding_fixed <= 1'b1;
        end
        sounding_complete <= counted ? reached_with_one : reached;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sounding_n_m1 <= 8'd255;
    end else if (counted) begin
      sounding_n_m1 <= count_n_m1;
    end
  end

  // Word assemblers
  // The odd beat reaches the memories through one copy for each half of the
  // block, chains 0 to 3 west of the coefficient memories and 4 to 7 east.
  // An even beat is taken only outside reset, because beats pushed in the
  // cycles between the port closing and the synchronous reset were never
  // accepted.
  logic [63:0] beat_west;
  logic [63:0] beat_east;
  logic [63:0] low_half [8];

  always_ff @(posedge assembler_clk) begin
    beat_west <= stage.data;
    beat_east <= stage.data;
  end

  for (genvar chain = 0; chain < 8; chain++) begin : g_assembler
    logic keep_low;

    assign keep_low = stage_valid && rst_sync_n && stage.tx == 3'(chain) && !stage.beat[0];

    always_ff @(posedge assembler_clk) begin
      if (keep_low) begin
        low_half[chain] <= stage.data;
      end
    end

    assign write_data[128 * chain +: 128] = {(chain < 4) ? beat_west : beat_east, low_half[chain]};
  end

endmodule
