// Cross-product store of the lane: 56 complex entries in an even and an odd bank
module lane_store (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_addr_even,
  input  logic [4:0]  write_addr_odd,
  input  logic [35:0] write_data_even,
  input  logic [35:0] write_data_odd,
  input  logic [4:0]  read_addr,
  output logic [35:0] read_data_even,
  output logic [35:0] read_data_odd
);

  logic [35:0] even_q [28];
  logic [35:0] odd_q [28];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      even_q[write_addr_even] <= write_data_even;
      odd_q[write_addr_odd] <= write_data_odd;
    end
  end

  assign read_data_even = even_q[read_addr];
  assign read_data_odd = odd_q[read_addr];

endmodule
