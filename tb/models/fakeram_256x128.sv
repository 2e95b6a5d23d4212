// Simulation model of the kit's 256 x 128 SRAM, with overwriting writes
//
// The kit's own model ORs a write into the old word and drives X after an idle
// cycle. This one writes the new word, returns the old word on a write as the
// kit's does, and keeps rd_out unchanged while ce_in is low.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
