// Reciprocal unit of the lane. Each aligned energy is normalized as it arrives
// and kept in its slot as the leading-one position k, a zero flag and the
// 16-bit mantissa m. A radix-4 divider then takes the slots in order, forms two
// quotient digits a cycle, and four cycles later overwrites the mantissa with
// min(floor(2^31 / m), 65535), so a new operand starts every fourth cycle.
module recip (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         core_enable,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic         first_valid,
  input  logic [3:0]   first_slot,
  input  logic [33:0]  first_value,
  input  logic         second_valid,
  input  logic [3:0]   second_slot,
  input  logic [33:0]  second_value,
  output logic [83:0]  lead,
  output logic [13:0]  zero,
  output logic [223:0] value
);

  localparam int SLOTS = 14;

  logic [5:0]  lead_q [SLOTS];
  logic        zero_q [SLOTS];
  logic [15:0] value_q [SLOTS];
  logic [SLOTS-1:0] ready_q;

  // Arrival
  // The second input waits one cycle when both arrive together. Arrivals on
  // each input are at least three cycles apart, so one held operand is enough.
  logic        held_valid_q;
  logic [3:0]  held_slot_q;
  logic [33:0] held_value_q;
  logic        take_valid;
  logic [3:0]  take_slot;
  logic [33:0] take_value;

  always_comb begin
    if (first_valid) begin
      take_valid = 1'b1;
      take_slot = first_slot;
      take_value = first_value;
    end else if (held_valid_q) begin
      take_valid = 1'b1;
      take_slot = held_slot_q;
      take_value = held_value_q;
    end else begin
      take_valid = second_valid;
      take_slot = second_slot;
      take_value = second_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (first_valid) begin
      held_valid_q <= held_valid_q || second_valid;
    end else begin
      held_valid_q <= held_valid_q && second_valid;
    end
  end

  logic held_load;
  logic held_clk;

  assign held_load = second_valid && (first_valid || held_valid_q);

  // Every gate here also takes the core gate's enable, because the load terms
  // come from registers that hold their last value while the lane is idle.
  clock_gate u_gate_held (
    .clk         (clk),
    .enable      ((core_enable && held_load) || !rst_n),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slot_q <= second_slot;
    held_value_q <= second_value;
  end

  // Normalization
  logic [5:0]  position;
  logic [15:0] mantissa;

  always_comb begin
    position = 6'd0;
    for (int index = 0; index < 34; index++) begin
      if (take_value[index]) begin
        position = 6'(index);
      end
    end
  end

  assign mantissa = 16'((take_value << (6'd33 - position)) >> 18);

  // Divider
  logic [3:0]  job_q;
  logic [3:0]  current_q;
  logic        busy_q;
  logic [1:0]  step_q;
  logic [15:0] remainder_q;
  logic [11:0] quotient_q;
  logic [15:0] divisor_q;
  logic [17:0] divisor3_q;
  logic        can_take;
  logic        start;
  logic        last_step;
  logic [15:0] next_divisor;
  logic [17:0] first_step;
  logic [17:0] second_step;
  logic [15:0] quotient;
  logic [15:0] result;
  logic        divisor_clk;

  // One radix-4 digit: {digit, remainder} for remainder 4R less digit x m.
  function automatic logic [17:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor,
                                              input logic [17:0] divisor3);
    logic [17:0] four;
    logic [17:0] divisor2;
    four = {remainder, 2'b00};
    divisor2 = {1'b0, divisor, 1'b0};
    if (four >= divisor3) begin
      return {2'd3, 16'(four - divisor3)};
    end
    if (four >= divisor2) begin
      return {2'd2, 16'(four - divisor2)};
    end
    if (four >= {2'b00, divisor}) begin
      return {2'd1, 16'(four - {2'b00, divisor})};
    end
    return {2'd0, four[15:0]};
  endfunction

  assign can_take = (job_q < 4'(SLOTS)) && ready_q[job_q];
  assign last_step = busy_q && (step_q == 2'd3);
  assign start = (!busy_q || last_step) && can_take;
  assign next_divisor = (job_q < 4'(SLOTS)) ? value_q[job_q] : '0;
  assign first_step = divide_step(remainder_q, divisor_q, divisor3_q);
  assign second_step = divide_step(first_step[15:0], divisor_q, divisor3_q);
  assign quotient = {quotient_q[11:0], first_step[17:16], second_step[17:16]};

  // m = 2^15 alone gives 2^16, one past the range. A zero energy leaves a
  // result that nothing reads.
  assign result = (divisor_q == 16'h8000) ? 16'hFFFF : quotient;

  always_ff @(posedge core_clk) begin
    if (!rst_n || init) begin
      busy_q <= 1'b0;
      job_q <= 4'd0;
      step_q <= 2'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      job_q <= job_q + 4'd1;
      step_q <= 2'd0;
    end else if (last_step) begin
      busy_q <= 1'b0;
    end else if (busy_q) begin
      step_q <= step_q + 2'd1;
    end
  end

  clock_gate u_gate_divisor (
    .clk         (clk),
    .enable      ((core_enable && start) || !rst_n),
    .test_enable (scan_en),
    .gclk        (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    current_q <= job_q;
    divisor_q <= next_divisor;
    divisor3_q <= {2'b00, next_divisor} + {1'b0, next_divisor, 1'b0};
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      remainder_q <= 16'h8000;
      quotient_q <= 12'd0;
    end else begin
      remainder_q <= second_step[15:0];
      quotient_q <= quotient[11:0];
    end
  end

  // Slots
  always_ff @(posedge core_clk) begin
    if (!rst_n || init) begin
      ready_q <= '0;
    end else if (take_valid) begin
      ready_q[take_slot] <= 1'b1;
    end
  end

  // One-hot choice for each slot: a new operand, a result or no change
  logic [SLOTS-1:0] take_here;
  logic [SLOTS-1:0] result_here;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      take_here[slot] = take_valid && (take_slot == 4'(slot));
      result_here[slot] = last_step && (current_q == 4'(slot));
    end
  end

  // The seven bits of lead and zero flag in a slot are too few for a gate of
  // their own, so they keep their hold term on the core clock.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lead_q[slot] <= ({6{take_here[slot]}} & position) | ({6{!take_here[slot]}} & lead_q[slot]);
      zero_q[slot] <= (take_here[slot] && take_value == 34'd0) || (!take_here[slot] && zero_q[slot]);
    end
  end

  logic [SLOTS-1:0] value_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    clock_gate u_gate_value (
      .clk         (clk),
      .enable      ((core_enable && (take_here[slot] || result_here[slot])) || !rst_n),
      .test_enable (scan_en),
      .gclk        (value_clk[slot])
    );

    // A register of its own for each slot: an array written under several
    // clocks reads as a memory to the RTL check.
    logic [15:0] word;

    always_ff @(posedge value_clk[slot]) begin
      word <= ({16{take_here[slot]}} & mantissa) | ({16{result_here[slot]}} & result);
    end

    assign value_q[slot] = word;

    assign lead[6*slot +: 6] = lead_q[slot];
    assign zero[slot] = zero_q[slot];
    assign value[16*slot +: 16] = value_q[slot];
  end

endmodule
