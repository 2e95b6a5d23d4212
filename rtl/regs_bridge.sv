// clk side of the register file: command pulses, events, status and the
// indirect memory access
module regs_bridge (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_sync_n,
  input  logic         aclk_rst_sync_n,

  input  logic         start_toggle,
  input  logic         cancel_write,
  input  logic         access_toggle,
  input  logic         access_write,
  input  logic [4:0]   access_sel,
  input  logic [7:0]   access_addr,
  input  logic [127:0] access_wdata,

  output logic         done_toggle,
  output logic         swapped_toggle,
  output logic         refused_toggle,
  output logic         access_done_toggle,
  output logic [127:0] access_rdata,
  output logic [15:0]  status,
  output logic [15:0]  perf_group,
  output logic [31:0]  perf_solve,

  output logic         start,
  output logic         cancel,
  input  logic         start_accepted,
  input  logic         start_refused,
  input  logic         running,
  input  logic         sounding_complete,
  input  logic         update_done,
  input  logic         swapped,
  input  logic         swap_pending,
  input  logic         start_held,
  input  logic         active_valid,
  input  logic         active_set,
  input  logic [7:0]   active_n_m1,
  input  logic [15:0]  lane_worst_cycles,
  input  logic [31:0]  solve_cycles,

  output logic         mem_req,
  output logic         mem_we,
  output logic [4:0]   mem_sel,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic         bank_mem_ack,
  input  logic [127:0] bank_mem_rdata,
  input  logic         coef_mem_ack,
  input  logic [127:0] coef_mem_rdata
);

  // Commands from aclk
  // Each copy follows its toggle at every edge, so an aclk level seen at two
  // clk edges makes one pulse, and a difference counts only while neither
  // domain is in reset.
  logic start_seen;
  logic access_seen;
  logic access_start;
  logic cancel_seen;

  always_ff @(posedge clk) begin
    start_seen <= start_toggle;
    access_seen <= access_toggle;
    cancel_seen <= cancel_write;
  end

  // cancel_write is high for the write's aclk cycle, so at two clk edges, and
  // only the first counts. It needs no reset, because a reset of either domain
  // drops a held start anyway.
  assign cancel = cancel_write && !cancel_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start <= 1'b0;
      access_start <= 1'b0;
    end else begin
      start <= aclk_rst_sync_n && (start_toggle != start_seen);
      access_start <= aclk_rst_sync_n && (access_toggle != access_seen);
    end
  end

  // Indirect access
  // The request is held until a memory acknowledges it. Only the addressed
  // unit answers, and each returns a zero word outside its read cycle.
  logic mem_ack;
  logic read_back;
  logic access_finish;

  assign mem_ack = mem_req && (bank_mem_ack || coef_mem_ack);
  assign access_finish = (mem_ack && mem_we) || read_back;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mem_req <= 1'b0;
      read_back <= 1'b0;
    end else begin
      if (access_start) begin
        mem_req <= 1'b1;
      end else if (mem_ack) begin
        mem_req <= 1'b0;
      end
      read_back <= mem_ack && !mem_we;
    end
  end

  // Request and read word
  // Both load only on their event, so they sit on gates in 64-bit parts. The
  // request's data takes parts 0 and 1 and its command and address part 2.
  logic [2:0] request_clk;
  logic [1:0] read_word_clk;

  for (genvar part = 0; part < 3; part++) begin : g_request
    clock_gate u_gate_request (
      .clk         (clk),
      .enable      (access_start || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (request_clk[part])
    );
  end

  for (genvar part = 0; part < 2; part++) begin : g_read_word
    clock_gate u_gate_read_word (
      .clk         (clk),
      .enable      (read_back || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (read_word_clk[part])
    );
  end

  for (genvar part = 0; part < 2; part++) begin : g_word_part
    always_ff @(posedge request_clk[part]) begin
      mem_wdata[64 * part +: 64] <= access_wdata[64 * part +: 64];
    end

    always_ff @(posedge read_word_clk[part]) begin
      access_rdata[64 * part +: 64] <= bank_mem_rdata[64 * part +: 64] | coef_mem_rdata[64 * part +: 64];
    end
  end

  always_ff @(posedge request_clk[2]) begin
    mem_we <= access_write;
    mem_sel <= access_sel;
    mem_addr <= access_addr;
  end

  // Events to aclk
  // Done and swapped of an update that was running when aclk was reset are
  // not sent, so that the reset register file sees that update only in
  // STATUS.
  logic orphan;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      orphan <= 1'b0;
    end else if (start_accepted) begin
      orphan <= 1'b0;
    end else if (!aclk_rst_sync_n && (running || swap_pending)) begin
      orphan <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_toggle <= 1'b0;
      swapped_toggle <= 1'b0;
      refused_toggle <= 1'b0;
      access_done_toggle <= 1'b0;
    end else begin
      if (update_done && !orphan) begin
        done_toggle <= !done_toggle;
      end
      if (swapped && !orphan) begin
        swapped_toggle <= !swapped_toggle;
      end
      if (start_refused) begin
        refused_toggle <= !refused_toggle;
      end
      if (access_finish) begin
        access_done_toggle <= !access_done_toggle;
      end
    end
  end

  // Status and performance
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status <= 16'd0;
      perf_group <= 16'd0;
      perf_solve <= 32'd0;
    end else begin
      status <= {active_n_m1, 2'b00, start_held, active_set, active_valid, sounding_complete, swap_pending, running};
      perf_group <= lane_worst_cycles;
      perf_solve <= solve_cycles;
    end
  end

endmodule
