// Behavioural latch-and-AND clock gate for the lane testbench
module lane_tb_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable;
    end
  end

  assign gclk = clk && enable_latch;

endmodule
