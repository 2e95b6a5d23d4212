// Approved cells only, one macro, SLVT below the cap
module sram_wrap (input clk, input [7:0] addr, output [127:0] rd);
  fakeram_256x128 u_mem (.clk(clk), .addr_in(addr), .rd_out(rd));
endmodule

module cells_pass (input clk, input a, input b, output y, output [127:0] rd);
  wire n1, n2, q;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI22x1_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B1(n1), .B2(q), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(n2), .QN(q));
  BUFx4_ASAP7_75t_SL u_buf (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_0 ();
  FILLERxp5_ASAP7_75t_SL FILLER_0_1 ();
  sram_wrap u_ram (.clk(clk), .addr({a, b, a, b, a, b, a, b}), .rd(rd));
endmodule
