// Signed 18 x 18 multiplier with a registered product
module mult18 (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  always_ff @(posedge clk) begin
    product <= 36'(a) * 36'(b);
  end

endmodule
