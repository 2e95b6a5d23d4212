// Control outputs of rcal after both resets, from an unknown start state
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam realtime ACLK_PERIOD = 2.5ns;
  localparam int WATCH_CYCLES = 64;

  // Ports, every transfer idle
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        meas_valid = 1'b0;
  wire         meas_ready;
  logic [63:0] meas_data = '0;
  logic [7:0]  meas_group = '0;
  logic [2:0]  meas_tx = '0;
  logic [1:0]  meas_beat = '0;
  logic        chest_valid = 1'b0;
  wire         chest_ready;
  logic [31:0] chest_data = '0;
  logic [2:0]  chest_chain = '0;
  logic [7:0]  chest_group = '0;
  logic        chest_last = 1'b0;
  wire         cal_valid;
  logic        cal_ready = 1'b1;
  wire  [31:0] cal_data;
  wire  [2:0]  cal_chain;
  wire  [7:0]  cal_group;
  wire         cal_last;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  rcal dut (.*);

  // Clocks: every aclk rising edge falls on a clk rising edge
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    forever begin
      #(CLK_PERIOD / 2) aclk = 1'b1;
      #(ACLK_PERIOD / 2) aclk = 1'b0;
      #(ACLK_PERIOD / 2 - CLK_PERIOD / 2);
    end
  end

  // Control outputs by domain
  wire [2:0] clk_handshake = {meas_ready, chest_ready, cal_valid};
  wire [5:0] aclk_handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
  wire [3:0] idle_low = {cal_valid, s_axi_bvalid, s_axi_rvalid, irq};

  localparam string CLK_NAMES [3] = '{"meas_ready", "chest_ready", "cal_valid"};
  localparam string ACLK_NAMES [6] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                       "s_axi_rvalid", "irq"};

  int failures;
  int reports;

  function automatic void fail(string text);
    failures++;
    if (reports < 20) begin
      reports++;
      $display("xcheck: %s", text);
    end
  endfunction

  function automatic void check_known(int cycle);
    foreach (CLK_NAMES[bit_index]) begin
      if ($isunknown(clk_handshake[2 - bit_index])) begin
        fail($sformatf("cycle %0d: %s is %b", cycle, CLK_NAMES[bit_index], clk_handshake[2 - bit_index]));
      end
    end
    foreach (ACLK_NAMES[bit_index]) begin
      if ($isunknown(aclk_handshake[5 - bit_index])) begin
        fail($sformatf("cycle %0d: %s is %b", cycle, ACLK_NAMES[bit_index], aclk_handshake[5 - bit_index]));
      end
    end
    if (scan_out !== '0) fail($sformatf("cycle %0d: scan_out is %b with test_mode low", cycle, scan_out));
  endfunction

  initial begin
    int rst_cycles;
    int arst_cycles;
    int cycle;
    int clk_release;
    int aclk_release;
    logic [31:0] signature;

    // Reset lengths, by default the specification's minimum
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 8;
    if (!$value$plusargs("arst_cycles=%d", arst_cycles)) arst_cycles = 8;
    $display("xcheck: rst_n low for %0d clk cycles, aresetn low for %0d aclk cycles", rst_cycles, arst_cycles);

    fork
      #(rst_cycles * CLK_PERIOD) rst_n = 1'b1;
      #(arst_cycles * ACLK_PERIOD) aresetn = 1'b1;
    join_none

    // Both resets are asserted from time zero. Every control output must be
    // known at every clk falling edge, forced low while its domain is in
    // reset, and the valid outputs and irq stay low with no transfer offered.
    signature = '0;
    cycle = 0;
    clk_release = -1;
    aclk_release = -1;
    while (clk_release < 0 || aclk_release < 0 || cycle < clk_release + WATCH_CYCLES
           || cycle < aclk_release + WATCH_CYCLES) begin
      @(negedge clk);
      check_known(cycle);
      if (!rst_n && clk_handshake !== '0) fail($sformatf("cycle %0d: clk handshake outputs %b in reset", cycle,
                                                        clk_handshake));
      if (!aresetn && aclk_handshake !== '0) fail($sformatf("cycle %0d: aclk handshake outputs %b in reset",
                                                            cycle, aclk_handshake));
      if (idle_low !== '0) fail($sformatf("cycle %0d: cal_valid, bvalid, rvalid, irq are %b with no transfer",
                                          cycle, idle_low));
      if (rst_n && clk_release < 0) clk_release = cycle;
      if (aresetn && aclk_release < 0) aclk_release = cycle;
      if (rst_n && aresetn) signature = {signature[30:0], signature[31]} ^ {23'd0, clk_handshake, aclk_handshake};
      cycle++;
    end

    // The same signature from every start state shows that no control output
    // depends on a register that reset left alone.
    $display("SIGNATURE %08h", signature);
    if (failures != 0) begin
      $error("%0d checks failed after reset", failures);
      $display("BENCH FAIL");
    end else begin
      $display("xcheck: %0d clk cycles checked, every control output known", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
