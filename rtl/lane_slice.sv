// Operand slice of one transmitting chain, with its registered slot select
module lane_slice #(
  parameter logic [2:0] CHAIN = 3'd0
) (
  input  logic         slice_clk,
  input  logic         core_clk,
  input  logic [255:0] load_data,
  input  logic         select_valid,
  input  logic [2:0]   select_chain_a,
  input  logic [2:0]   select_slot_a,
  input  logic [2:0]   select_chain_b,
  input  logic [2:0]   select_slot_b,
  output logic [31:0]  word_a,
  output logic [31:0]  word_b,
  output logic [3:0]   exponent
);

  // Only bits 3:0 of slot 7, the exponent, are kept.
  logic [31:0] measurement_q [7];
  logic [3:0]  exponent_q;

  always_ff @(posedge slice_clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      measurement_q[slot] <= load_data[32*slot +: 32];
    end
    exponent_q <= load_data[227:224];
  end

  // Slot select
  logic        use_a;
  logic        use_b;
  logic [2:0]  slot;
  logic [31:0] word_q;
  logic        on_a_q;
  logic        on_b_q;

  assign use_a = select_valid && (select_chain_a == CHAIN);
  assign use_b = select_valid && (select_chain_b == CHAIN);
  assign slot = use_a ? select_slot_a : select_slot_b;

  always_ff @(posedge core_clk) begin
    word_q <= measurement_q[slot];
    on_a_q <= use_a;
    on_b_q <= use_b;
  end

  assign word_a = on_a_q ? word_q : 32'd0;
  assign word_b = on_b_q ? word_q : 32'd0;
  assign exponent = exponent_q;

endmodule
