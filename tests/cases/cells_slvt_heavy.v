// Approved cells, but three of the five counted cells are SLVT
module cells_slvt_heavy (input a, input b, output y);
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_0 ();
  DECAPx2_ASAP7_75t_SL DECAP_0_1 ();
  DECAPx2_ASAP7_75t_SL DECAP_0_2 ();
endmodule
