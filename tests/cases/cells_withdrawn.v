// Each instance below is off the approved list
module cells_withdrawn (input a, input b, input c, input clk, output s, output co, output y, output z, output w);
  wire n1;
  FAx1_ASAP7_75t_R u_full_adder (.A(a), .B(b), .CI(c), .SN(s), .CON(co));
  AOI31xp33_ASAP7_75t_L u_aoi31 (.A1(a), .A2(b), .A3(c), .B(n1), .Y(y));
  AO33x2_ASAP7_75t_R u_ao33 (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .Y(z));
  INVxp33_ASAP7_75t_R u_small_inverter (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SRAM u_sram_flavour (.A(b), .Y(w));
  NAND2x1_ASAP7_75t_R u_approved (.A(a), .B(b), .Y());
endmodule
