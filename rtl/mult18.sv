// Signed 18 x 18 multiplier in two register stages behind registered operands
module mult18 (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [9:0]  b_low;
  logic signed [8:0]  b_high;
  logic signed [27:0] low_q;
  logic signed [26:0] high_q;

  // b splits into an unsigned low half and a signed high half
  assign b_low = $signed({1'b0, b[8:0]});
  assign b_high = $signed(b[17:9]);

  // partial products
  always_ff @(posedge clk) begin
    low_q <= 28'(a) * 28'(b_low);
    high_q <= 27'(a) * 27'(b_high);
  end

  // final sum
  always_ff @(posedge clk) begin
    product <= (36'(high_q) <<< 9) + 36'(low_q);
  end

endmodule
