// Unit test of the lane's reciprocal unit: every slot's leading-one position, zero flag and reciprocal
`timescale 1ns/1ps

module recip_tb;

  import rcal_model_pkg::*;

  localparam int SLOTS = 14;
  localparam int GROUPS = 40;

  logic clk = 1'b0;

  always #0.625 clk = !clk;

  // The core clock is gated as in the lane: open while the lane works and in reset
  logic         rst_n = 1'b0;
  logic         core_enable = 1'b0;
  logic         core_clk;
  logic         init = 1'b0;
  logic         first_valid = 1'b0;
  logic [3:0]   first_slot = '0;
  logic [33:0]  first_value = '0;
  logic         second_valid = 1'b0;
  logic [3:0]   second_slot = '0;
  logic [33:0]  second_value = '0;
  logic [83:0]  lead;
  logic [13:0]  zero;
  logic [223:0] value;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (core_enable || !rst_n),
    .test_enable (1'b0),
    .gclk        (core_clk)
  );

  recip u_recip (
    .clk          (clk),
    .core_clk     (core_clk),
    .core_enable  (core_enable),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .init         (init),
    .first_valid  (first_valid),
    .first_slot   (first_slot),
    .first_value  (first_value),
    .second_valid (second_valid),
    .second_slot  (second_slot),
    .second_value (second_value),
    .lead         (lead),
    .zero         (zero),
    .value        (value)
  );

  int errors = 0;
  int group_number = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: group %0d: %s", $realtime, group_number, message);
  endtask

  // Energies of one group
  // Any width from zero to the full 34 bits, and now and then the values
  // at the edges of the divider's range: a power of two, whose mantissa is
  // 2^15, and the largest mantissa.
  function automatic logic [33:0] random_energy();
    int width;
    logic [33:0] energy;
    width = $urandom_range(0, 34);
    energy = {$urandom(), $urandom()};
    case ($urandom_range(0, 9))
      0: return 34'd0;
      1: return 34'd1 << $urandom_range(0, 33);
      2: return (34'd1 << ($urandom_range(16, 34))) - 34'd1;
      default: return (width == 0) ? 34'd0 : energy & ((34'd1 << width) - 34'd1);
    endcase
  endfunction

  // One group
  // The terms (slots 0 to 6) arrive on the second input and the energies
  // (slots 7 to 13) on the first, each input in its own random order and at
  // least three cycles apart, with arrivals on both inputs in one cycle among
  // them. The core clock stops for a while before the group and is on from
  // the init pulse.
  logic [33:0] energy_of [SLOTS];

  task automatic run_group(input bit check = 1'b1);
    int first_order [$];
    int second_order [$];
    int first_wait;
    int second_wait;

    for (int slot = 0; slot < SLOTS; slot++) begin
      energy_of[slot] = random_energy();
      if (slot < 7) begin
        second_order.push_back(slot);
      end else begin
        first_order.push_back(slot);
      end
    end
    first_order.shuffle();
    second_order.shuffle();

    @(negedge clk);
    core_enable = 1'b0;
    repeat ($urandom_range(0, 6)) @(negedge clk);
    core_enable = 1'b1;
    init = 1'b1;
    @(negedge clk);
    init = 1'b0;

    first_wait = $urandom_range(0, 4);
    second_wait = $urandom_range(0, 4);
    while (first_order.size() > 0 || second_order.size() > 0) begin
      first_valid = 1'b0;
      second_valid = 1'b0;
      if (first_order.size() > 0) begin
        if (first_wait == 0) begin
          first_valid = 1'b1;
          first_slot = 4'(first_order.pop_front());
          first_value = energy_of[first_slot];
          first_wait = $urandom_range(3, 6);
        end
        first_wait--;
      end
      if (second_order.size() > 0) begin
        if (second_wait == 0) begin
          second_valid = 1'b1;
          second_slot = 4'(second_order.pop_front());
          second_value = energy_of[second_slot];
          second_wait = $urandom_range(3, 6);
        end
        second_wait--;
      end
      @(negedge clk);
    end
    first_valid = 1'b0;
    second_valid = 1'b0;

    // Fourteen divisions of four cycles each after the last arrival at most
    repeat (4 * SLOTS + 8) @(negedge clk);
    if (check) begin
      check_group();
    end
    group_number++;
  endtask

  // Every slot against the model. A zero energy's value is not read by the
  // lane, so only its flag is checked.
  task automatic check_group();
    for (int slot = 0; slot < SLOTS; slot++) begin
      longint energy;
      int expected_lead;
      energy = longint'(energy_of[slot]);
      expected_lead = (energy == 0) ? 0 : leading_one(energy);
      if (zero[slot] !== (energy == 0)) begin
        fail($sformatf("slot %0d: zero flag %b for energy %0d", slot, zero[slot], energy));
      end
      if (lead[6 * slot +: 6] !== 6'(expected_lead)) begin
        fail($sformatf("slot %0d: leading one at %0d for energy %0d, expected %0d", slot, lead[6 * slot +: 6],
                       energy, expected_lead));
      end
      if (energy != 0 && value[16 * slot +: 16] !== 16'(reciprocal_of(energy))) begin
        fail($sformatf("slot %0d: value %0d for energy %0d (mantissa %0d), expected the reciprocal %0d", slot,
                       value[16 * slot +: 16], energy, mantissa_of(energy), reciprocal_of(energy)));
      end
    end
  endtask

  // An idle core
  // While the core clock is stopped, the unit's load terms come from
  // registers that hold their last value, so each gate on clk also takes the
  // core's enable. Arrivals offered on both inputs with the core idle must
  // leave every slot as it was.
  task automatic idle_arrivals();
    logic [83:0]  lead_before;
    logic [13:0]  zero_before;
    logic [223:0] value_before;
    @(negedge clk);
    core_enable = 1'b0;
    @(negedge clk);
    lead_before = lead;
    zero_before = zero;
    value_before = value;
    repeat (3 * SLOTS) begin
      first_valid = 1'b1;
      first_slot = 4'($urandom_range(0, SLOTS - 1));
      first_value = random_energy();
      second_valid = 1'b1;
      second_slot = 4'($urandom_range(0, SLOTS - 1));
      second_value = random_energy();
      @(negedge clk);
    end
    first_valid = 1'b0;
    second_valid = 1'b0;
    @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (value[16 * slot +: 16] !== value_before[16 * slot +: 16]) begin
        fail($sformatf("slot %0d: value changed from %0d to %0d while the core was idle", slot,
                       value_before[16 * slot +: 16], value[16 * slot +: 16]));
      end
      if (lead[6 * slot +: 6] !== lead_before[6 * slot +: 6] || zero[slot] !== zero_before[slot]) begin
        fail($sformatf("slot %0d: leading one or zero flag changed while the core was idle", slot));
      end
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int group = 0; group < GROUPS; group++) begin
      run_group();
      if (group % 4 == 3 && group < GROUPS - 1) begin
        idle_arrivals();
      end
    end

    // A reset cuts the next group, and the one after it is whole
    run_group(1'b0);
    run_group();

    $display("%0d groups of %0d slots", GROUPS + 1, SLOTS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Reset in mid-group
  initial begin
    wait (group_number == GROUPS);
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
