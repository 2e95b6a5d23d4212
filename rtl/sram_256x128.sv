// 256 x 128 single-port SRAM around the kit macro
module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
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

  // Write-readback consistency
  // After "Data Integrity Drills", Drill 4. The simulators that run the bench
  // hold no sequence local variable, so the last write's address and word are
  // kept in registers instead. A read of that address before another write
  // must return the word in the next cycle. The reset only clears the
  // tracking, so words written before a reset are not checked. Nothing but
  // the assertion reads these registers, so synthesis removes them.
  logic         tracked;
  logic [7:0]   tracked_addr;
  logic [127:0] tracked_word;
  logic         check;

  always_ff @(posedge clk) begin
    check <= ce && !we && tracked && (addr == tracked_addr);
    if (!rst_n) begin
      tracked <= 1'b0;
    end else if (ce && we) begin
      tracked <= 1'b1;
    end
    if (ce && we) begin
      tracked_addr <= addr;
      tracked_word <= wdata;
    end
  end

  a_write_readback: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    check |-> (rdata == tracked_word));

endmodule
