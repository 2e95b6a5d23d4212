module rcal #(
  parameter int LANES = 2
) (
  // clocks, resets, test
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // measurement stream from the PHY
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [63:0] meas_data,
  input  logic [7:0]  meas_group,
  input  logic [2:0]  meas_tx,
  input  logic [1:0]  meas_beat,

  // channel estimates from the PHY
  input  logic        chest_valid,
  output logic        chest_ready,
  input  logic [31:0] chest_data,
  input  logic [2:0]  chest_chain,
  input  logic [7:0]  chest_group,
  input  logic        chest_last,

  // calibrated estimates to the steering block
  output logic        cal_valid,
  input  logic        cal_ready,
  output logic [31:0] cal_data,
  output logic [2:0]  cal_chain,
  output logic [7:0]  cal_group,
  output logic        cal_last,

  // configuration, AXI4-Lite on aclk
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq
);

endmodule
