// Reset synchronizers, clock gates and the test clock selection
module clkrst #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             aresetn,
  input  logic             test_mode,
  input  logic             scan_en,

  output logic             aclk_selected,

  output logic             clk_rst_async_n,
  output logic             clk_rst_sync_n,
  output logic             aclk_rst_async_n,
  output logic             aclk_rst_sync_n,

  input  logic [LANES-1:0] lane_core_enable,
  input  logic             smoother_enable,
  input  logic             apply_enable,

  output logic [LANES-1:0] lane_core_clk,
  output logic             smoother_clk,
  output logic             apply_clk
);

  // aclk domain's clock
  // In scan test the aclk domain runs on clk, so that the tester drives one
  // clock and the paths between the domains carry no port skew.
  clock_mux u_aclk_mux (
    .clk_func    (aclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (aclk_selected)
  );

  // Resets
  reset_sync u_reset_sync_clk (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_async_n (clk_rst_async_n),
    .rst_sync_n  (clk_rst_sync_n)
  );

  reset_sync u_reset_sync_aclk (
    .clk         (aclk_selected),
    .rst_in_n    (aresetn),
    .rst_async_n (aclk_rst_async_n),
    .rst_sync_n  (aclk_rst_sync_n)
  );

  // Clock gates
  // Every gate is open while the clk domain is in reset, so that the
  // synchronous resets behind it take effect.
  logic in_reset;

  assign in_reset = !clk_rst_sync_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    clock_gate u_core_gate (
      .clk         (clk),
      .enable      (lane_core_enable[lane] || in_reset),
      .test_enable (scan_en),
      .gclk        (lane_core_clk[lane])
    );
  end

  clock_gate u_smoother_gate (
    .clk         (clk),
    .enable      (smoother_enable || in_reset),
    .test_enable (scan_en),
    .gclk        (smoother_clk)
  );

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_enable || in_reset),
    .test_enable (scan_en),
    .gclk        (apply_clk)
  );

endmodule
