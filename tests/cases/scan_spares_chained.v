// As scan_spares.v, with the spare flop stitched into the chain between q[0] and q[1] by SI alone, its SE still tied
module scan_spares_chained (clk, test_mode, scan_en, scan_in, scan_out, d);
  input clk;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire q0_n;
  wire q1_n;
  wire clk_leaf;
  wire spare_c00_tielo_0_net;
  wire spare_qn;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R \u_core.q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d),
    .QN(q0_n),
    .SE(scan_en),
    .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R \u_core.q[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(q0_n),
    .QN(q1_n),
    .SE(scan_en),
    .SI(spare_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q1_n),
    .B(test_mode),
    .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_R spare_c00_tielo_0 (.L(spare_c00_tielo_0_net));
  SDFHx1_ASAP7_75t_R spare_c00_dff_clk_0 (.CLK(clk_leaf),
    .D(spare_c00_tielo_0_net),
    .QN(spare_qn),
    .SE(spare_c00_tielo_0_net),
    .SI(q0_n));
endmodule
