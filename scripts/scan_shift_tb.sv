// Scan shift through every chain of the rcal netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam realtime HALF_PERIOD = 5ns;

  // Ports
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // clk at the tester's 10 ns. aclk stays low: in test mode the aclk
  // domain shifts on clk.
  always #(HALF_PERIOD) clk = !clk;

  // Chain lengths and inversions from the trace
  int chain_count;
  int length [CHAINS];
  bit inverting [CHAINS];

  function automatic void read_chains();
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "expected +chains=%0d from the chain trace", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no +length%0d from the chain trace", chain);
      end
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $fatal(1, "no +inverting%0d from the chain trace", chain);
      end
      inverting[chain] = value[0];
    end
  endfunction

  // Stimulus: a different pseudo-random stream on each chain
  bit stream [CHAINS][$];

  function automatic void make_streams(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain].push_back(state[0]);
      end
    end
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;

  initial begin
    int longest;
    int cycles;

    read_chains();
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + PATTERN_BITS;
    make_streams(cycles);
    $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);

    // Shift: scan_out is read and new data driven at each falling edge. At
    // step n, scan_out[c] shows the bit driven at step n - length[c].
    for (int step = 0; step <= cycles; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = step - length[chain];
        if (source >= 0 && source < cycles) begin
          automatic logic expected = stream[chain][source] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d at step %0d: scan_out %b, expected %b", chain, step,
                       scan_out[chain], expected);
            end
          end
        end
      end
      if (step < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][step];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d %s: %0d bits compared, %0d mismatches", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) failures++;
    end

    // Outside test mode every scan output is held low
    test_mode = 1'b0;
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) begin
      $display("scan: with test_mode low scan_out is %b", scan_out);
      failures++;
    end

    if (failures != 0) begin
      $error("scan shift failed on %0d checks", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// The memories are held idle with unknown read data, so any path from a
// memory into the shift path shows up as X at scan_out.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = 'x;

endmodule
