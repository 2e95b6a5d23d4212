// Unit test of a lane's eight operand slices: loads, 36-bit entry writes from both ports and reads
`timescale 1ns/1ps

module lane_slice_tb;

  localparam int CHAINS = 8;
  localparam int ENTRIES = 7;
  localparam int LOADS = 60;

  logic clk = 1'b0;

  always #0.625 clk = !clk;

  // Buses shared by the slices, as in the lane
  logic          rst_n = 1'b0;
  logic          core_enable = 1'b0;
  logic          core_clk;
  logic          load = 1'b0;
  logic [2047:0] load_data = '0;
  logic          write_valid = 1'b0;
  logic [2:0]    write_chain_a = '0;
  logic [2:0]    write_slot_a = '0;
  logic [35:0]   write_data_a = '0;
  logic [2:0]    write_chain_b = '0;
  logic [2:0]    write_slot_b = '0;
  logic [35:0]   write_data_b = '0;
  logic          read_valid_a = 1'b0;
  logic [2:0]    read_chain_a = '0;
  logic [2:0]    read_slot_a = '0;
  logic          read_valid_b = 1'b0;
  logic [2:0]    read_chain_b = '0;
  logic [2:0]    read_slot_b = '0;
  logic [35:0]   word_a [CHAINS];
  logic [35:0]   word_b [CHAINS];
  logic [3:0]    exponent [CHAINS];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (core_enable || !rst_n),
    .test_enable (1'b0),
    .gclk        (core_clk)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_slice
    lane_slice #(
      .CHAIN (3'(chain))
    ) u_slice (
      .clk           (clk),
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .load          (load),
      .load_data     (load_data[256 * chain +: 256]),
      .write_valid   (write_valid),
      .write_chain_a (write_chain_a),
      .write_slot_a  (write_slot_a),
      .write_data_a  (write_data_a),
      .write_chain_b (write_chain_b),
      .write_slot_b  (write_slot_b),
      .write_data_b  (write_data_b),
      .read_valid_a  (read_valid_a),
      .read_chain_a  (read_chain_a),
      .read_slot_a   (read_slot_a),
      .read_valid_b  (read_valid_b),
      .read_chain_b  (read_chain_b),
      .read_slot_b   (read_slot_b),
      .word_a        (word_a[chain]),
      .word_b        (word_b[chain]),
      .exponent      (exponent[chain])
    );
  end

  int errors = 0;
  int load_number = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: load %0d: %s", $realtime, load_number, message);
  endtask

  // Reference
  // A load puts measurement k of chain t into entry k, with the entry's top
  // four bits from bits 4k+7 to 4k+4 of the exponent word (slot 7) and the
  // exponent from its bits 3:0. Port A wins a write when both ports name one
  // chain. A read gives the entry as it was before the writes of its own
  // cycle, one core clock later, on the port that asked; the other slices
  // give zero. Slot 7 reads as zero.
  logic [35:0] entry [CHAINS][8];
  logic [3:0]  exponent_of [CHAINS];

  task automatic load_reference();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [255:0] data;
      data = load_data[256 * chain +: 256];
      for (int slot = 0; slot < ENTRIES; slot++) begin
        entry[chain][slot] = {data[224 + 4 * slot + 4 +: 4], data[32 * slot +: 32]};
      end
      entry[chain][7] = 36'd0;
      exponent_of[chain] = data[227:224];
    end
  endtask

  // Reads expected at the next falling edge
  bit          expect_a;
  bit          expect_b;
  int          chain_a;
  int          chain_b;
  logic [35:0] expected_a;
  logic [35:0] expected_b;
  int          read_slot_of_a;
  int          read_slot_of_b;
  int          reads_checked = 0;

  task automatic check_reads();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [35:0] want_a;
      logic [35:0] want_b;
      want_a = (expect_a && chain == chain_a) ? expected_a : 36'd0;
      want_b = (expect_b && chain == chain_b) ? expected_b : 36'd0;
      if (word_a[chain] !== want_a) begin
        fail($sformatf("chain %0d slot %0d on port A reads %h, expected %h", chain, read_slot_of_a, word_a[chain],
                       want_a));
      end
      if (word_b[chain] !== want_b) begin
        fail($sformatf("chain %0d slot %0d on port B reads %h, expected %h", chain, read_slot_of_b, word_b[chain],
                       want_b));
      end
      if (exponent[chain] !== exponent_of[chain]) begin
        fail($sformatf("chain %0d: exponent %0d, expected %0d", chain, exponent[chain], exponent_of[chain]));
      end
    end
    reads_checked += int'(expect_a) + int'(expect_b);
  endtask

  // One cycle of bus traffic, driven at a falling edge: reads on either
  // port of two different chains, and writes from either port.
  task automatic bus_cycle(input bit read_a, input int chain_read_a, input int slot_read_a, input bit read_b,
                           input int chain_read_b, input int slot_read_b, input bit write);
    read_valid_a = read_a;
    read_chain_a = 3'(chain_read_a);
    read_slot_a = 3'(slot_read_a);
    read_valid_b = read_b;
    read_chain_b = 3'(chain_read_b);
    read_slot_b = 3'(slot_read_b);
    write_valid = write;
    write_chain_a = 3'($urandom());
    write_slot_a = 3'($urandom_range(0, ENTRIES - 1));
    write_data_a = {$urandom(), $urandom()};
    write_chain_b = 3'($urandom());
    write_slot_b = 3'($urandom_range(0, ENTRIES - 1));
    write_data_b = {$urandom(), $urandom()};

    expect_a = read_a;
    expect_b = read_b;
    chain_a = chain_read_a;
    chain_b = chain_read_b;
    read_slot_of_a = slot_read_a;
    read_slot_of_b = slot_read_b;
    expected_a = entry[chain_read_a][slot_read_a];
    expected_b = entry[chain_read_b][slot_read_b];
    if (write) begin
      entry[write_chain_a][write_slot_a] = write_data_a;
      if (write_chain_b != write_chain_a) begin
        entry[write_chain_b][write_slot_b] = write_data_b;
      end
    end
    @(negedge clk);
    check_reads();
  endtask

  // One load, then every entry read back before any write, then random
  // traffic. The load data is random, and every fourth load sets or clears
  // all spare bits of the exponent words.
  task automatic run_load();
    logic [2047:0] data;
    for (int word = 0; word < 64; word++) begin
      data[32 * word +: 32] = $urandom();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (load_number % 4 == 1) begin
        data[256 * chain + 228 +: 28] = '0;
      end else if (load_number % 4 == 3) begin
        data[256 * chain + 228 +: 28] = '1;
      end
    end

    @(negedge clk);
    core_enable = 1'b0;
    read_valid_a = 1'b0;
    read_valid_b = 1'b0;
    write_valid = 1'b0;
    load_data = data;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    load_reference();
    core_enable = 1'b1;
    expect_a = 1'b0;
    expect_b = 1'b0;
    @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < 8; slot++) begin
        bus_cycle(1'b1, chain, slot, 1'b1, (chain + 1 + load_number % 7) % CHAINS, 7 - slot, 1'b0);
      end
    end

    for (int step = 0; step < 120; step++) begin
      int chain_read_a;
      int chain_read_b;
      chain_read_a = $urandom_range(0, CHAINS - 1);
      chain_read_b = (chain_read_a + $urandom_range(1, CHAINS - 1)) % CHAINS;
      bus_cycle($urandom_range(0, 1), chain_read_a, $urandom_range(0, 7), $urandom_range(0, 1), chain_read_b,
                $urandom_range(0, 7), $urandom_range(0, 1));
    end
    bus_cycle(1'b0, 0, 0, 1'b0, 1, 0, 1'b0);
    load_number++;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < LOADS; index++) begin
      run_load();
    end

    $display("%0d loads, %0d reads checked", LOADS, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
