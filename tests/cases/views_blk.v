module blk (clk, a, y);
  input clk;
  input a;
  output y;
  wire state_n;

  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(a), .QN(state_n));
  INVx1_ASAP7_75t_R drive (.A(state_n), .Y(y));
endmodule
