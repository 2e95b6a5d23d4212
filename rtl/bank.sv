// Measurement banks. Sixteen single-port memories, a pair for each
// transmitting chain, share one schedule: a request reaches the memories two
// cycles after the cycle in which it is granted. The gather read takes every
// bank in its slot, a register access takes its bank in the first slot the
// gather leaves, and ingest is told which banks are taken so that it writes
// only into free slots.
module bank (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  // gather reads
  input  logic          read_valid,
  input  logic [7:0]    read_addr,
  output logic [2047:0] slice_data,

  // ingest writes
  output logic [15:0]   write_block,
  input  logic          write_valid,
  input  logic [3:0]    write_bank,
  input  logic [7:0]    write_addr,
  input  logic [1023:0] write_data,

  // register access
  input  logic          mem_req,
  input  logic          mem_we,
  input  logic [4:0]    mem_sel,
  input  logic [7:0]    mem_addr,
  input  logic [127:0]  mem_wdata,
  output logic          mem_ack,
  output logic [127:0]  mem_rdata
);

  // Register request
  // A request is taken once and held here until it has reached the memory,
  // whether the bridge pulses mem_req or holds it until mem_ack.
  logic         access_pending;
  logic         access_we;
  logic [3:0]   access_bank;
  logic [7:0]   access_addr;
  // Two gates share the write data, so its halves are written from two blocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] access_wdata;
  /* verilator lint_on MULTIDRIVEN */
  logic         access_grant;
  logic         access_stage;
  logic         memory_stage;
  logic         access_read_back;
  logic         access_busy;
  logic         access_take;

  assign access_busy = access_pending || access_stage || memory_stage || mem_ack;
  assign access_grant = access_pending && !read_valid;
  assign access_take = mem_req && !mem_sel[4] && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_pending <= 1'b0;
    end else if (access_take) begin
      access_pending <= 1'b1;
    end else if (access_grant) begin
      access_pending <= 1'b0;
    end
  end

  // Request registers
  // The gates are open during rst_n, and the request loaded then is never
  // used, because access_pending and the grant stages are cleared with it.
  logic access_enable;
  logic access_clk;

  assign access_enable = access_take || !rst_sync_n;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= mem_we;
    access_bank <= mem_sel[3:0];
    access_addr <= mem_addr;
  end

  for (genvar part = 0; part < 2; part++) begin : g_access_wdata
    logic access_wdata_clk;

    clock_gate u_gate_access_wdata (
      .clk         (clk),
      .enable      (access_enable),
      .test_enable (scan_en),
      .gclk        (access_wdata_clk)
    );

    always_ff @(posedge access_wdata_clk) begin
      access_wdata[64 * part +: 64] <= mem_wdata[64 * part +: 64];
    end
  end

  // Slot of each bank
  // Both banks of a chain take their write word from one multiplexer, so a
  // register access keeps ingest off the whole pair for its slot.
  for (genvar index = 0; index < 16; index++) begin : g_block
    assign write_block[index] = read_valid || (access_grant && access_bank[3:1] == 3'(index / 2));
  end

  // Grant stage
  logic       read_stage;
  logic [7:0] read_stage_addr;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_stage <= 1'b0;
      access_stage <= 1'b0;
      memory_stage <= 1'b0;
      mem_ack <= 1'b0;
      access_read_back <= 1'b0;
    end else begin
      read_stage <= read_valid;
      access_stage <= access_grant;
      memory_stage <= access_stage;
      mem_ack <= memory_stage;
      access_read_back <= memory_stage && !access_we;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_addr <= read_addr;
  end

  // Reset seen
  // From a random start rst_sync_n can read high before the synchronizer has
  // been cleared, so the assertions wait for the first reset. Only they read
  // this flag, a two-state variable that starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Write words
  logic [127:0] chain_word [8];

  for (genvar chain = 0; chain < 8; chain++) begin : g_word
    logic register_data;

    always_ff @(posedge clk) begin
      register_data <= access_stage && access_bank[3:1] == 3'(chain);
    end

    assign chain_word[chain] = register_data ? access_wdata : write_data[128 * chain +: 128];

    // One writer a pair
    a_one_word: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
      !(access_stage && access_bank[3:1] == 3'(chain) && write_valid && write_bank[3:1] == 3'(chain)));
  end

  // Memories
  logic [127:0] read_word [16];

  for (genvar index = 0; index < 16; index++) begin : g_bank
    logic       access_here;
    logic       write_here;
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;

    assign access_here = access_stage && access_bank == 4'(index);
    assign write_here = write_valid && write_bank == 4'(index);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable <= read_stage || access_here || write_here;
        write_enable <= (access_here && access_we) || write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_stage) begin
        address <= read_stage_addr;
      end else if (access_here) begin
        address <= access_addr;
      end else begin
        address <= write_addr;
      end
    end

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (chain_word[index / 2]),
      .rdata (read_word[index])
    );

    assign slice_data[128 * index +: 128] = read_word[index];

    // One request a slot
    a_one_request: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
      $onehot0({read_stage, access_here, write_here}));
  end

  // Register read data
  // Each half of the memory row selects and registers its own word, so that
  // no gate takes read data from both ends of the block; a single selection
  // over all sixteen banks crowded the strip under the coefficient memories.
  // The acknowledge comes a cycle after the access for the same reason. The
  // word is zero outside its cycle, so that it can be merged with the
  // coefficient memories' answer.
  logic [127:0] half_word [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (access_read_back && access_bank[3] == 1'(half)) begin
        half_word[half] <= read_word[{1'(half), access_bank[2:0]}];
      end else begin
        half_word[half] <= 128'd0;
      end
    end
  end

  assign mem_rdata = half_word[0] | half_word[1];

endmodule
