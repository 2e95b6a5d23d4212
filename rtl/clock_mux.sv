// Clock multiplexer for scan test, the kit's AND-OR cell with an inverted select
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The select is static in each mode, so the cell's two inputs never
  // switch while a clock passes.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
