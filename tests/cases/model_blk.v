module blk (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire state_n;

  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(a), .QN(state_n));
  INVx1_ASAP7_75t_R drive (.A(state_n), .Y(y));
  BUFx2_ASAP7_75t_R pass (.A(b), .Y(z));
endmodule
