// Unit test of clkrst: each clock gate passes a clk edge only when its enable, the reset or scan asks, and the aclk
// domain runs on clk in test mode
`timescale 1ns/1ps

module clkrst_tb;

  localparam int LANES = 2;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #0.625 clk = !clk;

  always @(posedge clk) begin
    aclk = !aclk;
  end

  logic             rst_n = 1'b0;
  logic             aresetn = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic             aclk_selected;
  logic [LANES-1:0] lane_core_enable = '0;
  logic             smoother_enable = 1'b0;
  logic             apply_enable = 1'b0;
  logic             clk_rst_async_n;
  logic             clk_rst_sync_n;
  logic             aclk_rst_async_n;
  logic             aclk_rst_sync_n;
  logic [LANES-1:0] lane_core_clk;
  logic             smoother_clk;
  logic             apply_clk;

  clkrst #(
    .LANES (LANES)
  ) u_clkrst (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .aresetn          (aresetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .aclk_selected    (aclk_selected),
    .clk_rst_async_n  (clk_rst_async_n),
    .clk_rst_sync_n   (clk_rst_sync_n),
    .aclk_rst_async_n (aclk_rst_async_n),
    .aclk_rst_sync_n  (aclk_rst_sync_n),
    .lane_core_enable (lane_core_enable),
    .smoother_enable  (smoother_enable),
    .apply_enable     (apply_enable),
    .lane_core_clk    (lane_core_clk),
    .smoother_clk     (smoother_clk),
    .apply_clk        (apply_clk)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // Gate names, lanes first
  localparam int GATES = LANES + 2;

  function automatic string gate_name(input int gate);
    if (gate < LANES) begin
      return $sformatf("lane %0d core", gate);
    end
    if (gate == LANES) begin
      return "smoother";
    end
    return "apply";
  endfunction

  logic [GATES-1:0] enables;
  logic [GATES-1:0] gated;

  assign enables = {apply_enable, smoother_enable, lane_core_enable};
  assign gated = {apply_clk, smoother_clk, lane_core_clk};

  // Expected edges
  // The inputs change at the falling clk edge. At the rising edge each gate
  // passes the edge if its enable, the clk domain's reset or scan_en was
  // high in the low phase before it, and otherwise its clock stays low for
  // the whole cycle.
  logic [GATES-1:0] open_expected;
  bit               low_phase_seen = 1'b0;
  int               edges_passed [GATES];
  int               edges_held [GATES];

  always @(negedge clk) begin
    #0.3;
    open_expected = enables | {GATES{!clk_rst_sync_n || scan_en}};
    low_phase_seen = 1'b1;
  end

  always @(posedge clk) begin
    #0.1;
    for (int gate = 0; gate < GATES && low_phase_seen; gate++) begin
      if (gated[gate] !== open_expected[gate]) begin
        fail($sformatf("%s clock %s at a clk edge with enable %b, reset %b, scan_en %b", gate_name(gate),
                       (gated[gate] === 1'b1) ? "passed" : "held", enables[gate], !clk_rst_sync_n, scan_en));
      end
      if (open_expected[gate]) begin
        edges_passed[gate]++;
      end else begin
        edges_held[gate]++;
      end
    end
  end

  // A gated clock has no edge of its own between two clk edges
  always @(negedge clk) begin
    #0.1;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gated[gate] !== 1'b0) begin
        fail($sformatf("%s clock high while clk is low", gate_name(gate)));
      end
    end
  end

  // aclk domain's clock
  // test_mode changes only at a falling clk edge while aclk is low, as a
  // tester holds it for a whole session. The selected clock is compared
  // with its source shortly after every clk edge.
  int selected_edges [2];

  always @(clk) begin
    #0.1;
    if (aclk_selected !== (test_mode ? clk : aclk)) begin
      fail($sformatf("aclk domain clock %b with test_mode %b, clk %b, aclk %b", aclk_selected, test_mode, clk, aclk));
    end
  end

  always @(posedge aclk_selected) begin
    selected_edges[test_mode]++;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    selected_edges[0] = 0;
    selected_edges[1] = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      edges_passed[gate] = 0;
      edges_held[gate] = 0;
    end

    // Random enables, with resets of both domains and scan shift now and then
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      lane_core_enable = LANES'($urandom());
      smoother_enable = ($urandom_range(0, 2) == 0);
      apply_enable = ($urandom_range(0, 2) == 0);
      if (cycle % 500 == 100) begin
        rst_n = 1'b0;
      end
      if (cycle % 500 == 108) begin
        rst_n = 1'b1;
      end
      if (cycle % 700 == 300) begin
        aresetn = 1'b0;
      end
      if (cycle % 700 == 316) begin
        aresetn = 1'b1;
      end
      scan_en = (cycle % 900 >= 600 && cycle % 900 < 640);
      if (!aclk) begin
        test_mode = (cycle % 1100 >= 800 && cycle % 1100 < 900);
      end
    end

    // The aclk domain ran on both clocks
    $display("aclk domain clock: %0d edges from aclk, %0d from clk", selected_edges[0], selected_edges[1]);
    if (selected_edges[0] < 100 || selected_edges[1] < 100) begin
      fail("aclk domain clock: too few edges from aclk or clk");
    end

    // Every gate passed and held edges
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s clock: %0d edges passed, %0d held", gate_name(gate), edges_passed[gate], edges_held[gate]);
      if (edges_passed[gate] < 100 || edges_held[gate] < 100) begin
        fail($sformatf("%s clock: too few edges passed or held", gate_name(gate)));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
