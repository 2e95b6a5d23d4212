module blk (clk, a, y, VDD, VSS);
  input clk;
  input a;
  output y;
  inout VDD;
  inout VSS;
  wire state_n;

  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(a), .QN(state_n), .VDD(VDD), .VSS(VSS));
  INVx1_ASAP7_75t_R drive (.A(state_n), .Y(y), .VDD(VDD), .VSS(VSS));
  TAPCELL_ASAP7_75t_R tap (.VDD(VDD), .VSS(VSS));
endmodule
