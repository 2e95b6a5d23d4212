// As census_small.v, with a spare cluster of a tie cell, an inverter, an AO22 and a flip-flop.
// The spare flip-flop sits behind the clock gate, which must still count two flip-flops.
module census_spares (clk, enable, a, b, y, z);
  input clk;
  input [1:0] enable;
  input a;
  input b;
  output y;
  output [1:0] z;
  wire gated_clock, leaf_clock, hold_n, b_n;
  wire \u_core.q0_n , \u_core.q0 , \u_core.d0 ;
  wire \u_core.q1_n , \u_core.d1 ;
  wire q2_n;
  wire spare_c00_tielo_0;

  ICGx1_ASAP7_75t_R \u_clkrst.u_icg  (.CLK(clk), .ENA(enable[1]), .SE(1'b0), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(gated_clock), .Y(leaf_clock));

  DFFHQNx1_ASAP7_75t_R \u_core.q0$_DFFE_PP_  (.CLK(leaf_clock), .D(\u_core.d0 ), .QN(\u_core.q0_n ));
  INVx1_ASAP7_75t_R \u_core._1_  (.A(\u_core.q0_n ), .Y(\u_core.q0 ));
  INVx1_ASAP7_75t_R \u_core._2_  (.A(enable[0]), .Y(hold_n));
  AO22x1_ASAP7_75t_R \u_core._3_  (.A1(\u_core.q0 ), .A2(hold_n), .B1(a), .B2(enable[0]), .Y(\u_core.d0 ));

  DFFHQNx1_ASAP7_75t_R \u_core.q1$_DFFE_PP_  (.CLK(gated_clock), .D(\u_core.d1 ), .QN(\u_core.q1_n ));
  INVx1_ASAP7_75t_R \u_core._4_  (.A(b), .Y(b_n));
  OAI22x1_ASAP7_75t_R \u_core._5_  (.A1(\u_core.q1_n ), .A2(enable[0]), .B1(b_n), .B2(hold_n), .Y(\u_core.d1 ));
  INVx1_ASAP7_75t_R \u_core._6_  (.A(\u_core.q1_n ), .Y(y));

  DFFHQNx1_ASAP7_75t_R \u_io.q2$_DFF_P_  (.CLK(clk), .D(a), .QN(q2_n));
  TAPCELL_ASAP7_75t_R TAP_0 ();

  TIELOx1_ASAP7_75t_R spare_c00_tielo_0 (.L(spare_c00_tielo_0));
  INVx1_ASAP7_75t_R spare_c00_inv_0 (.A(spare_c00_tielo_0), .Y());
  AO22x1_ASAP7_75t_R spare_c00_ao22_0 (.A1(spare_c00_tielo_0), .A2(spare_c00_tielo_0), .B1(spare_c00_tielo_0), .B2(spare_c00_tielo_0), .Y());
  SDFHx1_ASAP7_75t_R spare_c00_dff_clk_0 (.CLK(gated_clock), .D(spare_c00_tielo_0), .SE(spare_c00_tielo_0), .SI(spare_c00_tielo_0), .QN());
  assign z = {q2_n, b_n};
endmodule
