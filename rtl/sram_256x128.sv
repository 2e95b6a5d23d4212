// 256 x 128 single-port SRAM around the kit macro
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Write-readback consistency, after "Data Integrity Drills", Drill 4. The
  // read word arrives in the cycle after the read, so the compare is one cycle
  // later. Verilator cannot elaborate sequence local variables, so the check
  // runs in the four-state simulator only.
`ifndef VERILATOR
  property p_write_readback;
    logic [7:0]   address;
    logic [127:0] word;
    @(posedge clk)
    ((ce && we, address = addr, word = wdata)
      ##1 (!(ce && we && (addr == address)))[*0:$]
      ##0 (ce && !we && (addr == address)))
    |=> (rdata == word);
  endproperty

  a_write_readback: assert property (p_write_readback);
`endif

endmodule
