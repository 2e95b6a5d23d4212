// Self-checking top-level testbench of rcal
`timescale 1ns/1ps

module tb_rcal;
  import rcal_model_pkg::*;
  import rcal_tb_pkg::*;

  // Register map

  localparam logic [11:0] CONFIG_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] NGROUPS_ADDR = 12'h014;
  localparam logic [11:0] REF_CHAIN_ADDR = 12'h018;
  localparam logic [11:0] TAP01_ADDR = 12'h01c;
  localparam logic [11:0] TAP2_ADDR = 12'h020;
  localparam logic [11:0] PERF_GROUP_ADDR = 12'h024;
  localparam logic [11:0] PERF_SOLVE_ADDR = 12'h028;
  localparam logic [11:0] MEM_ADDR_ADDR = 12'h040;
  localparam logic [11:0] MEM_CMD_ADDR = 12'h044;
  localparam logic [11:0] MEM_STATUS_ADDR = 12'h048;
  localparam logic [11:0] MEM_DATA_ADDR = 12'h050;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_SWAP_PENDING = 1;
  localparam int STATUS_SOUNDING_COMPLETE = 2;
  localparam int STATUS_SET_VALID = 3;
  localparam int STATUS_ACTIVE_SET = 4;
  localparam int STATUS_START_HELD = 5;
  localparam int STATUS_CLK_RESET = 16;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CANCEL = 32'h2;
  localparam logic [31:0] CTRL_START_CANCEL = 32'h3;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_SWAPPED = 1;
  localparam int IRQ_REFUSED = 2;
  localparam int IRQ_MEM_ERROR = 3;

  // Limits from the specification
  localparam int MAX_INSIDE = 8;
  localparam int GROUP_CYCLE_LIMIT = 340;
  localparam int LANE_CYCLE_LIMIT = 344;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int ACLK_RESET_CYCLES = 8;

  // The bench counts the solve from the START write's handshake to the
  // interrupt, which adds the two crossings and the interrupt register to
  // PERF_SOLVE's count.
  localparam int SOLVE_COUNT_TOLERANCE = 16;

  // Ports

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        meas_valid;
  logic        meas_ready;
  logic [63:0] meas_data;
  logic [7:0]  meas_group;
  logic [2:0]  meas_tx;
  logic [1:0]  meas_beat;

  logic        chest_valid;
  logic        chest_ready;
  logic [31:0] chest_data;
  logic [2:0]  chest_chain;
  logic [7:0]  chest_group;
  logic        chest_last;

  logic        cal_valid;
  logic        cal_ready;
  logic [31:0] cal_data;
  logic [2:0]  cal_chain;
  logic [7:0]  cal_group;
  logic        cal_last;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  rcal dut (.*);

  rcal_scoreboard sb;

  // Reporting

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  function automatic void check(bit condition, string message);
    sb.check(condition, message);
  endfunction

  function automatic void report(string message);
    sb.report(message);
  endfunction

  // Clocks: every aclk rising edge falls on a clk rising edge

  real period_ns;
  longint cycle;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // cycle, read at a clk edge, is the number of that edge
  always @(posedge clk) cycle <= cycle + 1;

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk);
  endtask

  // Watchdog

  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !sb.finishing) begin
      fail($sformatf("watchdog: %s did not finish within %0d clk cycles", sb.test_name, watchdog_cycles));
      sb.finish();
    end
  end

  // Choices of the drivers

  int meas_gap_percent;
  int chest_gap_percent;
  int cal_ready_mode;            // 0 high, 1 random spells, 2 low
  int axi_phase_mode;            // 0 after the aclk edge, 1 after the clk edge between, 2 either
  int axi_delay_max;

  // Reset checks (design review R3)
  //
  // While a domain's reset input is low, and for the four edges after its
  // release that its synchronizer takes, no handshake output of the domain
  // may be high, at an edge or between edges.

  bit checks_armed;
  int clk_edges_released;
  int aclk_edges_released;

  always @(posedge clk) begin
    if (!rst_n) clk_edges_released = 0;
    else if (clk_edges_released < 1000) clk_edges_released++;
    if (checks_armed && clk_edges_released <= 4) begin
      if (meas_ready || chest_ready || cal_valid) begin
        fail($sformatf("clk domain in reset (%0d edges after release): meas_ready %b chest_ready %b cal_valid %b",
                       clk_edges_released, meas_ready, chest_ready, cal_valid));
      end
    end
  end

  always @(posedge aclk) begin
    if (!aresetn) aclk_edges_released = 0;
    else if (aclk_edges_released < 1000) aclk_edges_released++;
    if (checks_armed && aclk_edges_released <= 4) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq) begin
        fail($sformatf("aclk domain in reset (%0d edges after release): awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       aclk_edges_released, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                       s_axi_rvalid, irq));
      end
    end
  end

  // The forcing is asynchronous, so it must show before the next clock edge.
  always @(negedge rst_n) begin
    #(period_ns * 0.1);
    if (checks_armed) begin
      check(!meas_ready && !chest_ready && !cal_valid,
            $sformatf("rst_n fell but meas_ready %b chest_ready %b cal_valid %b are not forced low at once",
                      meas_ready, chest_ready, cal_valid));
    end
  end

  always @(negedge aresetn) begin
    #(period_ns * 0.1);
    if (checks_armed) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_bvalid && !s_axi_arready && !s_axi_rvalid && !irq,
            "aresetn fell but an AXI handshake output or irq is not forced low at once");
    end
  end

  // Measurement stream

  longint meas_stalled_cycles;
  longint meas_last_cycle;

  always @(posedge clk) begin
    if (meas_valid && meas_ready) begin
      meas_last_cycle = cycle;
      sb.meas_accept(sb.meas_queue.pop_front(), cycle);
    end
    else if (meas_valid) meas_stalled_cycles++;

    // a sender keeps its beat until it is taken; the head is driven again in
    // case a run replaced the queue during a reset
    if (meas_valid && !meas_ready && sb.meas_queue.size() > 0 || sb.meas_queue.size() > 0 &&
        !random_chance(meas_gap_percent)) begin
      meas_valid <= 1'b1;
      meas_data <= sb.meas_queue[0].data;
      meas_group <= sb.meas_queue[0].group;
      meas_tx <= sb.meas_queue[0].tx;
      meas_beat <= sb.meas_queue[0].beat;
    end
    else begin
      meas_valid <= 1'b0;
      meas_data <= {random_word(), random_word()};
    end
  end

  // Estimate and calibrated streams

  bit cal_held;
  logic [43:0] cal_held_value;
  int cal_ready_spell;
  longint chest_ready_low_cycles;
  longint chest_last_cycle;

  always @(posedge clk) begin
    sb.note_ready(cycle, cal_ready);

    // a sender keeps valid and its data until the transfer
    if (checks_armed && cal_held && rst_n) begin
      if (!cal_valid || {cal_data, cal_chain, cal_group, cal_last} !== cal_held_value) begin
        fail("cal: valid or data changed before the transfer");
      end
    end
    cal_held = cal_valid && !cal_ready && rst_n;
    cal_held_value = {cal_data, cal_chain, cal_group, cal_last};

    if (rst_n && checks_armed) begin
      report(sb.bubble_check(cal_valid, cycle));
      if (cal_valid && cal_ready) report(sb.cal_deliver(cal_data, cal_chain, cal_group, cal_last, cycle));
      if (chest_valid && chest_ready) begin
        if (chest_last) chest_last_cycle = cycle;
        sb.chest_accept(sb.chest_queue.pop_front(), cycle);
      end
      if (sb.values_accepted - sb.values_delivered > MAX_INSIDE) begin
        fail($sformatf("estimate path holds %0d values, more than %0d", sb.values_accepted - sb.values_delivered,
                       MAX_INSIDE));
      end
      if (!chest_ready) chest_ready_low_cycles++;
    end

    // estimate driver
    if (chest_valid && !chest_ready && sb.chest_queue.size() > 0 || sb.chest_queue.size() > 0 &&
        !random_chance(chest_gap_percent)) begin
      chest_valid <= 1'b1;
      chest_data <= sb.chest_queue[0].data;
      chest_chain <= sb.chest_queue[0].chain;
      chest_group <= sb.chest_queue[0].group;
      chest_last <= sb.chest_queue[0].last;
    end
    else begin
      chest_valid <= 1'b0;
      chest_data <= random_word();
    end

    // cal_ready driver
    case (cal_ready_mode)
      0: cal_ready <= 1'b1;
      2: cal_ready <= 1'b0;
      default: begin
        if (cal_ready_spell > 0) cal_ready_spell--;
        else begin
          cal_ready <= !cal_ready;
          cal_ready_spell = cal_ready ? random_range(0, 12) : random_range(0, 30);
        end
      end
    endcase
  end

  // Estimates offered all the time when the stream is on, mostly of the
  // groups in use and of the groups at the ends of each set

  bit stream_on;
  int stream_low_group;
  int stream_high_group;

  function automatic int stream_group();
    int choice = random_range(0, 9);
    if (choice == 0) return 255;
    if (choice == 1 && sb.view_count[0] > 0) return sb.view_count[0] - 1;
    if (choice == 2 && sb.view_count[1] > 1) return sb.view_count[1] - 2;
    if (choice == 3 && sb.view_count[1] > 0) return sb.view_count[1] - 1;
    return random_range(stream_low_group, stream_high_group);
  endfunction

  always @(posedge clk) begin
    if (stream_on && sb.chest_queue.size() < 4) sb.queue_estimate(stream_group(), random_chance(20) ? 2 : 1);
  end

  // Estimates of one value each, offered every cycle when the probe is on.
  // Their parts are large enough that any change of coefficient changes the
  // result, and small enough that no product with a Q3.13 coefficient
  // saturates, so the first estimate to use a new set marks the cycle of its
  // swap. The runs that use them keep chain 0, whose coefficient is always 1,
  // as reference.

  localparam int PROBE_CHAIN = 3;

  bit probe_on;
  int used_scan;

  function automatic logic [15:0] large_part();
    int magnitude = random_range(2000, 4000);
    return 16'(random_chance(50) ? magnitude : -magnitude);
  endfunction

  function automatic void queue_probe(bit last);
    estimate_t value;
    value.data = {large_part(), large_part()};
    value.chain = 3'(PROBE_CHAIN);
    value.group = 8'd0;
    value.last = last;
    sb.chest_queue.push_back(value);
  endfunction

  always @(posedge clk) begin
    if (probe_on && sb.chest_queue.size() < 4) queue_probe(1);
  end

  // Offers the chest_last of the open estimate for acceptance at the given
  // edge, and waits until it is taken
  task automatic close_at(longint close);
    while (cycle < close - 2) @(posedge clk);
    #(period_ns * 0.3);
    queue_probe(1);
    while (sb.chest_queue.size() > 0) @(posedge clk);
  endtask

  // The same from a process of its own, so that a run can write a start or
  // pull a reset meanwhile
  longint close_edge;
  int closes_requested;
  int closes_done;

  initial begin : estimate_closer
    forever begin
      wait (closes_done < closes_requested);
      close_at(close_edge);
      closes_done++;
    end
  end

  // The last beat of a sounding, offered for acceptance at a given edge by a
  // process of its own. The word is chain 6's second half of group 0.
  localparam int LAST_WORD_CHAIN = 6;
  localparam int LAST_WORD_BANK = 13;

  longint beat_edge;
  int beat_index;
  int beats_requested;
  int beats_done;

  initial begin : beat_sender
    forever begin
      wait (beats_done < beats_requested);
      while (cycle < beat_edge - 2) @(posedge clk);
      #(period_ns * 0.3);
      sb.push_beat(beat_index, 0, LAST_WORD_CHAIN, 3);
      while (sb.meas_queue.size() > 0) @(posedge clk);
      beats_done++;
    end
  end

  task automatic drain_estimates(int limit = 4000);
    int waited = 0;
    while ((sb.chest_queue.size() > 0 || sb.expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(sb.chest_queue.size() == 0 && sb.expected.size() == 0,
          $sformatf("estimates not drained: %0d waiting to enter, %0d inside", sb.chest_queue.size(),
                    sb.expected.size()));
  endtask

  // AXI4-Lite master
  //
  // One process serves writes and another reads, each a transaction at a
  // time, so a read and a write can meet. The tasks that the runs call only
  // queue a request and wait for its answer, which keeps the simulator from
  // copying the channel handshakes into every call.

  longint w_handshake_cycle;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int writes_issued;
  int writes_done;
  int reads_issued;
  int reads_done;

  localparam int AXI_TIMEOUT = 4000;

  // Both sides of the AXI port as they stand before each aclk edge. The
  // simulator may resume a waiting task at an edge after other processes of
  // that edge have changed their outputs, so the master and the protocol
  // checks judge every handshake on these copies.
  logic awvalid_before;
  logic awready_before;
  logic wvalid_before;
  logic wready_before;
  logic bvalid_before;
  logic bready_before;
  logic [1:0] bresp_before;
  logic arvalid_before;
  logic arready_before;
  logic rvalid_before;
  logic rready_before;
  logic [1:0] rresp_before;
  logic [31:0] rdata_before;

  // the clk edge after which bvalid last rose, for the cut-access rules
  longint bvalid_rise_cycle;

  always @(negedge clk) begin
    if (s_axi_bvalid && !bvalid_before) bvalid_rise_cycle = cycle;
    awvalid_before = s_axi_awvalid;
    awready_before = s_axi_awready;
    wvalid_before = s_axi_wvalid;
    wready_before = s_axi_wready;
    bvalid_before = s_axi_bvalid;
    bready_before = s_axi_bready;
    bresp_before = s_axi_bresp;
    arvalid_before = s_axi_arvalid;
    arready_before = s_axi_arready;
    rvalid_before = s_axi_rvalid;
    rready_before = s_axi_rready;
    rresp_before = s_axi_rresp;
    rdata_before = s_axi_rdata;
  end

  // From an aclk edge, the point at which the master changes its outputs in
  // this aclk cycle: just after that edge, or just after the clk edge
  // between two aclk edges. The outputs never change at an edge itself,
  // where the simulator could let the block see the new value at once.
  task automatic axi_step(bit phase);
    if (phase) @(posedge clk);
    #(period_ns * 0.2);
  endtask

  function automatic bit pick_phase();
    if (axi_phase_mode == 2) return random_chance(50);
    return axi_phase_mode[0];
  endfunction

  function automatic int pick_delay();
    return (axi_delay_max > 0) ? random_range(0, axi_delay_max) : 0;
  endfunction

  // A channel's valid, held until its ready or until aresetn
  task automatic axi_offer(int channel, int delay, bit phase, axi_request_t request, output bit aborted);
    int waited = 0;
    aborted = 0;
    repeat (delay) @(posedge aclk);
    axi_step(phase);
    case (channel)
      0: begin
        s_axi_awaddr <= request.address;
        s_axi_awvalid <= 1'b1;
      end
      1: begin
        s_axi_wdata <= request.data;
        s_axi_wstrb <= request.strobe;
        s_axi_wvalid <= 1'b1;
      end
      default: begin
        s_axi_araddr <= request.address;
        s_axi_arvalid <= 1'b1;
      end
    endcase
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        aborted = 1;
        break;
      end
      if (channel == 0 && awready_before) break;
      if (channel == 1 && wready_before) begin
        w_handshake_cycle = cycle;
        break;
      end
      if (channel == 2 && arready_before) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI: request to %h not taken on channel %0d", request.address, channel));
        aborted = 1;
        break;
      end
    end
    axi_step(phase);
    case (channel)
      0: s_axi_awvalid <= 1'b0;
      1: s_axi_wvalid <= 1'b0;
      default: s_axi_arvalid <= 1'b0;
    endcase
  endtask

  // bready or rready after a delay, until the response or aresetn
  task automatic axi_accept(bit read, int delay, bit phase, output logic [1:0] response, output logic [31:0] data,
                            output bit aborted);
    int waited = 0;
    aborted = 0;
    response = 2'bxx;
    data = 'x;
    repeat (delay) @(posedge aclk);
    axi_step(phase);
    if (read) s_axi_rready <= 1'b1;
    else s_axi_bready <= 1'b1;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        aborted = 1;
        break;
      end
      if (read && rvalid_before) begin
        response = rresp_before;
        data = rdata_before;
        break;
      end
      if (!read && bvalid_before) begin
        response = bresp_before;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI: no %s response", read ? "read" : "write"));
        aborted = 1;
        break;
      end
    end
    axi_step(phase);
    if (read) s_axi_rready <= 1'b0;
    else s_axi_bready <= 1'b0;
  endtask

  // Each channel has a process of its own, and a transaction is done when
  // every channel that it uses has finished it.

  axi_request_t write_current;
  axi_request_t read_current;
  bit write_phase;
  bit read_phase;
  int write_delays [3];
  int read_delays [2];
  int writes_started;
  int reads_started;
  int aw_finished;
  int w_finished;
  int b_finished;
  int ar_finished;
  int r_finished;
  bit write_aborted [3];
  bit read_aborted [2];
  logic [1:0] b_response;
  logic [1:0] r_response;
  logic [31:0] r_data;
  logic [1:0] write_responses [int];
  logic [1:0] read_responses [int];
  logic [31:0] read_results [int];

  initial begin : write_server
    forever begin
      wait (write_requests.size() > 0);
      write_current = write_requests[0];
      write_phase = pick_phase();
      foreach (write_delays[k]) write_delays[k] = pick_delay();
      @(posedge aclk);
      writes_started++;
      wait (aw_finished == writes_started && w_finished == writes_started && b_finished == writes_started);
      void'(write_requests.pop_front());
      write_responses[writes_done] = (write_aborted[0] || write_aborted[1] || write_aborted[2]) ? 2'bxx : b_response;
      writes_done++;
    end
  end

  initial begin : aw_channel
    forever begin
      wait (aw_finished < writes_started);
      axi_offer(0, write_delays[0], write_phase, write_current, write_aborted[0]);
      aw_finished++;
    end
  end

  initial begin : w_channel
    forever begin
      wait (w_finished < writes_started);
      axi_offer(1, write_delays[1], write_phase, write_current, write_aborted[1]);
      w_finished++;
    end
  end

  initial begin : b_channel
    forever begin
      logic [31:0] unused;
      wait (b_finished < writes_started);
      axi_accept(0, write_delays[2], write_phase, b_response, unused, write_aborted[2]);
      b_finished++;
    end
  end

  initial begin : read_server
    forever begin
      wait (read_requests.size() > 0);
      read_current = read_requests[0];
      read_phase = pick_phase();
      foreach (read_delays[k]) read_delays[k] = pick_delay();
      @(posedge aclk);
      reads_started++;
      wait (ar_finished == reads_started && r_finished == reads_started);
      void'(read_requests.pop_front());
      read_responses[reads_done] = (read_aborted[0] || read_aborted[1]) ? 2'bxx : r_response;
      read_results[reads_done] = r_data;
      reads_done++;
    end
  end

  initial begin : ar_channel
    forever begin
      wait (ar_finished < reads_started);
      axi_offer(2, read_delays[0], read_phase, read_current, read_aborted[0]);
      ar_finished++;
    end
  end

  initial begin : r_channel
    forever begin
      wait (r_finished < reads_started);
      axi_accept(1, read_delays[1], read_phase, r_response, r_data, read_aborted[1]);
      r_finished++;
    end
  end

  // Requests queue at once and are answered in order; a run may issue a
  // write and a read and then wait for both.
  function automatic int axi_write_issue(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    write_requests.push_back('{address: address, data: data, strobe: strobe});
    return writes_issued++;
  endfunction

  function automatic int axi_read_issue(logic [11:0] address);
    read_requests.push_back('{address: address, data: 'x, strobe: 'x});
    return reads_issued++;
  endfunction

  // response is 2'bxx when aresetn cut the transaction
  task automatic axi_write_wait(int ticket, output logic [1:0] response);
    wait (writes_done > ticket);
    response = write_responses[ticket];
    write_responses.delete(ticket);
  endtask

  task automatic axi_read_wait(int ticket, output logic [31:0] data, output logic [1:0] response);
    wait (reads_done > ticket);
    response = read_responses[ticket];
    data = read_results[ticket];
    read_responses.delete(ticket);
    read_results.delete(ticket);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    axi_write_wait(axi_write_issue(address, data, strobe), response);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_wait(axi_read_issue(address), data, response);
  endtask

  // AXI protocol: responses only for taken requests, kept until taken
  bit b_held;
  logic [1:0] b_held_resp;
  bit r_held;
  logic [33:0] r_held_value;

  always @(posedge aclk) begin
    if (!aresetn) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_held = 0;
      r_held = 0;
    end
    else if (checks_armed) begin
      if (b_held) check(bvalid_before && bresp_before === b_held_resp, "AXI: bvalid or bresp changed before bready");
      if (r_held) begin
        check(rvalid_before && {rresp_before, rdata_before} === r_held_value,
              "AXI: rvalid, rdata or rresp changed before rready");
      end
      if (awvalid_before && awready_before) aw_count++;
      if (wvalid_before && wready_before) w_count++;
      if (arvalid_before && arready_before) ar_count++;
      if (bvalid_before) begin
        if (b_count >= aw_count || b_count >= w_count) fail("AXI: write response before its address and data");
        if (bready_before) b_count++;
      end
      if (rvalid_before) begin
        if (r_count >= ar_count) fail("AXI: read response before its address");
        if (rready_before) r_count++;
      end
      b_held = bvalid_before && !bready_before;
      b_held_resp = bresp_before;
      r_held = rvalid_before && !rready_before;
      r_held_value = {rresp_before, rdata_before};
    end
  end

  // Register access

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    sb.check_response("write to", address, response, expected);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    sb.check_response("read of", address, response, expected);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    sb.check_register(address, data, mask, expected, what);
  endtask

  task automatic clear_irq(logic [3:0] bits);
    reg_write(IRQ_STATUS_ADDR, {28'b0, bits});
  endtask

  // Indirect memory access

  function automatic logic [31:0] mem_address_word(int select, int address);
    return {19'b0, 5'(select), 8'(address)};
  endfunction

  task automatic mem_load(int select, int address, logic [127:0] data);
    reg_write(MEM_ADDR_ADDR, mem_address_word(select, address));
    for (int k = 0; k < 4; k++) reg_write(MEM_DATA_ADDR + 12'(4*k), data[32*k +: 32]);
  endtask

  task automatic mem_write(int select, int address, logic [127:0] data, output logic [1:0] response);
    mem_load(select, address, data);
    axi_write(MEM_CMD_ADDR, 32'h2, 4'hf, response);
    if (response === OKAY && select < MEMORIES) begin
      sb.note_register_write(select, address, data);
      sb.write_active(select, address, data);
    end
  endtask

  task automatic mem_fetch(output logic [127:0] data);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] part;
      reg_read(MEM_DATA_ADDR + 12'(4*k), part);
      data[32*k +: 32] = part;
    end
  endtask

  task automatic mem_read(int select, int address, output logic [127:0] data, output logic [1:0] response,
                          input string context_name = "register read");
    reg_write(MEM_ADDR_ADDR, mem_address_word(select, address));
    axi_write(MEM_CMD_ADDR, 32'h1, 4'hf, response);
    mem_fetch(data);
    if (response === OKAY && select < MEMORIES) report(sb.compare(select, address, data, cycle, context_name));
  endtask

  task automatic mem_write_ok(int select, int address, logic [127:0] data);
    logic [1:0] response;
    mem_write(select, address, data, response);
    check(response === OKAY, $sformatf("indirect write to memory %0d word %0d: %s", select, address,
                                       response_name(response)));
  endtask

  task automatic mem_read_ok(int select, int address, output logic [127:0] data,
                             input string context_name = "register read");
    logic [1:0] response;
    mem_read(select, address, data, response, context_name);
    check(response === OKAY, $sformatf("indirect read of memory %0d word %0d: %s", select, address,
                                       response_name(response)));
  endtask

  function automatic logic [127:0] random_line();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Configuration and updates

  int config_count;
  int config_ref;
  taps_t config_taps;

  task automatic configure(int count, int ref_chain, taps_t taps);
    reg_write(NGROUPS_ADDR, 32'(count - 1));
    reg_write(REF_CHAIN_ADDR, 32'(ref_chain));
    reg_write(TAP01_ADDR, {taps.h1, taps.h0});
    reg_write(TAP2_ADDR, {16'b0, taps.h2});
    config_count = count;
    config_ref = ref_chain;
    config_taps = taps;
  endtask

  task automatic wait_meas_sent(int limit = 100000);
    int waited = 0;
    while ((sb.meas_queue.size() > 0 || meas_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(sb.meas_queue.size() == 0, $sformatf("measurement beats not taken: %0d left", sb.meas_queue.size()));
  endtask

  // Sends groups 0 to count-1 of a sounding and waits until the last word is
  // written. The sounding is then complete for the bench.
  task automatic send_sounding(int index, int count);
    for (int g = 0; g < count; g++) sb.queue_group(index, g);
    wait_meas_sent();
    clk_cycles(12);
    sb.sounding_complete = 1;
  endtask

  longint start_cycle;
  longint done_cycle;

  // Writes CTRL.START and checks that it was taken or refused as expected.
  // A taken start solves the given sounding with the sounding's N and the
  // configuration as written.
  task automatic request_start(bit accept, int index = 0, int count = 0, logic [31:0] control = CTRL_START);
    logic [31:0] status;
    if (accept) sb.predict_update(index, (count > 0) ? count : config_count, config_ref, config_taps, cycle);
    reg_write(CTRL_ADDR, control);
    start_cycle = w_handshake_cycle;
    aclk_cycles(12);
    reg_read(IRQ_STATUS_ADDR, status);
    if (accept) check(!status[IRQ_REFUSED], "start refused, expected it to be taken");
    else begin
      check(status[IRQ_REFUSED], "start taken, expected it to be refused");
      clear_irq(4'b0100);
    end
  endtask

  // Writes CTRL.START while an update runs or a swap is pending. The start
  // is held, not refused, and the reads that follow the write response show
  // it at once.
  task automatic hold_start(logic [31:0] control = CTRL_START);
    logic [31:0] status;
    reg_write(CTRL_ADDR, control);
    start_cycle = w_handshake_cycle;
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_START_HELD] && (status[STATUS_BUSY] || status[STATUS_SWAP_PENDING]),
          $sformatf("STATUS %h after a start during an update or a pending swap, expected START_HELD", status));
    reg_read(IRQ_STATUS_ADDR, status);
    check(!status[IRQ_REFUSED], "start refused, expected it to be held");
  endtask

  // Writes CTRL.START where it must be refused at once, which IRQ_STATUS
  // shows right after the write response
  task automatic refuse_start(logic [31:0] control = CTRL_START);
    logic [31:0] status;
    reg_write(CTRL_ADDR, control);
    reg_read(IRQ_STATUS_ADDR, status);
    check(status[IRQ_REFUSED], "start taken or held, expected it to be refused");
    clear_irq(4'b0100);
  endtask

  task automatic check_perf();
    logic [31:0] group_cycles;
    reg_read(PERF_GROUP_ADDR, group_cycles);
    check(group_cycles > 0 && group_cycles <= GROUP_CYCLE_LIMIT,
          $sformatf("PERF_GROUP is %0d, expected 1 to %0d", group_cycles, GROUP_CYCLE_LIMIT));
  endtask

  // Waits for the update's interrupt, then clears DONE. When a start begins
  // right after the completion, PERF_GROUP has been cleared for the new
  // update, and no group of it is done yet.
  task automatic wait_done(int limit = 0, bit start_follows = 0);
    logic [31:0] status;
    int waited = 0;
    if (limit == 0) limit = 400*sb.view_count[1] + 4000;
    while (!irq && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(irq, $sformatf("update of %0d groups did not complete within %0d cycles", sb.view_count[1], limit));
    done_cycle = cycle;
    sb.next_certain_cycle = cycle;
    sb.update_running = 0;
    reg_read(IRQ_STATUS_ADDR, status);
    check(status[IRQ_DONE], $sformatf("irq high but IRQ_STATUS is %h", status));
    clear_irq(4'b0001);
    aclk_cycles(2);
    check(!irq, "irq still high after DONE was cleared");
    if (start_follows) reg_expect(PERF_GROUP_ADDR, 32'hffff_ffff, 32'h0, "PERF_GROUP once the next update began");
    else check_perf();
  endtask

  // After an update, with no estimate open: the set is swapped in, the
  // other set from the last one, and SWAPPED is flagged. A held start with a
  // complete sounding begins right after the swap.
  task automatic confirm_swap(bit swapped_flag = 1, bit held_begins = 0);
    logic [31:0] status;
    logic [31:0] irq_status;
    int active;
    int polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while (status[STATUS_SWAP_PENDING] && polls < 200);
    check(!status[STATUS_SWAP_PENDING] && status[STATUS_SET_VALID] && status[STATUS_BUSY] == held_begins,
          $sformatf("no swap after the update: STATUS %h", status));
    check(status[15:8] == 8'(sb.view_count[1] - 1),
          $sformatf("STATUS gives N-1 of %0d, expected %0d", status[15:8], sb.view_count[1] - 1));
    active = status[STATUS_ACTIVE_SET];
    if (sb.last_active_set >= 0) check(active != sb.last_active_set, $sformatf("update wrote the active set %0d",
                                                                             active));
    if (swapped_flag) begin
      reg_read(IRQ_STATUS_ADDR, irq_status);
      check(irq_status[IRQ_SWAPPED], "IRQ_STATUS.SWAPPED not set after the swap");
      clear_irq(4'b0010);
    end
    if (sb.view_valid[1] && !sb.estimate_open) sb.commit_view();
    sb.set_active(active);
  endtask

  // Reads back every coefficient word of the active set
  task automatic check_active_words();
    for (int g = 0; g < sb.view_count[0]; g++) begin
      for (int half = 0; half < 2; half++) begin
        logic [127:0] data;
        mem_read_ok(FIRST_COEF_SELECT + 2*sb.view_set[0] + half, g, data, "coefficient readback");
      end
    end
  endtask

  // Estimates of every chain of the given groups, one estimate each
  task automatic estimates_for_groups(int first, int last);
    for (int g = first; g <= last; g++) sb.queue_estimate(g);
    drain_estimates(20*(last - first + 1)*CHAINS + 2000);
  endtask

  task automatic full_update(int index, int count, int ref_chain, taps_t taps);
    configure(count, ref_chain, taps);
    send_sounding(index, count);
    request_start(1, index);
    wait_done();
    confirm_swap();
    check_active_words();
  endtask

  // Resets
  //
  // Each reset has a process that pulses it when asked, so that a run can
  // go on with traffic meanwhile. A pulse starts after the next aclk edge, or
  // after the clk edge between two aclk edges, or a given number of clk
  // cycles after the next W handshake. It is asserted and released 0.3
  // periods after an edge, away from the edges.

  typedef struct {
    int cycles;
    bit odd_edge;
    bit after_handshake;
    int delay;
    longint handshake_before;
  } reset_plan_t;

  reset_plan_t clk_reset_plan;
  reset_plan_t aclk_reset_plan;
  int clk_resets_requested;
  int clk_resets_done;
  int aclk_resets_requested;
  int aclk_resets_done;
  longint rst_n_fall_cycle;

  function automatic reset_plan_t plan_reset(int cycles, bit odd_edge, bit after_handshake, int delay);
    return '{cycles: cycles, odd_edge: odd_edge, after_handshake: after_handshake, delay: delay,
             handshake_before: w_handshake_cycle};
  endfunction

  function automatic void start_rst_n(int cycles = CLK_RESET_CYCLES, bit odd_edge = 0, bit after_handshake = 0,
                                      int delay = 0);
    clk_reset_plan = plan_reset(cycles, odd_edge, after_handshake, delay);
    clk_resets_requested++;
  endfunction

  function automatic void start_aresetn(int cycles = ACLK_RESET_CYCLES, bit odd_edge = 0, bit after_handshake = 0,
                                        int delay = 0);
    aclk_reset_plan = plan_reset(cycles, odd_edge, after_handshake, delay);
    aclk_resets_requested++;
  endfunction

  task automatic wait_resets();
    wait (clk_resets_done == clk_resets_requested && aclk_resets_done == aclk_resets_requested);
  endtask

  task automatic reset_start_point(reset_plan_t plan);
    if (plan.after_handshake) begin
      wait (w_handshake_cycle != plan.handshake_before);
      clk_cycles(plan.delay);
    end
    else begin
      @(posedge aclk);
      if (plan.odd_edge) @(posedge clk);
    end
    #(period_ns * 0.3);
  endtask

  initial begin : rst_n_driver
    forever begin
      wait (clk_resets_done < clk_resets_requested);
      reset_start_point(clk_reset_plan);
      rst_n = 1'b0;
      rst_n_fall_cycle = cycle;
      sb.clk_reset(cycle);
      repeat (clk_reset_plan.cycles) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      clk_resets_done++;
    end
  end

  initial begin : aresetn_driver
    forever begin
      wait (aclk_resets_done < aclk_resets_requested);
      reset_start_point(aclk_reset_plan);
      aresetn = 1'b0;
      repeat (aclk_reset_plan.cycles) @(posedge aclk);
      #(period_ns * 0.3);
      aresetn = 1'b1;
      aclk_resets_done++;
    end
  end

  task automatic pulse_rst_n(int cycles = CLK_RESET_CYCLES, bit odd_edge = 0);
    start_rst_n(cycles, odd_edge);
    wait_resets();
  endtask

  task automatic pulse_aresetn(int cycles = ACLK_RESET_CYCLES, bit odd_edge = 0);
    start_aresetn(cycles, odd_edge);
    wait_resets();
  endtask

  // Start of every run

  task automatic init_bench();
    cycle = 0;
    watchdog_cycles = 200000;
    meas_gap_percent = 0;
    chest_gap_percent = 0;
    cal_ready_mode = 0;
    axi_phase_mode = 0;
    axi_delay_max = 0;
    checks_armed = 0;
    clk_edges_released = 0;
    aclk_edges_released = 0;
    meas_stalled_cycles = 0;
    chest_ready_low_cycles = 0;
    cal_held = 0;
    cal_ready_spell = 0;
    b_held = 0;
    r_held = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    writes_issued = 0;
    writes_done = 0;
    reads_issued = 0;
    reads_done = 0;
    writes_started = 0;
    reads_started = 0;
    aw_finished = 0;
    w_finished = 0;
    b_finished = 0;
    ar_finished = 0;
    r_finished = 0;
    w_handshake_cycle = 0;
    bvalid_rise_cycle = 0;
    rst_n_fall_cycle = 0;
    clk_resets_requested = 0;
    clk_resets_done = 0;
    aclk_resets_requested = 0;
    aclk_resets_done = 0;
    stream_on = 0;
    probe_on = 0;
    closes_requested = 0;
    closes_done = 0;
    beats_requested = 0;
    beats_done = 0;
    meas_last_cycle = 0;
    chest_last_cycle = 0;
    used_scan = 0;
    stream_low_group = 0;
    stream_high_group = 255;
    config_count = 256;
    config_ref = 0;
    config_taps = RESET_TAPS;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    meas_valid = 1'b0;
    meas_data = '0;
    meas_group = '0;
    meas_tx = '0;
    meas_beat = '0;
    chest_valid = 1'b0;
    chest_data = '0;
    chest_chain = '0;
    chest_group = '0;
    chest_last = 1'b0;
    cal_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  endtask

  // Both resets from power-up. Nothing the block drives is judged before
  // they have acted.
  task automatic power_up();
    rst_n = 1'b1;
    aresetn = 1'b1;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (2) @(posedge aclk);
    checks_armed = 1;
    repeat (2*ACLK_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    aresetn = 1'b1;
    clk_cycles(8);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
  endtask

  // Taps used by the runs

  // h0 = 0.5, h1 = 0.2, h2 = 0.05 in Q2.14, which sum to 1.0 over five groups
  localparam taps_t SMOOTH_TAPS = '{h2: 16'sd819, h1: 16'sd3277, h0: 16'sd8192};
  // a sharpening filter with negative outer taps
  localparam taps_t SHARP_TAPS = '{h2: -16'sd1638, h1: 16'sd4915, h0: 16'sd9830};
  // a gain near 2 on the centre group, so the stored coefficient saturates
  localparam taps_t SATURATING_TAPS = '{h2: 16'sd8192, h1: -16'sd16384, h0: 16'sd32767};

  // Run: workload
  //
  // A full channel of 256 groups at full rate, with estimates flowing all
  // the time, then every group and chain through the apply unit twice.

  task automatic run_workload();
    logic [31:0] config_word;
    logic [31:0] solve_cycles;
    logic [31:0] group_cycles;
    logic [31:0] status;
    int lanes;
    longint bench_solve;

    watchdog_cycles = 120000;
    sb.make_random_sounding(0, 256, 0, 9);
    reg_read(CONFIG_ADDR, config_word);
    lanes = config_word[3:0];
    check(config_word[15:8] == 8'd3, $sformatf("CONFIG version is %0d, expected 3", config_word[15:8]));
    check(lanes >= 1 && lanes <= 3, $sformatf("CONFIG reports %0d lanes", lanes));
    configure(256, 0, SMOOTH_TAPS);

    stream_on = 1;
    send_sounding(0, 256);
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_SOUNDING_COMPLETE], "STATUS.SOUNDING_COMPLETE not set after 256 groups");
    request_start(1, 0);
    wait_done(256*GROUP_CYCLE_LIMIT + 4000);
    bench_solve = done_cycle - start_cycle;
    stream_on = 0;
    drain_estimates();
    confirm_swap();

    reg_read(PERF_SOLVE_ADDR, solve_cycles);
    reg_read(PERF_GROUP_ADDR, group_cycles);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    $display("FIGURE groups %0d", 256);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE group_cycles %0d", group_cycles);
    $display("bench count from the START handshake to irq: %0d cycles", bench_solve);
    check(bench_solve >= solve_cycles && bench_solve - solve_cycles <= SOLVE_COUNT_TOLERANCE,
          $sformatf("PERF_SOLVE %0d against the bench's count of %0d", solve_cycles, bench_solve));
    check(group_cycles <= GROUP_CYCLE_LIMIT,
          $sformatf("group_cycles %0d over the limit of %0d", group_cycles, GROUP_CYCLE_LIMIT));
    check(longint'(solve_cycles) * lanes <= longint'(LANE_CYCLE_LIMIT) * 256,
          $sformatf("solve_cycles x lanes / groups is %0d, over %0d", longint'(solve_cycles) * lanes / 256,
                    LANE_CYCLE_LIMIT));

    // sustained estimates: every group and chain, twice
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 256; g++) sb.queue_estimate(g);
    end
    drain_estimates(8000);
    check(sb.values_scaled >= 4000, $sformatf("only %0d estimate values were scaled", sb.values_scaled));

    // the ends of the filter, read back
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        logic [127:0] data;
        mem_read_ok(FIRST_COEF_SELECT + 2*sb.view_set[0] + half, (k < 2) ? k : 252 + k, data,
                    "coefficient readback");
      end
    end
  endtask

  // Run: r1
  //
  // Transmit and receive imbalance with spread exponents (design review R1).
  // Besides the bit-exact compare, each stored coefficient must be close to
  // T(i)/R(i) relative to the reference chain.

  task automatic check_ratios(int index, int count, int first_general);
    for (int g = 0; g < count; g++) begin
      logic [127:0] words [2];
      for (int half = 0; half < 2; half++) begin
        mem_read_ok(FIRST_COEF_SELECT + 2*sb.view_set[0] + half, g, words[half], "coefficient readback");
      end
      for (int c = 0; c < CHAINS; c++) begin
        logic [31:0] stored = words[c / 4][32*(c % 4) +: 32];
        real error = ratio_error(sb.channel[index][g], c, config_ref, stored);
        real tolerance = (g >= first_general) ? GENERAL_IMBALANCE_TOLERANCE : SINGLE_IMBALANCE_TOLERANCE;
        check(error <= tolerance, $sformatf("group %0d chain %0d: coefficient %h is %f off T/R, tolerance %f", g,
                                            c, stored, error, tolerance));
      end
    end
  endtask

  task automatic run_r1();
    real angle [4] = '{PI/6.0, -2.0*PI/3.0, PI/2.0, 0.99*PI};

    // groups 0 to 3 with one imbalanced chain, 4 to 7 with imbalance on every chain
    for (int g = 0; g < 8; g++) begin
      if (g < 4) begin
        sb.set_channel(0, g, single_imbalance(random_range(0, CHAINS - 1), random_uniform(0.4, 2.5),
                                              random_uniform(-PI, PI), random_uniform(0.5, 2.0),
                                              random_uniform(-PI, PI), 3));
      end
      else sb.set_channel(0, g, imbalance_channel(3));
    end
    stream_on = 1;
    stream_high_group = 9;
    full_update(0, 8, 2, RESET_TAPS);
    check_ratios(0, 8, 4);

    // the review's case: all gains 1 except chain 1's transmit gain of 2 at angle theta
    for (int g = 0; g < 4; g++) sb.set_channel(1, g, single_imbalance(1, 2.0, angle[g], 1.0, 0.0, 3));
    full_update(1, 4, 0, RESET_TAPS);
    check_ratios(1, 4, 4);
    stream_on = 0;
    drain_estimates();
    estimates_for_groups(0, 9);
  endtask

  // Run: arithmetic
  //
  // Groups that reach the corners of the solver arithmetic: zero energy,
  // full-scale values, tiny energies below the mantissa, saturation of Y and
  // of c, the widest exponent spread, a reference chain with no energy, and
  // energies that are powers of two, where the reciprocal clamps.

  function automatic group_words_t silence_receiver(group_words_t group, int rx);
    for (int t = 0; t < CHAINS; t++) begin
      if (t != rx) group = set_slot(group, t, slot_of_receiver(t, rx), 32'h0);
    end
    return group;
  endfunction

  function automatic group_words_t fill_group(int low, int high, int exponent_low, int exponent_high);
    group_words_t group = '0;
    for (int t = 0; t < CHAINS; t++) begin
      for (int k = 0; k < SLOTS; k++) begin
        int part_i = random_range(low, high);
        int part_q = random_range(low, high);
        group = set_slot(group, t, k, {part_q[15:0], part_i[15:0]});
      end
      group = set_slot(group, t, 7, (random_word() & 32'hffff_fff0) | 32'(random_range(exponent_low, exponent_high)));
    end
    return group;
  endfunction

  function automatic void make_corner_sounding(int index);
    group_words_t group;

    // 0: chain 5 receives nothing
    sb.sounding[index][0] = silence_receiver(channel_group(random_channel(2, 8, 1.0)), 5);

    // 1: silence everywhere
    sb.sounding[index][1] = fill_group(0, 0, 0, 15);

    // 2: full-scale values with exponents 0 and 15
    group = '0;
    for (int t = 0; t < CHAINS; t++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [15:0] part_i = random_chance(50) ? 16'h8000 : 16'h7fff;
        logic [15:0] part_q = random_chance(50) ? 16'h8000 : 16'h7fff;
        group = set_slot(group, t, k, {part_q, part_i});
      end
      group = set_slot(group, t, 7, (t % 3 == 0) ? 32'hf : 32'h0);
    end
    sb.sounding[index][2] = group;

    // 3: energies far below 2^13, so the cross-products shift left
    sb.sounding[index][3] = fill_group(-2, 2, 4, 4);

    // 4: chain 3 hears almost nothing but is heard well, so Y and c saturate
    group = fill_group(-30000, 30000, 6, 6);
    for (int t = 0; t < CHAINS; t++) begin
      if (t != 3) group = set_slot(group, t, slot_of_receiver(t, 3), {16'(random_range(-3, 3)), 16'(random_range(-3, 3))});
    end
    sb.sounding[index][4] = group;

    // 5: the widest exponent spread
    group = fill_group(-20000, 20000, 0, 0);
    for (int t = 0; t < CHAINS; t++) group = set_slot(group, t, 7, (t % 2 == 0) ? 32'hf : 32'h0);
    sb.sounding[index][5] = group;

    // 6: unstructured words
    sb.sounding[index][6] = random_words_group();

    // 7: the reference chain 7 and chain 2 receive nothing
    sb.sounding[index][7] = silence_receiver(silence_receiver(channel_group(random_channel(0, 4, 1.0)), 7), 2);

    // 8: powers of two on the I axis, so energies are powers of two and the
    // mantissa is exactly 2^15, where the reciprocal clamps at 65535; chain 6
    // hears chain 1 alone
    group = '0;
    for (int t = 0; t < CHAINS; t++) begin
      for (int k = 0; k < SLOTS; k++) begin
        int power = 1 << random_range(0, 14);
        group = set_slot(group, t, k, {16'h0, 16'(random_chance(50) ? power : -power)});
      end
      group = set_slot(group, t, 7, 32'h3);
    end
    for (int t = 0; t < CHAINS; t++) begin
      if (t != 6 && t != 1) group = set_slot(group, t, slot_of_receiver(t, 6), 32'h0);
    end
    sb.sounding[index][8] = group;
  endfunction

  task automatic run_arithmetic();
    make_corner_sounding(0);
    stream_on = 1;
    stream_high_group = 10;
    full_update(0, 9, 7, SATURATING_TAPS);

    // the same sounding with the reset taps and another reference chain
    full_update(0, 9, 0, RESET_TAPS);

    // full-scale estimates through every coefficient
    stream_on = 0;
    drain_estimates();
    for (int g = 0; g < 9; g++) sb.queue_full_scale_estimate(g);
    drain_estimates();

    // The same corners one group later, behind an ordinary group, so that
    // with two lanes each corner is also solved by the other lane. The odd
    // reference chains 7 and 3 sit beside the silent receivers 2 and 5.
    sb.make_random_sounding(1, 1, 2, 8);
    for (int g = 0; g < 9; g++) sb.sounding[1][g + 1] = sb.sounding[0][g];
    stream_on = 1;
    full_update(1, 10, 7, SATURATING_TAPS);
    full_update(1, 10, 3, RESET_TAPS);
    stream_on = 0;
    drain_estimates();
    for (int g = 0; g < 10; g++) sb.queue_full_scale_estimate(g);
    drain_estimates();
  endtask

  // Run: edges
  //
  // N of 1, 4 and 5 with non-trivial taps, so the filter's clamp at both ends
  // is used, and each set's N decides which groups pass unscaled (review m4).
  // Each update solves new data over the last, which the kit's OR-ing memory
  // model would corrupt (review m6).

  task automatic run_edges();
    int counts [3] = '{1, 4, 5};
    int refs [3] = '{1, 6, 3};
    stream_on = 1;
    stream_high_group = 8;
    for (int k = 0; k < 3; k++) begin
      sb.make_random_sounding(k, counts[k], 0, 12);
      full_update(k, counts[k], refs[k], (k == 1) ? SMOOTH_TAPS : SHARP_TAPS);
      stream_on = 0;
      drain_estimates();
      estimates_for_groups(0, counts[k] + 1);
      estimates_for_groups(254, 255);
      stream_on = 1;
    end
    stream_on = 0;
    drain_estimates();
  endtask

  // Run: sequencing
  //
  // Refused and held starts, soundings that must not mix, the sounding's own
  // N, the swap at an estimate boundary and at once, and commands at both clk
  // phases of aclk.

  task automatic run_sequencing();
    logic [31:0] status;
    logic [31:0] irq_status;
    longint accepted_before;
    longint words_before;
    int used_before;
    int count = 6;

    for (int k = 0; k < 3; k++) sb.make_random_sounding(k, count, 0, 10);
    configure(count, 0, SMOOTH_TAPS);

    // an incomplete sounding is not solved: bank 9's word of group 3 is
    // missing, and a lone odd beat of that word, behind an even beat of the
    // same chain and half but of group 5, is dropped and not counted
    for (int g = 0; g < count; g++) sb.queue_group(0, g, (g == 3) ? 9 : -1);
    sb.push_beat(0, 5, 4, 2);
    sb.push_beat(0, 3, 4, 3);
    wait_meas_sent();
    clk_cycles(12);
    reg_read(STATUS_ADDR, status);
    check(!status[STATUS_SOUNDING_COMPLETE], "sounding complete with a word missing");
    request_start(0);
    reg_read(STATUS_ADDR, status);
    check(!status[STATUS_BUSY], "an update runs after a refused start");

    // the missing word completes it
    sb.push_beat(0, 3, 4, 2);
    sb.push_beat(0, 3, 4, 3);
    wait_meas_sent();
    clk_cycles(12);
    sb.sounding_complete = 1;
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_SOUNDING_COMPLETE], "sounding not complete after its last word");

    // the next sounding follows at once: at most two beats are taken, then
    // meas_ready falls until an update has gathered their group
    accepted_before = sb.meas_accepted;
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    clk_cycles(60);
    check(sb.meas_accepted - accepted_before <= 2,
          $sformatf("%0d beats of the next sounding taken before the start", sb.meas_accepted - accepted_before));
    check(meas_valid && !meas_ready, "meas_ready high while the banks hold an unsolved sounding");

    // NGROUPS written now counts from the next sounding. This update keeps
    // the sounding's own N, and the held sounding, whose first word goes in
    // after the start, takes N = 2 and keeps it when NGROUPS changes again.
    reg_write(NGROUPS_ADDR, 32'd1);

    // an estimate opened now stays open over the completion (review m5)
    sb.queue_estimate(0, 1, 0, 5);
    clk_cycles(20);

    // start at the first clk phase; a second start while it runs is held, and
    // a command seen twice would refuse its second pulse (review m1)
    axi_phase_mode = 0;
    words_before = sb.words_ingested;
    request_start(1, 0, count);
    while (sb.words_ingested == words_before) @(posedge clk);
    clk_cycles(16);
    reg_write(NGROUPS_ADDR, 32'(count - 1));
    axi_phase_mode = 1;
    hold_start();
    axi_phase_mode = 0;
    wait_meas_sent();

    // the held sounding went in as its groups were gathered
    wait_done();
    sb.sounding_complete = 1;
    clk_cycles(20);
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_SWAP_PENDING] && !status[STATUS_SET_VALID],
          $sformatf("STATUS %h: the swap did not wait for the open estimate", status));

    // the held start waits for the swap; a third start is refused, since one is held
    check(status[STATUS_START_HELD] && !status[STATUS_BUSY],
          $sformatf("STATUS %h: the held start did not wait for the swap", status));
    check(status[STATUS_SOUNDING_COMPLETE], "second sounding not complete after the update gathered it");
    request_start(0);

    // closing the estimate swaps the set, and groups N-2 and N-1 follow at once (review m2)
    used_before = sb.used_generations.size();
    sb.queue_estimate(5, 1, 1, 1);
    sb.queue_estimate(count - 2);
    sb.queue_estimate(count - 1);
    drain_estimates();
    check(sb.used_generations.size() == used_before + 3 && sb.used_generations[used_before] == 0 &&
          sb.used_generations[used_before + 1] == sb.generation &&
          sb.used_generations[used_before + 2] == sb.generation,
          "the open estimate must pass unscaled and the next two use the new set");
    confirm_swap(1, 1);
    check_active_words();

    // the held start solves the second sounding with its N of 2; an idle
    // completion swaps at once; a new sounding is sent during the update (review R5)
    sb.predict_update(1, 2, config_ref, config_taps, cycle);
    for (int g = 0; g < count; g++) sb.queue_group(2, g);
    wait_done();
    sb.sounding_complete = 1;
    reg_read(STATUS_ADDR, status);
    check(!status[STATUS_SWAP_PENDING] && status[STATUS_SET_VALID],
          $sformatf("STATUS %h: no estimate was open, so the swap should follow the completion", status));
    confirm_swap();
    for (int g = 0; g < count; g++) sb.queue_estimate(g);
    drain_estimates();
    check_active_words();
    wait_meas_sent();

    // the third sounding, solved on its own
    clk_cycles(12);
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_SOUNDING_COMPLETE], "third sounding not complete");
    request_start(1, 2);
    wait_done();
    confirm_swap();
    check_active_words();
    estimates_for_groups(0, count);

    // indirect reads at both clk phases, each returning its own word (review m1)
    sb.load_banks(2, count);
    for (int k = 0; k < 8; k++) begin
      logic [127:0] data;
      axi_phase_mode = k % 2;
      mem_read_ok(k, k % count, data, "bank readback");
    end
    axi_phase_mode = 0;
    reg_read(IRQ_STATUS_ADDR, irq_status);
    check(irq_status[3:0] == 4'b0000, $sformatf("IRQ_STATUS %h left set at the end", irq_status));
  endtask

  // Run: backpressure
  //
  // Gaps on the measurement stream and meas_ready holds, cal_ready low
  // spells, and delays on every AXI channel.

  task automatic run_backpressure();
    int count = 12;
    longint stalled_before;
    sb.make_random_sounding(0, count, 0, 10);
    sb.make_random_sounding(1, count, 0, 10);
    meas_gap_percent = 30;
    chest_gap_percent = 10;
    cal_ready_mode = 1;
    axi_phase_mode = 2;
    axi_delay_max = 3;
    stream_on = 1;
    stream_high_group = count + 1;

    configure(count, 4, SMOOTH_TAPS);
    send_sounding(0, count);

    // the second sounding waits in front of the banks
    stalled_before = meas_stalled_cycles;
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    clk_cycles(100);
    check(meas_stalled_cycles - stalled_before >= 50, "meas_ready did not hold the next sounding");
    request_start(1, 0);
    wait_done();
    sb.sounding_complete = 1;
    wait_meas_sent();
    clk_cycles(12);
    confirm_swap();
    check_active_words();

    request_start(1, 1);
    wait_done();
    confirm_swap();
    check_active_words();

    // cal_ready held low: the block stops taking estimates
    cal_ready_mode = 2;
    clk_cycles(100);
    check(sb.chest_queue.size() > 0 && !chest_ready, "chest_ready still high with cal_ready held low");

    // cal_ready high again: back to one value a cycle, at the fixed latency
    cal_ready_mode = 0;
    chest_gap_percent = 0;
    begin
      longint low_before;
      longint latency_before = sb.latency_checks;
      clk_cycles(40);
      low_before = chest_ready_low_cycles;
      clk_cycles(200);
      check(chest_ready_low_cycles == low_before,
            $sformatf("chest_ready low %0d cycles at full rate with cal_ready high",
                      chest_ready_low_cycles - low_before));
      check(sb.latency_checks - latency_before >= 150, "fixed latency checked on too few values");
    end
    stream_on = 0;
    drain_estimates();
  endtask

  // Run: collisions
  //
  // Register access against every other user of each memory, with
  // write-readback on both kinds of memory.

  task automatic run_collisions();
    int count = 8;
    int group_time;
    int solve_time;
    logic [127:0] data;
    logic [127:0] word;
    logic [31:0] status;
    for (int k = 0; k < 3; k++) sb.make_random_sounding(k, count, 0, 10);
    configure(count, 0, SMOOTH_TAPS);
    axi_phase_mode = 2;

    // register access during ingest: groups 200 and up on the same banks
    for (int g = 0; g < count; g++) sb.queue_group(0, g);
    for (int k = 0; k < 6; k++) begin
      mem_write_ok(2*k + 1, 200 + k, random_line());
      mem_read_ok(2*k + 1, 200 + k, data);
      mem_read_ok(2*k, 201 + k, data);
    end
    wait_meas_sent();
    clk_cycles(16);
    sb.sounding_complete = 1;

    // the words written by ingest read back
    for (int b = 0; b < 16; b++) mem_read_ok(b, b % count, data, "bank after ingest");

    // a register write into the sounding is solved with it
    word = sb.sounding_word(0, 2, 5);
    word[47:32] = ~word[47:32];
    mem_write_ok(5, 2, word);
    sb.patch_word(0, 2, 5, word);

    // register access during gather: reads of the groups being solved and
    // write-readback above N, on every bank
    stream_on = 1;
    stream_high_group = count + 1;
    request_start(1, 0);
    for (int b = 0; b < 16; b++) begin
      mem_read_ok(b, (b + 3) % count, data, "bank during the update");
      mem_write_ok(b, 240 + b, random_line());
      mem_read_ok(b, 240 + b, data);
    end
    wait_done();
    confirm_swap();
    check_active_words();

    // register access against smoother writes: write-readback above N on the
    // set being written, during the update
    send_sounding(1, count);
    request_start(1, 1);
    for (int k = 0; k < 6; k++) begin
      int select = FIRST_COEF_SELECT + 2*(1 - sb.view_set[0]) + (k % 2);
      mem_write_ok(select, 100 + k, random_line());
      mem_read_ok(select, 100 + k, data);
    end
    wait_done();
    confirm_swap();
    check_active_words();
    for (int k = 0; k < 6; k++) begin
      mem_read_ok(FIRST_COEF_SELECT + 2*sb.view_set[0] + (k % 2), 100 + k, data, "coefficient above N");
    end

    // register access against apply reads of the active set: each access
    // takes exactly one cycle of chest_ready, with cal_ready high. Group 7
    // is kept out of the stream while its word is rewritten.
    stream_on = 0;
    drain_estimates();
    stream_high_group = count - 2;
    begin
      longint low_before;
      int accesses = 0;
      int select = FIRST_COEF_SELECT + 2*sb.view_set[0];
      stream_on = 1;
      clk_cycles(40);
      low_before = chest_ready_low_cycles;
      for (int k = 0; k < 4; k++) begin
        mem_read_ok(select + (k % 2), k, data, "active set during estimates");
        accesses++;
      end
      word = sb.active_word(7, 0);
      word[15:0] = 16'h1000;
      word[31:16] = 16'hf000;
      mem_write_ok(select, 7, word);
      accesses++;
      mem_read_ok(select, 7, data, "active set during estimates");
      accesses++;
      clk_cycles(10);
      check(chest_ready_low_cycles - low_before == accesses,
            $sformatf("chest_ready low %0d cycles for %0d register accesses to the active set",
                      chest_ready_low_cycles - low_before, accesses));
      stream_on = 0;
      drain_estimates();
      estimates_for_groups(7, 7);
    end

    // Exact collisions. The block's latencies are fixed, so a sweep of the
    // delay between a register access and the other request meets them in
    // the same cycle at some step of the sweep.

    // ingest writes against a register write or read on the same bank pair,
    // above N so that no hold applies and no word is counted
    for (int g = 232; g < 256; g++) sb.sounding[3][g] = random_words_group();
    for (int delay = 0; delay < 14; delay++) begin
      int tx = delay % CHAINS;
      int half = (delay / CHAINS) % 2;
      int register_bank = 2*tx + (delay % 2);
      bit register_write = (delay % 3) != 2;
      int ticket;
      logic [1:0] response;
      word = random_line();
      if (register_write) mem_load(register_bank, 230, word);
      else reg_write(MEM_ADDR_ADDR, mem_address_word(register_bank, 232 + (delay + 1) % 24));
      ticket = axi_write_issue(MEM_CMD_ADDR, register_write ? 32'h2 : 32'h1);
      clk_cycles(delay);
      sb.push_beat(3, 232 + delay, tx, 2*half);
      sb.push_beat(3, 232 + delay, tx, 2*half + 1);
      axi_write_wait(ticket, response);
      check(response === OKAY, $sformatf("indirect access against ingest after %0d cycles: %s", delay,
                                         response_name(response)));
      if (register_write) begin
        sb.note_register_write(register_bank, 230, word);
      end
      else begin
        mem_fetch(data);
        report(sb.compare(register_bank, 232 + (delay + 1) % 24, data, cycle, "register read against ingest"));
      end
      wait_meas_sent();
      clk_cycles(16);
      mem_read_ok(2*tx + half, 232 + delay, data, "ingest word against a register access");
      if (register_write) mem_read_ok(register_bank, 230, data, "register word against ingest");
    end

    // With one lane, group 1 is gathered about PERF_GROUP cycles after group
    // 0, and the smoother's writes come just before the completion that
    // PERF_SOLVE gives. Each step sends a sounding of two groups, then a
    // register read of a bank's group 0 word around the gather of group 1,
    // and a register write to the set being written around the smoother's
    // writes, one aclk cycle later each step.
    reg_read(PERF_GROUP_ADDR, status);
    group_time = int'(status[15:0]);
    configure(2, 2, SHARP_TAPS);
    sb.make_random_sounding(2, 2, 0, 10);
    send_sounding(2, 2);
    request_start(1, 2);
    wait_done();
    confirm_swap();
    reg_read(PERF_SOLVE_ADDR, status);
    solve_time = int'(status);
    for (int step = -8; step < 8; step++) begin
      int bank = (5*step + 40) % 16;
      int select = FIRST_COEF_SELECT + 2*(1 - sb.view_set[0]) + (step & 1);
      int ticket;
      logic [1:0] response;
      longint issued;
      sb.make_random_sounding(2, 2, 0, 10);
      send_sounding(2, 2);
      reg_write(MEM_ADDR_ADDR, mem_address_word(bank, 0));
      sb.predict_update(2, 2, config_ref, config_taps, cycle);
      issued = cycle;
      ticket = axi_write_issue(CTRL_ADDR, 32'h1);
      wait (cycle >= issued + group_time + 2*step);
      ticket = axi_write_issue(MEM_CMD_ADDR, 32'h1);
      axi_write_wait(ticket, response);
      check(response === OKAY, $sformatf("register read against the gather, step %0d: %s", step,
                                         response_name(response)));
      mem_fetch(data);
      check(data === sb.sounding_word(2, 0, bank),
            $sformatf("register read of bank %0d against the gather, step %0d: %h, expected %h", bank, step, data,
                      sb.sounding_word(2, 0, bank)));
      word = random_line();
      mem_load(select, 200 + step, word);
      wait (cycle >= issued + solve_time + 2*step);
      ticket = axi_write_issue(MEM_CMD_ADDR, 32'h2);
      axi_write_wait(ticket, response);
      check(response === OKAY, $sformatf("register write against the smoother, step %0d: %s", step,
                                         response_name(response)));
      sb.note_register_write(select, 200 + step, word);
      wait_done();
      confirm_swap();
      check_active_words();
      mem_read_ok(select, 200 + step, data, "register word against the smoother");
    end

    // register write and ingest write to one word, in a clear order: the later stays
    word = random_line();
    mem_write_ok(6, 7, word);
    mem_read_ok(6, 7, data);
    sb.queue_group(2, 7);
    wait_meas_sent();
    clk_cycles(16);
    mem_read_ok(6, 7, data, "ingest after a register write");
    reg_read(STATUS_ADDR, status);
    check(!status[STATUS_BUSY], "update running at the end");
    check(sb.readback_count[0] >= 30 && sb.readback_count[1] >= 20,
          $sformatf("only %0d write-readbacks on the banks and %0d on the coefficient memories", sb.readback_count[0],
                    sb.readback_count[1]));
  endtask

  // Run: registers
  //
  // Reset values, access types, byte strobes, unlisted addresses, the
  // interrupt, indirect access errors, and a read meeting a write.

  localparam logic [11:0] UNLISTED [7] = '{12'h02c, 12'h030, 12'h03c, 12'h04c, 12'h060, 12'h100, 12'hffc};

  task automatic run_registers();
    logic [31:0] data;
    logic [127:0] line;
    logic [1:0] response;
    logic [31:0] readback;

    // reset values (IRQ_ENABLE was set by the power-up sequence)
    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0300, "CONFIG");
    reg_expect(STATUS_ADDR, 32'hffff_ffff, 32'h0, "STATUS after reset");
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after reset");
    reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_00ff, "NGROUPS after reset");
    reg_expect(REF_CHAIN_ADDR, 32'hffff_ffff, 32'h0, "REF_CHAIN after reset");
    reg_expect(TAP01_ADDR, 32'hffff_ffff, 32'h0000_4000, "TAP01 after reset");
    reg_expect(TAP2_ADDR, 32'hffff_ffff, 32'h0, "TAP2 after reset");
    reg_expect(PERF_GROUP_ADDR, 32'hffff_ffff, 32'h0, "PERF_GROUP after reset");
    reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, 32'h0, "PERF_SOLVE after reset");
    reg_expect(MEM_ADDR_ADDR, 32'hffff_ffff, 32'h0, "MEM_ADDR after reset");
    reg_expect(MEM_STATUS_ADDR, 32'hffff_ffff, 32'h0, "MEM_STATUS after reset");
    for (int k = 0; k < 4; k++) reg_expect(MEM_DATA_ADDR + 12'(4*k), 32'hffff_ffff, 32'h0, "MEM_DATA after reset");
    reg_expect(CTRL_ADDR, 32'hffff_ffff, 32'h0, "CTRL reads 0");

    // read-write registers keep only their bits
    reg_write(NGROUPS_ADDR, 32'hffff_ff5a);
    reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_005a, "NGROUPS width");
    reg_write(REF_CHAIN_ADDR, 32'hffff_fffd);
    reg_expect(REF_CHAIN_ADDR, 32'hffff_ffff, 32'h0000_0005, "REF_CHAIN width");
    reg_write(TAP01_ADDR, 32'h8001_7ffe);
    reg_expect(TAP01_ADDR, 32'hffff_ffff, 32'h8001_7ffe, "TAP01");
    reg_write(TAP2_ADDR, 32'hffff_c003);
    reg_expect(TAP2_ADDR, 32'hffff_ffff, 32'h0000_c003, "TAP2 width");
    reg_write(IRQ_ENABLE_ADDR, 32'hffff_fff5);
    reg_expect(IRQ_ENABLE_ADDR, 32'hffff_ffff, 32'h0000_0005, "IRQ_ENABLE width");
    reg_write(MEM_ADDR_ADDR, 32'hffff_ffff);
    reg_expect(MEM_ADDR_ADDR, 32'hffff_ffff, 32'h0000_1fff, "MEM_ADDR width");
    for (int k = 0; k < 4; k++) begin
      reg_write(MEM_DATA_ADDR + 12'(4*k), 32'h1111_1111 * (k + 3));
      reg_expect(MEM_DATA_ADDR + 12'(4*k), 32'hffff_ffff, 32'h1111_1111 * (k + 3), "MEM_DATA");
    end

    // byte strobes
    reg_write(TAP01_ADDR, 32'h1234_5678, OKAY, 4'b0101);
    reg_expect(TAP01_ADDR, 32'hffff_ffff, 32'h8034_7f78, "TAP01 after a write of bytes 0 and 2");
    reg_write(NGROUPS_ADDR, 32'h0000_0033, OKAY, 4'b1110);
    reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_005a, "NGROUPS after a write without byte 0");

    // address bits 1:0 are ignored
    reg_expect(NGROUPS_ADDR | 12'h3, 32'hffff_ffff, 32'h0000_005a, "NGROUPS at byte address 3");

    // a start without byte 0 does nothing, so REFUSED stays clear
    reg_write(CTRL_ADDR, 32'h1, OKAY, 4'b1110);
    aclk_cycles(12);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after a start without byte 0");

    // a start with no sounding is refused, and the interrupt follows IRQ_ENABLE
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    reg_write(CTRL_ADDR, 32'h1);
    aclk_cycles(12);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h4, "IRQ_STATUS after a refused start");
    check(!irq, "irq high with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE_ADDR, 32'h4);
    aclk_cycles(2);
    check(irq, "irq low with REFUSED set and enabled");
    reg_write(IRQ_STATUS_ADDR, 32'h0000_000b);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h4, "IRQ_STATUS after clearing other bits");
    check(irq, "irq fell when other bits were cleared");
    reg_write(IRQ_STATUS_ADDR, 32'h4, OKAY, 4'b0010);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h4, "IRQ_STATUS after a clear without byte 0");
    reg_write(IRQ_STATUS_ADDR, 32'h4);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after clearing REFUSED");
    aclk_cycles(2);
    check(!irq, "irq high with IRQ_STATUS clear");

    // unlisted addresses answer SLVERR and change nothing
    foreach (UNLISTED[k]) begin
      reg_write(UNLISTED[k], 32'hffff_ffff, SLVERR);
      reg_read(UNLISTED[k], data, SLVERR);
    end
    reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_005a, "NGROUPS after writes to unlisted addresses");
    reg_expect(IRQ_ENABLE_ADDR, 32'hffff_ffff, 32'h4, "IRQ_ENABLE after writes to unlisted addresses");

    // read-only registers keep their value when written
    axi_write(CONFIG_ADDR, 32'hffff_ffff, 4'hf, response);
    axi_write(STATUS_ADDR, 32'hffff_ffff, 4'hf, response);
    axi_write(PERF_SOLVE_ADDR, 32'hffff_ffff, 4'hf, response);
    reg_expect(CONFIG_ADDR, 32'hffff_fff0, 32'h0000_0300, "CONFIG after a write");
    reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, 32'h0, "PERF_SOLVE after a write");

    // indirect access errors: select above 19, both bits, neither bit. None
    // writes, which the known words of selects 4, 15 and 19 show, since
    // selects 20 and 31 share their low bits.
    mem_write_ok(4, 9, random_line());
    mem_write_ok(15, 9, random_line());
    mem_write_ok(19, 9, random_line());
    reg_write(IRQ_ENABLE_ADDR, 32'h8);
    reg_write(MEM_ADDR_ADDR, mem_address_word(20, 3));
    reg_write(MEM_CMD_ADDR, 32'h1, SLVERR);
    reg_expect(MEM_STATUS_ADDR, 32'h1, 32'h1, "MEM_STATUS after select 20");
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h8, "IRQ_STATUS after select 20");
    check(irq, "irq low with MEM_ERROR set and enabled");
    reg_write(IRQ_STATUS_ADDR, 32'h8);
    mem_load(20, 9, random_line());
    reg_write(MEM_CMD_ADDR, 32'h2, SLVERR);
    mem_load(31, 9, random_line());
    reg_write(MEM_CMD_ADDR, 32'h2, SLVERR);
    reg_write(MEM_ADDR_ADDR, mem_address_word(4, 9));
    reg_write(MEM_CMD_ADDR, 32'h3, SLVERR);
    reg_write(MEM_CMD_ADDR, 32'h0, SLVERR);
    reg_write(MEM_CMD_ADDR, 32'h2, OKAY, 4'b1110);
    reg_expect(MEM_STATUS_ADDR, 32'h1, 32'h1, "MEM_STATUS after a command without byte 0");

    // a good access clears MEM_STATUS.ERROR, and the refused writes changed nothing
    mem_read_ok(4, 9, line);
    reg_expect(MEM_STATUS_ADDR, 32'h1, 32'h0, "MEM_STATUS after a good access");
    mem_read_ok(15, 9, line);
    mem_read_ok(19, 9, line);
    mem_write_ok(4, 9, random_line());
    mem_read_ok(4, 9, line);
    mem_write_ok(19, 255, random_line());
    mem_read_ok(19, 255, line);
    mem_write_ok(0, 0, random_line());
    mem_read_ok(0, 0, line);
    reg_write(IRQ_STATUS_ADDR, 32'hf);

    // a read and a write at once: the write is served first
    for (int k = 0; k < 2; k++) begin
      logic [11:0] address = (k == 0) ? REF_CHAIN_ADDR : TAP2_ADDR;
      logic [31:0] value = (k == 0) ? 32'h3 : 32'h0000_0123;
      int write_ticket = axi_write_issue(address, value);
      int read_ticket = axi_read_issue(address);
      logic [1:0] read_resp;
      axi_write_wait(write_ticket, response);
      axi_read_wait(read_ticket, readback, read_resp);
      check(response === OKAY && read_resp === OKAY && readback == value,
            $sformatf("register %h read with its write reads %h (%s, %s), the write goes first", address, readback,
                      response_name(response), response_name(read_resp)));
    end

    // AW and W in either order, with gaps
    axi_delay_max = 6;
    axi_phase_mode = 2;
    for (int k = 0; k < 12; k++) begin
      reg_write(TAP2_ADDR, 32'(k * 97));
      reg_expect(TAP2_ADDR, 32'hffff_ffff, 32'(k * 97), "TAP2 with delayed channels");
    end
  endtask

  // Run: resets
  //
  // Each reset alone in mid-traffic, both together, at the minimum lengths,
  // at both clk phases of aclk and at each cycle of a transfer between the
  // clocks, each followed by an access at once. The run starts from a random
  // state when its plusargs ask the simulator for one.

  task automatic check_config_kept(int count, int ref_chain, taps_t taps);
    reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'(count - 1), "NGROUPS kept over rst_n");
    reg_expect(REF_CHAIN_ADDR, 32'hffff_ffff, 32'(ref_chain), "REF_CHAIN kept over rst_n");
    reg_expect(TAP01_ADDR, 32'hffff_ffff, {taps.h1, taps.h0}, "TAP01 kept over rst_n");
    reg_expect(TAP2_ADDR, 32'hffff_ffff, {16'b0, taps.h2}, "TAP2 kept over rst_n");
  endtask

  task automatic check_aclk_reset_values();
    reg_expect(NGROUPS_ADDR, 32'hffff_ffff, 32'h0000_00ff, "NGROUPS after aresetn");
    reg_expect(REF_CHAIN_ADDR, 32'hffff_ffff, 32'h0, "REF_CHAIN after aresetn");
    reg_expect(TAP01_ADDR, 32'hffff_ffff, 32'h0000_4000, "TAP01 after aresetn");
    reg_expect(TAP2_ADDR, 32'hffff_ffff, 32'h0, "TAP2 after aresetn");
    reg_expect(IRQ_ENABLE_ADDR, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after aresetn");
    reg_expect(MEM_ADDR_ADDR, 32'hffff_ffff, 32'h0, "MEM_ADDR after aresetn");
  endtask

  // Waits until STATUS shows the update complete and swapped, for when
  // aresetn has taken its interrupt away
  task automatic poll_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while ((status[STATUS_BUSY] || status[STATUS_SWAP_PENDING]) && polls < 2000);
    check(!status[STATUS_BUSY] && !status[STATUS_SWAP_PENDING],
          $sformatf("update did not complete after aresetn: STATUS %h", status));
    sb.next_certain_cycle = cycle;
    sb.update_running = 0;
  endtask

  // The response to an indirect access cut by rst_n must be OKAY if it came
  // before rst_n fell, and SLVERR if it came after the clk domain was in
  // reset, which is certain two clk edges after the fall. In between either
  // is allowed. MEM_STATUS.ERROR and IRQ_STATUS.MEM_ERROR follow the response.
  int cut_okay;
  int cut_error;

  task automatic check_cut_access(string what, int delay, logic [1:0] response);
    logic [31:0] mem_status;
    logic [31:0] irq_status;
    longint edges = bvalid_rise_cycle - rst_n_fall_cycle;
    string name = $sformatf("indirect %s cut by rst_n after %0d cycles", what, delay);
    check(response === OKAY || response === SLVERR, $sformatf("%s: %s", name, response_name(response)));
    if (edges <= 0) check(response === OKAY, $sformatf("%s: %s, answered before rst_n fell", name,
                                                      response_name(response)));
    if (edges > 2) check(response === SLVERR, $sformatf("%s: %s, answered %0d clk edges after rst_n fell", name,
                                                       response_name(response), edges));
    if (response === OKAY) cut_okay++;
    if (response === SLVERR) cut_error++;
    reg_read(MEM_STATUS_ADDR, mem_status);
    reg_read(IRQ_STATUS_ADDR, irq_status);
    check(mem_status[0] == (response === SLVERR) && irq_status[IRQ_MEM_ERROR] == (response === SLVERR),
          $sformatf("%s: %s with MEM_STATUS %h and IRQ_STATUS %h", name, response_name(response), mem_status,
                    irq_status));
    clear_irq(4'b1000);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [127:0] line;
    logic [127:0] old_line;
    logic [127:0] after;
    logic [1:0] response;
    int count = 4;

    for (int k = 0; k < 4; k++) sb.make_random_sounding(k, count, 0, 10);
    stream_on = 1;
    stream_high_group = count + 1;

    // rst_n alone during an update, with beats and estimates in flight. The
    // beats cut by the reset are dropped, and the whole next sounding is
    // offered from the first cycle after it.
    configure(count, 1, SMOOTH_TAPS);
    send_sounding(0, count);
    request_start(1, 0);
    clk_cycles(300);
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    clk_cycles(7);
    start_rst_n(CLK_RESET_CYCLES, 0);
    clk_cycles(4);
    sb.meas_queue.delete();
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    wait_resets();
    wait_meas_sent();
    clk_cycles(2*count*GROUP_CYCLE_LIMIT);
    reg_read(STATUS_ADDR, status);
    check(status[5:0] == 6'b000100, $sformatf("STATUS %h after rst_n and a new sounding, expected only SOUNDING_COMPLETE",
                                              status));
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after an update cut by rst_n");
    check_config_kept(count, 1, SMOOTH_TAPS);

    // the banks kept the words of groups not yet gathered, and the new sounding solves
    mem_read_ok(3, 3, line, "bank word kept over rst_n");
    sb.sounding_complete = 1;
    request_start(1, 1);
    wait_done();
    confirm_swap();
    check_active_words();

    // rst_n during estimates on a set: they pass unscaled afterwards; odd clk phase
    clk_cycles(50);
    pulse_rst_n(CLK_RESET_CYCLES, 1);
    clk_cycles(100);
    reg_read(STATUS_ADDR, status);
    check(!status[STATUS_SET_VALID], "a set is active after rst_n");

    // rst_n drops the even beat that each chain holds, so the odd beats of
    // those words after the reset are dropped and the register-written words
    // stay. The groups lie above N, where nothing is held or counted.
    for (int t = 0; t < CHAINS; t++) begin
      sb.sounding[3][240 + t] = random_words_group();
      mem_write_ok(2*t + t % 2, 240 + t, random_line());
      sb.push_beat(3, 240 + t, t, 2*(t % 2));
    end
    wait_meas_sent();
    clk_cycles(4);
    pulse_rst_n(CLK_RESET_CYCLES, 0);
    for (int t = 0; t < CHAINS; t++) sb.push_beat(3, 240 + t, t, 2*(t % 2) + 1);
    wait_meas_sent();
    clk_cycles(16);
    for (int t = 0; t < CHAINS; t++) mem_read_ok(2*t + t % 2, 240 + t, line, "odd beat after rst_n");

    // a long rst_n: STATUS shows it, a start is refused, and indirect
    // accesses fail at once; the write leaves its word as it was
    mem_read_ok(10, 249, old_line);
    start_rst_n(200, 0);
    clk_cycles(12);
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_CLK_RESET] && status[5:0] == 6'b0, $sformatf("STATUS %h during rst_n", status));
    reg_write(CTRL_ADDR, 32'h1);
    mem_read(3, 2, line, response);
    check(response === SLVERR, $sformatf("indirect read during rst_n: %s", response_name(response)));
    mem_write(10, 249, ~old_line, response);
    check(response === SLVERR, $sformatf("indirect write during rst_n: %s", response_name(response)));
    reg_read(STATUS_ADDR, status);
    check(status[STATUS_CLK_RESET], "rst_n ended before the write was answered");
    wait_resets();
    clk_cycles(8);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0000_000c, "IRQ_STATUS after a start and accesses in rst_n");
    reg_expect(MEM_STATUS_ADDR, 32'h1, 32'h1, "MEM_STATUS after accesses in rst_n");
    reg_expect(STATUS_ADDR, 32'h0001_0000, 32'h0, "STATUS.CLK_RESET after rst_n");
    clear_irq(4'b1100);
    mem_read_ok(10, 249, after);
    check(after === old_line, $sformatf("indirect write issued during rst_n changed the word from %h to %h", old_line,
                                        after));

    // An indirect write cut by rst_n at each clk cycle of its transfer. A
    // write answered OKAY was written. One answered SLVERR may or may not
    // have reached the memory, so the word holds the old or the new value.
    // The read after it is the first access after the reset.
    cut_okay = 0;
    cut_error = 0;
    for (int delay = 0; delay < 14; delay++) begin
      mem_read_ok(9, 250, old_line);
      line = random_line();
      mem_load(9, 250, line);
      start_rst_n(CLK_RESET_CYCLES, 0, 1, delay);
      axi_write(MEM_CMD_ADDR, 32'h2, 4'hf, response);
      wait_resets();
      check_cut_access("write", delay, response);
      sb.forget(9, 250);
      mem_read_ok(9, 250, after);
      if (response === OKAY) check(after === line, $sformatf("write answered OKAY after %0d cycles but not written",
                                                             delay));
      else check(after === old_line || after === line,
                 $sformatf("write answered SLVERR after %0d cycles left %h, neither the old nor the new word", delay,
                           after));
      sb.learn(9, 250, after, 0);
    end
    check(cut_okay > 0 && cut_error > 0,
          $sformatf("the cut writes gave %0d OKAY and %0d SLVERR, the sweep must see both", cut_okay, cut_error));

    // the same for an indirect read
    for (int delay = 0; delay < 14; delay += 3) begin
      reg_write(MEM_ADDR_ADDR, mem_address_word(9, 250));
      start_rst_n(CLK_RESET_CYCLES, 0, 1, delay);
      axi_write(MEM_CMD_ADDR, 32'h1, 4'hf, response);
      wait_resets();
      check_cut_access("read", delay, response);
      if (response === OKAY) begin
        mem_fetch(line);
        report(sb.compare(9, 250, line, cycle, "read cut by rst_n"));
      end
    end

    // a start cut by rst_n at each cycle of its transfer: refused, or taken and lost
    configure(1, 0, RESET_TAPS);
    for (int delay = 0; delay < 6; delay++) begin
      sb.make_random_sounding(2, 1, 0, 10);
      send_sounding(2, 1);
      start_rst_n(CLK_RESET_CYCLES, 0, 1, delay);
      reg_write(CTRL_ADDR, 32'h1);
      wait_resets();
      clk_cycles(GROUP_CYCLE_LIMIT + 100);
      reg_read(STATUS_ADDR, status);
      check(status[5:0] == 6'b0, $sformatf("STATUS %h after a start cut by rst_n", status));
      reg_read(IRQ_STATUS_ADDR, status);
      check(!status[IRQ_DONE], "an update cut by rst_n reported DONE");
      clear_irq(4'b1111);
    end

    // aresetn alone during an update: it completes with its own
    // configuration and is seen through STATUS, and estimates flow on
    configure(count, 5, SHARP_TAPS);
    send_sounding(3, count);
    request_start(1, 3);
    clk_cycles(200);
    start_aresetn(ACLK_RESET_CYCLES, 1, 1, 1);
    axi_write(NGROUPS_ADDR, 32'h2, 4'hf, response);
    wait_resets();
    poll_done();
    check_aclk_reset_values();
    confirm_swap(0);
    reg_expect(IRQ_STATUS_ADDR, 32'hffff_ffff, 32'h0, "IRQ_STATUS after an update that aresetn cut from the registers");
    check_active_words();
    reg_write(IRQ_ENABLE_ADDR, 32'h1);

    // aresetn alone makes no command on release: a refused start leaves the
    // start toggle set, a complete sounding waits, and the reset that clears
    // the toggle must not start an update
    pulse_aresetn(ACLK_RESET_CYCLES, 0);
    configure(1, 3, SMOOTH_TAPS);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    request_start(0);
    sb.make_random_sounding(2, 1, 0, 10);
    send_sounding(2, 1);
    pulse_aresetn(ACLK_RESET_CYCLES, 1);
    clk_cycles(GROUP_CYCLE_LIMIT + 100);
    reg_read(STATUS_ADDR, status);
    check(!status[STATUS_BUSY] && status[STATUS_SOUNDING_COMPLETE] && status[15:8] == 8'(count - 1),
          $sformatf("STATUS %h: an aclk reset alone started an update", status));
    configure(1, 3, SMOOTH_TAPS);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    request_start(1, 2);
    wait_done();
    confirm_swap();
    check_active_words();

    // aresetn at each clk cycle of an indirect access's transfer; the bus
    // answers the next access in the first cycle after the reset. The first
    // reset finds irq high, from a refused access with MEM_ERROR enabled.
    reg_write(IRQ_ENABLE_ADDR, 32'h8);
    reg_write(MEM_ADDR_ADDR, mem_address_word(20, 0));
    reg_write(MEM_CMD_ADDR, 32'h1, SLVERR);
    aclk_cycles(2);
    check(irq, "irq low with MEM_ERROR set and enabled");
    for (int delay = 0; delay < 12; delay++) begin
      mem_read_ok(12, 251, old_line);
      line = random_line();
      mem_load(12, 251, line);
      sb.forget(12, 251);
      start_aresetn(ACLK_RESET_CYCLES, 0, 1, delay);
      axi_write(MEM_CMD_ADDR, 32'h2, 4'hf, response);
      wait_resets();
      mem_read_ok(12, 251, after);
      check(after === line || after === old_line,
            $sformatf("write cut by aresetn after %0d cycles left %h, neither the old nor the new word", delay, after));
      sb.learn(12, 251, after, 0);
    end
    mem_write_ok(12, 251, random_line());
    mem_read_ok(12, 251, after);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);

    // both resets together, each at its minimum length, at both clk phases,
    // with every port offered a transfer in the first cycle after
    // The measurement port is offered an even beat, which is not a word and
    // so does not fix the sounding's N before NGROUPS is written again.
    for (int phase = 0; phase < 2; phase++) begin
      sb.push_beat(phase, 0, 0, 0);
      sb.queue_estimate(0);
      start_rst_n(CLK_RESET_CYCLES, phase);
      start_aresetn(ACLK_RESET_CYCLES, phase);
      wait_resets();
      begin
        int write_ticket = axi_write_issue(IRQ_ENABLE_ADDR, 32'h1);
        int read_ticket = axi_read_issue(CONFIG_ADDR);
        logic [1:0] read_resp;
        axi_write_wait(write_ticket, response);
        axi_read_wait(read_ticket, data, read_resp);
        check(response === OKAY && read_resp === OKAY && data[15:8] == 8'd3,
              $sformatf("accesses right after both resets: write %s, read %s of CONFIG %h", response_name(response),
                        response_name(read_resp), data));
      end
      wait_meas_sent();
      full_update(phase, count, 0, SMOOTH_TAPS);
    end
    stream_on = 0;
    drain_estimates();
    estimates_for_groups(0, count);
  endtask

  // Run: held
  //
  // A start that meets an update or a pending swap is held, one at a time,
  // and begins as a start written in the first free cycle would: with the
  // settings of that cycle, or refused when the sounding is incomplete. A
  // reset of either domain drops it without a refusal.

  localparam logic [31:0] STATUS_CONTROL = 32'h27;     // BUSY, SWAP_PENDING, SOUNDING_COMPLETE, START_HELD

  task automatic set_solver(int ref_chain, taps_t taps);
    reg_write(REF_CHAIN_ADDR, 32'(ref_chain));
    reg_write(TAP01_ADDR, {taps.h1, taps.h0});
    reg_write(TAP2_ADDR, {16'b0, taps.h2});
    config_ref = ref_chain;
    config_taps = taps;
  endtask

  // Reads STATUS until the held start has begun. It must never read idle:
  // the start shows as held until it begins, and its update as running from
  // the next cycle.
  task automatic watch_held_begin();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
      check(status[STATUS_START_HELD] || status[STATUS_BUSY] || status[STATUS_SWAP_PENDING],
            $sformatf("STATUS %h reads idle with a start held", status));
    end while ((status[STATUS_START_HELD] || !status[STATUS_BUSY] || !irq) && polls < 400);
    check(polls < 400, $sformatf("the held start had not begun after %0d reads of STATUS", polls));
  endtask

  task automatic run_held();
    int count = 2;

    for (int k = 0; k < SOUNDINGS; k++) sb.make_random_sounding(k, count, 0, 10);
    configure(count, 0, SMOOTH_TAPS);
    send_sounding(0, count);
    request_start(1, 0);

    // a start during the update is held while the next sounding goes in
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    hold_start();

    // a second start is refused, and the first stays held
    refuse_start();
    reg_expect(STATUS_ADDR, 32'h21, 32'h21, "STATUS after a start refused behind a held one");

    // Settings written between hold and begin are the ones it takes.
    // Firmware is told not to do this, since a write that lands in the begin
    // cycle could count for either update; these land long before.
    set_solver(5, SHARP_TAPS);
    wait_meas_sent();

    // no estimate is open, so the set swaps at once and the held start begins
    watch_held_begin();
    wait_done(0, 1);
    confirm_swap(1, 1);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h01, "STATUS once the held start began");
    sb.predict_update(1, count, config_ref, config_taps, cycle);
    check_active_words();

    // The next sounding lacks a word and an estimate is open when this update
    // completes. A start written while the swap waits is held, and the
    // sounding is judged when it begins, after the missing word has come.
    for (int g = 0; g < count; g++) sb.queue_group(2, g, (g == 0) ? 11 : -1);
    wait_meas_sent();
    sb.queue_estimate(0, 1, 0, 3);
    wait_done();
    hold_start();
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h22, "STATUS with a start held behind a pending swap");
    sb.push_beat(2, 0, 5, 2);
    sb.push_beat(2, 0, 5, 3);
    wait_meas_sent();
    clk_cycles(100);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h26, "STATUS with a start held behind a pending swap");
    sb.queue_estimate(3, 1, 1, 1);
    drain_estimates();
    confirm_swap(1, 1);
    check_active_words();
    sb.predict_update(2, count, config_ref, config_taps, cycle);

    // a start held behind an incomplete sounding is refused when it begins
    for (int g = 0; g < count; g++) sb.queue_group(3, g, (g == 1) ? 6 : -1);
    wait_meas_sent();
    hold_start();
    wait_done();
    confirm_swap();
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h4, "IRQ_STATUS after a held start met an incomplete sounding");
    clear_irq(4'b0100);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h0, "STATUS after a held start met an incomplete sounding");
    check_active_words();
    estimates_for_groups(0, count);

    // the missing word completes the sounding
    sb.push_beat(3, 1, 3, 0);
    sb.push_beat(3, 1, 3, 1);
    wait_meas_sent();
    clk_cycles(12);
    sb.sounding_complete = 1;
    request_start(1, 3);

    // rst_n drops a held start without a refusal, and nothing starts after
    // it, even once a whole sounding has come in
    hold_start();
    pulse_rst_n();
    clk_cycles(8);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h0, "STATUS after rst_n dropped a held start");
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after rst_n dropped a held start");
    sb.make_random_sounding(0, count, 0, 10);
    send_sounding(0, count);
    clk_cycles(count*GROUP_CYCLE_LIMIT + 200);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04, "STATUS with a sounding waiting after rst_n dropped a held start");
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS with a sounding waiting after rst_n dropped a held start");
    request_start(1, 0);

    // aresetn drops a held start as well, while the update runs on and a
    // complete sounding waits
    sb.make_random_sounding(1, count, 0, 10);
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    wait_meas_sent();
    hold_start();
    pulse_aresetn();
    poll_done();
    clk_cycles(count*GROUP_CYCLE_LIMIT + 200);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04, "STATUS after aresetn dropped a held start");
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after aresetn dropped a held start");
    confirm_swap(0);
    check_active_words();

    // the waiting sounding is solved on a new start
    configure(count, 6, SMOOTH_TAPS);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    request_start(1, 1);
    wait_done();
    confirm_swap();
    check_active_words();
    estimates_for_groups(0, count);
  endtask

  // Run: held_events
  //
  // The events of two updates when a start is held behind the first. DONE,
  // SWAPPED and REFUSED are left set across both, so that they merge, and
  // STATUS shows when both have ended.

  localparam logic [31:0] STATUS_UPDATES = 32'h23;     // BUSY, SWAP_PENDING, START_HELD

  task automatic wait_updates_ended(string what, output logic [31:0] status);
    int polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while ((status & STATUS_UPDATES) != 0 && polls < 1000);
    check((status & STATUS_UPDATES) == 0, $sformatf("STATUS %h %s, expected both updates to have ended", status, what));
    sb.next_certain_cycle = cycle;
    sb.update_running = 0;
  endtask

  // The set that STATUS names holds the last predicted update
  task automatic adopt_active_set(logic [31:0] status, string what);
    check(status[STATUS_SET_VALID] && status[STATUS_ACTIVE_SET] != sb.last_active_set,
          $sformatf("STATUS %h %s, expected the other set to be active", status, what));
    check(status[15:8] == 8'(sb.view_count[1] - 1),
          $sformatf("STATUS gives N-1 of %0d %s, expected %0d", status[15:8], what, sb.view_count[1] - 1));
    sb.commit_view();
    sb.set_active(status[STATUS_ACTIVE_SET]);
  endtask

  task automatic run_held_events();
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] solve_count;
    logic [127:0] data;
    coef_word_t kept_word;
    int kept_set;
    int waited = 0;
    int polls = 0;

    for (int k = 0; k < SOUNDINGS; k++) sb.make_random_sounding(k, 4, 0, 10);

    // first DONE after a held start
    configure(4, 3, SMOOTH_TAPS);
    send_sounding(0, 4);
    request_start(1, 0);
    configure(1, 6, SHARP_TAPS);
    sb.queue_group(1, 0);
    wait_meas_sent();
    hold_start();

    while (!irq && waited < 4*GROUP_CYCLE_LIMIT + 2000) begin
      @(posedge clk);
      waited++;
    end
    check(irq, "no DONE after a start was held behind an update");
    reg_read(IRQ_STATUS_ADDR, irq_status);
    check(irq_status[3:0] == 4'b0011, $sformatf("IRQ_STATUS %h at the first DONE, expected DONE and SWAPPED", irq_status));
    reg_read(STATUS_ADDR, status);
    check((status[STATUS_START_HELD] || status[STATUS_BUSY]) && !status[STATUS_SWAP_PENDING],
          $sformatf("STATUS %h at the first DONE, expected the held start still held or running", status));
    adopt_active_set(status, "at the first DONE");
    sb.predict_update(1, 1, config_ref, config_taps, cycle);
    check_active_words();

    // both ended, events merged
    wait_updates_ended("after the held start's update", status);
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h3, "IRQ_STATUS once both updates ended");
    clear_irq(4'b0011);
    clk_cycles(100);
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after one clear of both updates' DONE and SWAPPED");
    check(!irq, "irq high after both updates' events were cleared");
    adopt_active_set(status, "once both updates ended");
    check_active_words();
    estimates_for_groups(0, 0);

    // aresetn while an update runs, then a start held behind it
    configure(4, 2, SMOOTH_TAPS);
    send_sounding(2, 4);
    request_start(1, 2);
    pulse_aresetn();
    configure(1, 5, SMOOTH_TAPS);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    sb.queue_group(3, 0);
    wait_meas_sent();
    hold_start();

    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while (status[STATUS_START_HELD] && polls < 1000);
    check(!status[STATUS_START_HELD] && status[STATUS_BUSY] && !status[STATUS_SWAP_PENDING],
          $sformatf("STATUS %h once the update that aresetn met had ended, expected the held start running", status));
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS once the update that aresetn met had ended");
    adopt_active_set(status, "once the update that aresetn met had ended");
    sb.predict_update(3, 1, config_ref, config_taps, cycle);
    check_active_words();

    wait_done();
    confirm_swap();
    check_active_words();

    // second start refused, held start refused at its begin
    kept_set = sb.view_set[0];
    kept_word = sb.view_words[0][0];
    configure(2, 1, SMOOTH_TAPS);
    sb.make_random_sounding(0, 2, 0, 10);
    send_sounding(0, 2);
    request_start(1, 0);
    for (int g = 0; g < 2; g++) sb.queue_group(1, g, (g == 1) ? 9 : -1);
    wait_meas_sent();
    hold_start();
    reg_write(CTRL_ADDR, 32'h1);
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h4, "IRQ_STATUS after a second start met the held one");

    wait_updates_ended("after the held start met an incomplete sounding", status);
    check((status & STATUS_CONTROL) == 0, $sformatf("STATUS %h after the held start met an incomplete sounding", status));
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h7, "IRQ_STATUS once the update ended and the held start was refused");
    clear_irq(4'b0111);
    clk_cycles(100);
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after one clear of both refusals");
    adopt_active_set(status, "after the held start was refused");

    // nothing ran after the refusal
    reg_read(PERF_SOLVE_ADDR, solve_count);
    clk_cycles(2*GROUP_CYCLE_LIMIT + 200);
    reg_expect(STATUS_ADDR, STATUS_CONTROL | 32'h10, status & (STATUS_CONTROL | 32'h10),
               "STATUS well after the held start was refused");
    reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, solve_count, "PERF_SOLVE well after the held start was refused");
    check_active_words();
    for (int half = 0; half < 2; half++) begin
      mem_read_ok(FIRST_COEF_SELECT + 2*kept_set + half, 0, data, "inactive set after the refusal");
      check(data === kept_word[128*half +: 128],
            $sformatf("inactive set %0d group 0 half %0d reads %h after the held start was refused, expected %h",
                      kept_set, half, data, kept_word[128*half +: 128]));
    end
  endtask

  // Run: held_timing
  //
  // The cycle in which a held start begins, against a swap behind an open
  // estimate and against an idle completion, with starts arriving a few
  // cycles either side of each. The bench finds an update's begin as its
  // completion less PERF_SOLVE. Completion is an idle swap here, which the
  // single-value estimates mark, and a start arrives a fixed number of cycles
  // after its W handshake, which the first update measures.

  longint issue_delay;
  longint start_delay;
  int aclk_parity;
  int arrival_parity;
  longint solve_time;
  int sounding_index;
  int completion_needed [$];
  int held_needed [$];
  bit swap_offset_seen [int];
  bit completion_offset_seen [int];
  bit held_offset_seen [int];
  bit reset_offset_seen [int];
  longint aresetn_fall_edge;

  always @(negedge aresetn) aresetn_fall_edge = cycle - 1;

  // The swap that made an update's set active: the first estimate to use
  // that set, which must follow an estimate on an older set by one cycle
  task automatic find_swap(int generation, output longint swap);
    int waited = 0;
    swap = -1;
    while (waited < 4000) begin
      while (used_scan < sb.used_generations.size() && sb.used_generations[used_scan] != generation) used_scan++;
      if (used_scan < sb.used_generations.size()) begin
        if (used_scan > 0 && sb.used_generations[used_scan - 1] >= 0 &&
            sb.used_generations[used_scan - 1] < generation &&
            sb.used_cycles[used_scan] == sb.used_cycles[used_scan - 1] + 1) begin
          swap = sb.used_cycles[used_scan];
        end
        else begin
          fail($sformatf("the swap to update %0d at edge %0d is not marked by the estimate before it", generation,
                         sb.used_cycles[used_scan]));
        end
        return;
      end
      @(posedge clk);
      waited++;
    end
    fail($sformatf("no estimate used the set of update %0d", generation));
  endtask

  task automatic measure_update(int generation, output longint swap, output longint began);
    logic [31:0] solve_count;
    find_swap(generation, swap);
    reg_read(PERF_SOLVE_ADDR, solve_count);
    began = swap - longint'(solve_count);
  endtask

  // Nothing may use an update's set before the set of the one before it has
  // been committed by an estimate.
  task automatic wait_commit();
    int waited = 0;
    while (sb.view_valid[1] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(!sb.view_valid[1], "no estimate followed the last swap");
  endtask

  function automatic int next_sounding_index();
    return (sounding_index + 1) % SOUNDINGS;
  endfunction

  // Queues the next one-group sounding, which goes in behind the update that runs
  function automatic int next_sounding();
    sounding_index = (sounding_index + 1) % SOUNDINGS;
    sb.make_random_sounding(sounding_index, 1, 0, 10);
    sb.queue_group(sounding_index, 0);
    return sounding_index;
  endfunction

  // Writes CTRL.START, or the given CTRL value, to arrive in the given cycle,
  // or in the next one where aclk allows only that, and gives the cycle of
  // its arrival
  task automatic start_at(longint arrival, output longint arrived, input logic [31:0] control = CTRL_START);
    logic [1:0] response;
    int ticket;
    do @(posedge aclk); while (cycle < arrival - issue_delay);
    #(period_ns * 0.3);
    ticket = axi_write_issue(CTRL_ADDR, control);
    axi_write_wait(ticket, response);
    sb.check_response("write to", CTRL_ADDR, response, OKAY);
    arrived = w_handshake_cycle + start_delay;
  endtask

  function automatic string signed_offset(longint offset);
    if (offset > 0) return $sformatf("+%0d", offset);
    return $sformatf("%0d", offset);
  endfunction

  // the first wanted offset that the arrival parity allows, else 0 or 1
  function automatic int pick_offset(bit early, longint completion);
    int offset = ((completion % 2) == arrival_parity) ? 0 : 1;
    if (early) begin
      foreach (held_needed[k]) begin
        if ((completion + held_needed[k]) % 2 == arrival_parity) begin
          offset = held_needed[k];
          held_needed.delete(k);
          break;
        end
      end
    end
    else begin
      foreach (completion_needed[k]) begin
        if ((completion + completion_needed[k]) % 2 == arrival_parity) begin
          offset = completion_needed[k];
          completion_needed.delete(k);
          break;
        end
      end
    end
    return offset;
  endfunction

  // One update with an estimate open at its completion, a start that
  // arrives swap_offset cycles after the estimate's chest_last (or long
  // before it), then a start at an offset from the idle completion of the
  // update that the first start begins. With early set, a start is already
  // held when the second one arrives.
  task automatic timing_point(bit long_before, int swap_offset, bit early);
    longint close;
    longint arrival;
    longint expected_begin;
    longint completion;
    longint swap;
    longint began;
    longint probe_arrival;
    longint probe_offset;
    longint next_swap;
    int generation;
    int index;
    int offset;
    logic [31:0] status;

    // an update that completes with an estimate open
    request_start(1, sounding_index, 1);
    index = next_sounding();
    probe_on = 0;
    while (sb.chest_queue.size() > 0) @(posedge clk);
    queue_probe(0);
    wait_done();

    if (long_before) begin
      int wanted = early ? held_needed[0] : completion_needed[0];
      hold_start();
      arrival = start_cycle + start_delay;
      close = cycle + 20;
      if ((close + 2 + solve_time + wanted) % 2 != arrival_parity) close++;
      close_at(close);
    end
    else begin
      longint target = cycle + 12 + issue_delay;
      if (target % 2 != arrival_parity) target++;
      close_edge = target - swap_offset;
      closes_requested++;
      start_at(target, arrival);
      wait (closes_done == closes_requested);
    end
    close = chest_last_cycle;
    probe_on = 1;
    swap_offset_seen[int'(arrival - close)] = 1;
    expected_begin = (arrival > close + 2) ? arrival : close + 2;
    reg_read(IRQ_STATUS_ADDR, status);
    check(!status[IRQ_REFUSED], $sformatf("start arriving %0d cycles after chest_last refused", arrival - close));

    // the update that it begins, and a start near that update's completion
    wait_commit();
    sb.predict_update(index, 1, config_ref, config_taps, cycle);
    generation = sb.generation;
    index = next_sounding();
    if (early) hold_start();
    completion = expected_begin + solve_time;
    offset = pick_offset(early, completion);
    start_at(completion + offset, probe_arrival);
    wait_done(0, 1);
    measure_update(generation, swap, began);
    check(began == expected_begin,
          $sformatf("start arriving at edge %0d with chest_last at edge %0d began at %0d, expected %0d", arrival,
                    close, began, expected_begin));
    probe_offset = probe_arrival - swap;
    if (early) held_offset_seen[int'(probe_offset)] = 1;
    else completion_offset_seen[int'(probe_offset)] = 1;
    reg_read(IRQ_STATUS_ADDR, status);
    if (early && probe_offset <= 1) begin
      check(status[IRQ_REFUSED], $sformatf("start arriving %0d cycles after completion, with one held, not refused",
                                           probe_offset));
      clear_irq(4'b0100);
    end
    else begin
      check(!status[IRQ_REFUSED], $sformatf("start arriving %0d cycles after completion refused", probe_offset));
    end
    $display("held_timing: a start arriving at chest_last %s began at chest_last + %0d", signed_offset(arrival - close),
             began - close);

    // the update after the completion
    expected_begin = (early || probe_arrival < swap + 1) ? swap + 1 : probe_arrival;
    wait_commit();
    sb.predict_update(index, 1, config_ref, config_taps, cycle);
    generation = sb.generation;
    index = next_sounding();
    wait_done(0, early && probe_offset >= 2);
    measure_update(generation, next_swap, began);
    check(began == expected_begin,
          $sformatf("update after the completion at edge %0d began at %0d, expected %0d (start arrived at %0d%s)", swap,
                    began, expected_begin, probe_arrival, early ? ", one held" : ""));
    if (early) begin
      string outcome = "held";
      if (probe_offset <= 1) outcome = "refused";
      $display("held_timing: with a start held, one arriving at completion %s was %s; the held one began at completion + %0d",
               signed_offset(probe_offset), outcome, began - swap);
    end
    else begin
      $display("held_timing: a start arriving at completion %s began at completion + %0d", signed_offset(probe_offset),
               began - swap);
    end

    // a start held behind that update begins after it
    if (early && probe_offset >= 2) begin
      swap = next_swap;
      wait_commit();
      sb.predict_update(index, 1, config_ref, config_taps, cycle);
      generation = sb.generation;
      index = next_sounding();
      wait_done();
      measure_update(generation, next_swap, began);
      check(began == swap + 1, $sformatf("start held from edge %0d began at %0d, expected %0d", probe_arrival, began,
                                         swap + 1));
    end
  endtask

  // An update that begins at a known cycle, a start held behind it, and the
  // chest_last of an open estimate accepted offset cycles from the update's
  // completion d. An estimate is open in a cycle when its first value came
  // earlier and its chest_last did not, so a chest_last in d still defers
  // the swap, and one in d-1 does not.
  bit close_offset_seen [int];

  task automatic close_point(int offset);
    longint target;
    longint arrival;
    longint completion;
    longint close;
    longint expected_begin;
    longint swap;
    longint began;
    logic [31:0] solve_count;
    int generation;
    int index;

    target = cycle + 12 + issue_delay;
    if (target % 2 != arrival_parity) target++;
    sb.predict_update(sounding_index, 1, config_ref, config_taps, cycle);
    start_at(target, arrival);
    index = next_sounding();
    hold_start();
    probe_on = 0;
    while (sb.chest_queue.size() > 0) @(posedge clk);
    queue_probe(0);
    close_edge = arrival + solve_time + offset;
    closes_requested++;
    wait (closes_done == closes_requested);
    close = chest_last_cycle;
    probe_on = 1;
    wait_done(0, 1);
    reg_read(PERF_SOLVE_ADDR, solve_count);
    completion = arrival + longint'(solve_count);
    close_offset_seen[int'(close - completion)] = 1;
    expected_begin = (close < completion) ? completion + 1 : close + 2;

    wait_commit();
    sb.predict_update(index, 1, config_ref, config_taps, cycle);
    generation = sb.generation;
    void'(next_sounding());
    wait_done();
    measure_update(generation, swap, began);
    check(began == expected_begin, $sformatf("held start with chest_last at completion %s began at completion + %0d, expected + %0d",
                                             signed_offset(close - completion), began - completion,
                                             expected_begin - completion));
    $display("held_timing: with chest_last at completion %s, the held start began at completion + %0d",
             signed_offset(close - completion), began - completion);
  endtask

  // One update with an estimate open at its completion and a start held
  // behind its swap, then aresetn, with the estimate closed so that the held
  // start would begin offset cycles after the first clk cycle in which the
  // aclk domain is in reset. That is the cycle after the second aclk edge
  // after aresetn falls at the latest, so from offset 0 on the start must be
  // dropped, and it must begin when aresetn falls after its begin cycle.
  task automatic reset_point(int offset);
    longint request_edge;
    longint reset_edge;
    longint first_reset_cycle;
    longint expected_begin;
    longint swap;
    longint began;
    int generation;
    logic [31:0] status;
    bit dropped;

    request_start(1, sounding_index, 1);
    void'(next_sounding());
    probe_on = 0;
    while (sb.chest_queue.size() > 0) @(posedge clk);
    queue_probe(0);
    wait_done();
    hold_start();

    // aresetn falls after the aclk edge that follows the request, so the
    // domain is in reset from cycle request_edge + 7, and the held start
    // begins two cycles after the close
    request_edge = cycle + 16;
    if (request_edge % 2 != aclk_parity) request_edge++;
    close_edge = request_edge + 5 + offset;
    closes_requested++;
    do @(posedge aclk); while (cycle < request_edge);
    start_aresetn(ACLK_RESET_CYCLES, 0);
    wait (closes_done == closes_requested);
    expected_begin = chest_last_cycle + 2;
    probe_on = 1;
    wait_commit();
    wait_resets();
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    configure(1, 0, SMOOTH_TAPS);
    reset_edge = aresetn_fall_edge + ((aresetn_fall_edge % 2 == aclk_parity) ? 4 : 3);
    first_reset_cycle = reset_edge + 1;
    reset_offset_seen[int'(expected_begin - first_reset_cycle)] = 1;

    // the update runs for hundreds of cycles yet if the held start began
    reg_read(STATUS_ADDR, status);
    dropped = !status[STATUS_BUSY];
    check(!status[STATUS_START_HELD] && status[STATUS_SOUNDING_COMPLETE] == dropped,
          $sformatf("STATUS %h after aresetn met a held start", status));
    if (expected_begin >= first_reset_cycle) begin
      check(dropped, $sformatf("held start began at edge %0d, with the aclk domain in reset from cycle %0d",
                               expected_begin, first_reset_cycle));
    end
    if (expected_begin <= aresetn_fall_edge) begin
      check(!dropped, $sformatf("held start due at edge %0d dropped by aresetn falling after edge %0d",
                                expected_begin, aresetn_fall_edge));
    end
    if (dropped) begin
      $display("held_timing: a start due at the aclk reset's first cycle %s was dropped",
               signed_offset(expected_begin - first_reset_cycle));
    end
    else begin
      sb.predict_update(sounding_index, 1, config_ref, config_taps, cycle);
      generation = sb.generation;
      poll_done();
      measure_update(generation, swap, began);
      check(began == expected_begin, $sformatf("held start began at %0d, expected %0d", began, expected_begin));
      void'(next_sounding());
      wait_meas_sent();
      clk_cycles(12);
      $display("held_timing: a start due at the aclk reset's first cycle %s began at %0d",
               signed_offset(expected_begin - first_reset_cycle), began - first_reset_cycle);
    end
  endtask

  // A start, or a held start's begin, against the last word of its
  // sounding. The sounding is complete from the cycle after that word is
  // written, so one distance from the word's last beat must decide for both:
  // refused below it and taken from it on.
  bit start_taken [int];
  bit held_start_taken [int];

  task automatic queue_all_but_last_beat(int index);
    sb.make_random_sounding(index, 1, 0, 10);
    sb.queue_group(index, 0, LAST_WORD_BANK);
    sb.push_beat(index, 0, LAST_WORD_CHAIN, 2);
  endtask

  task automatic last_word_point(bit held, int offset);
    longint due;
    longint target;
    longint arrival;
    int index;
    logic [31:0] status;
    bit taken;

    if (held) begin
      void'(next_sounding());
      wait_meas_sent();
      clk_cycles(12);
      request_start(1, sounding_index, 1);
      index = next_sounding_index();
      queue_all_but_last_beat(index);
      probe_on = 0;
      while (sb.chest_queue.size() > 0) @(posedge clk);
      queue_probe(0);
      wait_done();
      hold_start();
      close_edge = cycle + 20;
      beat_edge = close_edge + 2 - offset;
      beat_index = index;
      closes_requested++;
      beats_requested++;
      wait (closes_done == closes_requested && beats_done == beats_requested);
      due = chest_last_cycle + 2;
      probe_on = 1;
      wait_commit();
    end
    else begin
      index = next_sounding_index();
      queue_all_but_last_beat(index);
      wait_meas_sent();
      clk_cycles(12);
      target = cycle + 12 + issue_delay;
      if (target % 2 != arrival_parity) target++;
      beat_edge = target - offset;
      beat_index = index;
      beats_requested++;
      start_at(target, arrival);
      wait (beats_done == beats_requested);
      due = arrival;
    end

    // taken or refused, seen while the update would still run
    reg_read(STATUS_ADDR, status);
    taken = status[STATUS_BUSY];
    reg_read(IRQ_STATUS_ADDR, status);
    check(status[IRQ_REFUSED] != taken, $sformatf("start %0d cycles after the last beat neither taken nor refused",
                                                  due - meas_last_cycle));
    if (held) held_start_taken[int'(due - meas_last_cycle)] = taken;
    else start_taken[int'(due - meas_last_cycle)] = taken;
    $display("held_timing: a %s due %0d cycles after its sounding's last beat was %s", start_kind(held),
             due - meas_last_cycle, outcome_name(taken));
    if (taken) sb.predict_update(index, 1, config_ref, config_taps, cycle);
    else begin
      clear_irq(4'b0100);
      request_start(1, index, 1);
    end
    sounding_index = index;
    wait_done();
  endtask

  function automatic string start_kind(bit held);
    if (held) return "held start";
    return "start";
  endfunction

  function automatic string outcome_name(bit taken);
    if (taken) return "taken";
    return "refused";
  endfunction

  // The first update of a timing run, on an idle block, where a start
  // begins in the cycle it arrives: how long after its W handshake a start
  // arrives and how long a one-group update takes
  task automatic time_first_update();
    longint issued;
    longint handshake;
    longint swap;
    longint began;
    int generation;
    int ticket;
    logic [1:0] response;

    watchdog_cycles = 60000;
    sounding_index = 0;
    sb.make_random_sounding(0, 1, 0, 10);
    configure(1, 0, SMOOTH_TAPS);
    send_sounding(0, 1);
    probe_on = 1;

    sb.predict_update(0, 1, config_ref, config_taps, cycle);
    generation = sb.generation;
    @(posedge aclk);
    issued = cycle;
    #(period_ns * 0.3);
    ticket = axi_write_issue(CTRL_ADDR, 32'h1);
    axi_write_wait(ticket, response);
    handshake = w_handshake_cycle;
    void'(next_sounding());
    wait_done();
    measure_update(generation, swap, began);
    issue_delay = began - issued;
    start_delay = began - handshake;
    aclk_parity = int'(issued % 2);
    arrival_parity = int'(began % 2);
    solve_time = swap - began;
    $display("%s: a start arrives %0d cycles after its W handshake, a one-group update takes %0d cycles",
             sb.test_name, start_delay, solve_time);
    check(start_delay > 0 && start_delay < 16 && solve_time > 0 && solve_time < 2*GROUP_CYCLE_LIMIT,
          $sformatf("start arrival %0d cycles after the handshake and a solve of %0d cycles", start_delay, solve_time));
  endtask

  task automatic run_held_timing();
    int smallest;
    int last_word_threshold;

    time_first_update();
    completion_needed = '{0, 1, -1, 2};
    held_needed = '{1, 2, 0};
    timing_point(1, 0, 0);
    timing_point(0, 1, 0);
    timing_point(0, 2, 0);
    timing_point(0, 0, 0);
    timing_point(0, 3, 0);
    timing_point(0, 1, 0);
    for (int k = 0; k < 3; k++) timing_point(1, 0, 1);
    for (int offset = -1; offset <= 1; offset++) close_point(offset);
    reset_point(-6);
    reset_point(-1);
    reset_point(0);
    reset_point(1);

    // the sounding that the reset runs left complete is solved first
    request_start(1, sounding_index, 1);
    wait_done();
    for (int offset = 1; offset < 10; offset++) last_word_point(0, offset);
    last_word_threshold = -1;
    for (int offset = 1; offset < 10; offset++) begin
      if (last_word_threshold < 0 && start_taken.exists(offset) && start_taken[offset]) last_word_threshold = offset;
    end
    for (int offset = last_word_threshold - 1; offset <= last_word_threshold + 1; offset++) last_word_point(1, offset);

    // Every offset that the rules tell apart was met: a start during the
    // pending swap, in the swap's last cycle and in the first free cycle; a
    // start during the update, with its completion and in the first free
    // cycle; and a second start up to the held one's begin and after it.
    smallest = 0;
    foreach (swap_offset_seen[offset]) if (offset < smallest) smallest = offset;
    check(swap_offset_seen.exists(0) && swap_offset_seen.exists(1) && swap_offset_seen.exists(2) && smallest < 0,
          "the starts did not meet every cycle around chest_last");
    smallest = 0;
    foreach (completion_offset_seen[offset]) if (offset < smallest) smallest = offset;
    check(completion_offset_seen.exists(0) && completion_offset_seen.exists(1) && smallest < 0,
          "the starts did not meet every cycle around an idle completion");
    check(held_offset_seen.exists(1) && held_offset_seen.exists(2), "the second starts did not meet the held start's begin");
    check(close_offset_seen.exists(-1) && close_offset_seen.exists(0) && close_offset_seen.exists(1),
          "the estimates did not close around the completion");
    check(reset_offset_seen.exists(-6) && reset_offset_seen.exists(0), "the held starts did not meet the aclk reset's first cycle");
    foreach (start_taken[offset]) begin
      check(start_taken[offset] == (offset >= last_word_threshold),
            $sformatf("a start %0d cycles after the last beat was %s, while one was taken from %0d cycles on", offset,
                      outcome_name(start_taken[offset]), last_word_threshold));
    end
    foreach (held_start_taken[offset]) begin
      check(held_start_taken[offset] == (offset >= last_word_threshold),
            $sformatf("a held start %0d cycles after the last beat was %s, while a start was taken from %0d cycles on",
                      offset, outcome_name(held_start_taken[offset]), last_word_threshold));
    end
    check(last_word_threshold > 1 && held_start_taken.exists(last_word_threshold - 1) &&
          held_start_taken.exists(last_word_threshold), "the held starts did not meet the last word's cycle");
    probe_on = 0;
  endtask

  // Run: cancel
  //
  // CTRL.CANCEL drops a held start without an event, while an update runs and
  // while its swap waits, and does nothing with no start held. The update
  // that runs completes and swaps as before, no update follows the dropped
  // start, and the sounding it would have solved waits for a later START,
  // which takes the settings of its own begin. START and CANCEL in one write
  // drop a held start and then handle the new one as any start. Either reset
  // drops a held start by itself, so a CANCEL there shows nothing more.

  // Writes CTRL.CANCEL. The reads that follow the response show the start
  // already dropped, and no REFUSED.
  task automatic cancel_start(logic [31:0] expected, string what, logic [3:0] strobe = 4'hf);
    reg_write(CTRL_ADDR, CTRL_CANCEL, OKAY, strobe);
    reg_expect(STATUS_ADDR, STATUS_UPDATES, expected, $sformatf("STATUS after a CANCEL %s", what));
    reg_expect(IRQ_STATUS_ADDR, 32'h4, 32'h0, $sformatf("IRQ_STATUS after a CANCEL %s", what));
  endtask

  // For longer than an update of count groups takes, nothing begins: STATUS
  // keeps the given bits, and neither DONE nor REFUSED is raised.
  task automatic nothing_follows(int count, logic [31:0] expected, string what);
    logic [31:0] solve_count;
    reg_read(PERF_SOLVE_ADDR, solve_count);
    clk_cycles(count*GROUP_CYCLE_LIMIT + 200);
    reg_expect(STATUS_ADDR, STATUS_CONTROL, expected, $sformatf("STATUS well after %s", what));
    reg_expect(IRQ_STATUS_ADDR, 32'h5, 32'h0, $sformatf("IRQ_STATUS well after %s", what));
    reg_expect(PERF_SOLVE_ADDR, 32'hffff_ffff, solve_count, $sformatf("PERF_SOLVE well after %s", what));
  endtask

  task automatic run_cancel();
    int count = 1;
    int first;
    int second;
    longint first_handshake;
    logic [1:0] response;

    for (int k = 0; k < SOUNDINGS; k++) sb.make_random_sounding(k, count, 0, 10);
    configure(count, 0, SMOOTH_TAPS);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);

    // nothing held: a CANCEL does nothing, and the waiting sounding still starts
    send_sounding(0, count);
    cancel_start(32'h0, "with nothing held");
    reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04, "STATUS after a CANCEL with a sounding waiting");
    request_start(1, 0);

    // A start held during the update. A CANCEL without byte 0 leaves it held,
    // one with byte 0 alone drops it, and a second CANCEL does nothing.
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    hold_start();
    cancel_start(32'h21, "without byte 0", 4'b1110);
    cancel_start(32'h01, "while an update runs", 4'b0001);
    cancel_start(32'h01, "right after another");

    // The running update completes and swaps as before, with the settings it
    // began with, and nothing follows. Settings written now count for no
    // update until a START.
    set_solver(5, SHARP_TAPS);
    wait_meas_sent();
    wait_done();
    confirm_swap();
    check_active_words();
    nothing_follows(count, 32'h04, "a start dropped during an update");

    // the waiting sounding is solved on a new START, with the settings of then
    request_start(1, 1);

    // START then CANCEL as close as the master writes them: held, then dropped
    first = axi_write_issue(CTRL_ADDR, CTRL_START);
    second = axi_write_issue(CTRL_ADDR, CTRL_CANCEL);
    axi_write_wait(first, response);
    sb.check_response("write to", CTRL_ADDR, response, OKAY);
    first_handshake = w_handshake_cycle;
    axi_write_wait(second, response);
    sb.check_response("write to", CTRL_ADDR, response, OKAY);
    $display("cancel: START and CANCEL taken %0d clk cycles apart", w_handshake_cycle - first_handshake);
    reg_expect(STATUS_ADDR, STATUS_UPDATES, 32'h01, "STATUS after START then CANCEL");
    reg_expect(IRQ_STATUS_ADDR, 32'h4, 32'h0, "IRQ_STATUS after START then CANCEL");

    // CANCEL then START, with a start held: dropped, then held again
    hold_start();
    first = axi_write_issue(CTRL_ADDR, CTRL_CANCEL);
    second = axi_write_issue(CTRL_ADDR, CTRL_START);
    axi_write_wait(first, response);
    axi_write_wait(second, response);
    reg_expect(STATUS_ADDR, STATUS_UPDATES, 32'h21, "STATUS after CANCEL then START");
    reg_expect(IRQ_STATUS_ADDR, 32'h4, 32'h0, "IRQ_STATUS after CANCEL then START");
    cancel_start(32'h01, "of the start held again");

    // a start held behind a swap that waits for an open estimate
    for (int g = 0; g < count; g++) sb.queue_group(2, g);
    wait_meas_sent();
    sb.queue_estimate(0, 1, 0, 3);
    wait_done();
    hold_start();
    cancel_start(32'h02, "while a swap is pending");
    sb.queue_estimate(3, 1, 1, 1);
    drain_estimates();
    confirm_swap();
    check_active_words();
    nothing_follows(count, 32'h04, "a start dropped behind a pending swap");

    // START and CANCEL in one write: with nothing held the start begins
    request_start(1, 2, 0, CTRL_START_CANCEL);

    // and with a start held the new one is held in its place, without a refusal
    for (int g = 0; g < count; g++) sb.queue_group(3, g);
    wait_meas_sent();
    hold_start();
    hold_start(CTRL_START_CANCEL);
    set_solver(2, SMOOTH_TAPS);
    watch_held_begin();
    wait_done(0, 1);
    confirm_swap(1, 1);
    sb.predict_update(3, count, config_ref, config_taps, cycle);
    check_active_words();
    wait_done();
    confirm_swap();
    check_active_words();

    // and with no complete sounding the start is refused
    refuse_start(CTRL_START_CANCEL);

    // aresetn right after a CANCEL's W handshake: the start is dropped, the
    // update that runs completes without events in the reset register file,
    // and a CANCEL as the first access after the reset does nothing
    sb.make_random_sounding(0, count, 0, 10);
    sb.make_random_sounding(1, count, 0, 10);
    send_sounding(0, count);
    request_start(1, 0);
    for (int g = 0; g < count; g++) sb.queue_group(1, g);
    wait_meas_sent();
    hold_start();
    start_aresetn(ACLK_RESET_CYCLES, 0, 1, 0);
    axi_write(CTRL_ADDR, CTRL_CANCEL, 4'hf, response);
    wait_resets();
    reg_write(CTRL_ADDR, CTRL_CANCEL);
    reg_expect(STATUS_ADDR, 32'h20, 32'h0, "STATUS after a CANCEL as the first access after aresetn");
    poll_done();
    nothing_follows(count, 32'h04, "aresetn met a CANCEL");
    confirm_swap(0);
    check_active_words();

    // rst_n right after a CANCEL's W handshake: the update and the sounding
    // are lost without an event, and a CANCEL after the reset does nothing
    configure(count, 0, SMOOTH_TAPS);
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    request_start(1, 1);
    for (int g = 0; g < count; g++) sb.queue_group(2, g);
    wait_meas_sent();
    hold_start();
    start_rst_n(CLK_RESET_CYCLES, 0, 1, 0);
    reg_write(CTRL_ADDR, CTRL_CANCEL);
    wait_resets();
    clk_cycles(8);
    cancel_start(32'h0, "after rst_n");
    nothing_follows(count, 32'h0, "rst_n met a CANCEL");

    // CANCEL, and START with CANCEL, while the clk domain is in reset: the
    // first does nothing, the second is refused as any START then
    start_rst_n(200);
    clk_cycles(6);
    reg_write(CTRL_ADDR, CTRL_CANCEL);
    reg_expect(STATUS_ADDR, 32'h0001_0027, 32'h0001_0000, "STATUS after a CANCEL in a clk domain reset");
    reg_expect(IRQ_STATUS_ADDR, 32'hf, 32'h0, "IRQ_STATUS after a CANCEL in a clk domain reset");
    refuse_start(CTRL_START_CANCEL);
    wait_resets();
    clk_cycles(8);

    // the block solves again from a new sounding
    sb.make_random_sounding(0, count, 0, 10);
    send_sounding(0, count);
    request_start(1, 0);
    wait_done();
    confirm_swap();
    check_active_words();
    estimates_for_groups(0, count);
  endtask

  // Run: cancel_timing
  //
  // The cycle in which a CANCEL acts, against the cycle in which a held
  // start begins. With the chest_last of the estimate that holds the swap in
  // cycle c, the held start begins in c+2. A CANCEL acts three cycles before
  // a START of the same write would arrive, so it is aimed by the start's
  // arrival that the first update of the run measured. A CANCEL up to c+1
  // drops the held start and one from c+2 on is too late. A START in the
  // same write arrives three cycles after the CANCEL, and begins at once, is
  // held until c+2, or is held behind the update that began.
  bit cancel_offset_seen [2][int];

  task automatic cancel_point(bit with_start, int offset);
    longint target;
    longint arrival;
    longint cancel_cycle;
    longint held_begin;
    longint expected_begin;
    longint swap;
    longint next_swap;
    longint began;
    logic [31:0] status;
    int generation;
    int index;
    bit held_again;
    string kind;

    kind = "CANCEL";
    if (with_start) kind = "START and CANCEL";

    // an update that completes with an estimate open, and a start held behind its swap
    request_start(1, sounding_index, 1);
    index = next_sounding();
    probe_on = 0;
    while (sb.chest_queue.size() > 0) @(posedge clk);
    queue_probe(0);
    wait_done();
    hold_start();

    // the CANCEL offset cycles from the cycle in which the held start begins
    target = cycle + 12 + issue_delay;
    if (target % 2 != arrival_parity) target++;
    close_edge = target - 3 - offset - 2;
    closes_requested++;
    start_at(target, arrival, with_start ? CTRL_START_CANCEL : CTRL_CANCEL);
    wait (closes_done == closes_requested);
    probe_on = 1;
    cancel_cycle = arrival - 3;
    held_begin = chest_last_cycle + 2;
    cancel_offset_seen[with_start][int'(cancel_cycle - held_begin)] = 1;
    reg_read(IRQ_STATUS_ADDR, status);
    check(!status[IRQ_REFUSED], $sformatf("%s at the held start's begin %s refused", kind,
                                          signed_offset(cancel_cycle - held_begin)));

    // STATUS right after the response: idle with the sounding waiting where
    // the held start was dropped, else an update runs, with the new start
    // held behind it where the held one had begun
    held_again = with_start && cancel_cycle >= held_begin;
    reg_read(STATUS_ADDR, status);
    if (!with_start && cancel_cycle < held_begin) begin
      check((status & STATUS_CONTROL) == 32'h04, $sformatf("STATUS %h after a CANCEL at the held start's begin %s",
                                                           status, signed_offset(cancel_cycle - held_begin)));
    end
    else begin
      check((status & STATUS_UPDATES) == (held_again ? 32'h21 : 32'h01),
            $sformatf("STATUS %h after a %s at the held start's begin %s", status, kind,
                      signed_offset(cancel_cycle - held_begin)));
    end

    // dropped: nothing begins, and the sounding waits
    if (!with_start && cancel_cycle < held_begin) begin
      wait_commit();
      clk_cycles(solve_time + 100);
      reg_expect(STATUS_ADDR, STATUS_CONTROL, 32'h04,
                 $sformatf("STATUS after a CANCEL at the held start's begin %s", signed_offset(cancel_cycle - held_begin)));
      reg_expect(IRQ_STATUS_ADDR, 32'h1, 32'h0,
                 $sformatf("IRQ_STATUS after a CANCEL at the held start's begin %s", signed_offset(cancel_cycle - held_begin)));
      $display("cancel_timing: a CANCEL at the held start's begin %s dropped it", signed_offset(cancel_cycle - held_begin));
      return;
    end

    // The update that begins: the held one, or the new start where the held
    // one was dropped. A new start that finds the held one begun is held.
    expected_begin = held_begin;
    if (cancel_cycle < held_begin && arrival > held_begin) expected_begin = arrival;
    wait_commit();
    sb.predict_update(index, 1, config_ref, config_taps, cycle);
    generation = sb.generation;
    index = next_sounding();
    wait_done(0, held_again);
    measure_update(generation, swap, began);
    check(began == expected_begin, $sformatf("%s at the held start's begin %s: an update began at %s, expected %s",
                                             kind, signed_offset(cancel_cycle - held_begin),
                                             signed_offset(began - held_begin), signed_offset(expected_begin - held_begin)));
    $display("cancel_timing: %s at the held start's begin %s, an update began at %s", kind,
             signed_offset(cancel_cycle - held_begin), signed_offset(began - held_begin));
    if (held_again) begin
      wait_commit();
      sb.predict_update(index, 1, config_ref, config_taps, cycle);
      generation = sb.generation;
      void'(next_sounding());
      wait_done();
      measure_update(generation, next_swap, began);
      check(began == swap + 1, $sformatf("the start of a START and CANCEL held from %0d began at %0d, expected %0d",
                                         arrival, began, swap + 1));
    end
  endtask

  task automatic run_cancel_timing(bit after_held);
    watchdog_cycles = cycle + 20000;
    if (after_held) begin
      probe_on = 1;
      wait_commit();
      void'(next_sounding());
      wait_meas_sent();
      clk_cycles(12);
    end
    cancel_point(0, -1);
    cancel_point(0, 0);
    cancel_point(0, 1);
    cancel_point(1, -2);
    cancel_point(1, -1);
    cancel_point(1, 0);
    check(cancel_offset_seen[0].exists(-1) && cancel_offset_seen[0].exists(0) &&
          cancel_offset_seen[1].exists(-2) && cancel_offset_seen[1].exists(-1) && cancel_offset_seen[1].exists(0),
          "the CANCELs did not meet every cycle around the held start's begin");
    probe_on = 0;
  endtask

  // Run selection
  //
  // Each run is a process of its own, started by the plusarg +test=NAME, so
  // that the simulator builds each as a separate function.

  localparam string RUN_NAMES [14] = '{"workload", "r1", "arithmetic", "edges", "sequencing", "backpressure",
                                       "collisions", "registers", "resets", "held", "held_timing",
                                       "held_events", "cancel", "cancel_timing"};
  int run_selected;

  initial begin
    longint unsigned seed = 1;
    sb = new();
    run_selected = -1;
    init_bench();
    if (!$value$plusargs("test=%s", sb.test_name)) sb.test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed + longint'(sb.test_name.len()) * 7919);
    power_up();
    foreach (RUN_NAMES[k]) begin
      if (RUN_NAMES[k] == sb.test_name) run_selected = k;
    end
    if (run_selected < 0) begin
      fail($sformatf("no run named %s", sb.test_name));
      sb.finish();
    end
  end

  task automatic end_run();
    stream_on = 0;
    cal_ready_mode = 0;
    drain_estimates();
    $display("%s: %0d estimate values checked, %0d scaled, %0d at fixed latency; %0d memory words compared, %0d write-readbacks on the banks and %0d on the coefficient memories",
             sb.test_name, sb.values_delivered, sb.values_scaled, sb.latency_checks, sb.mem_compare_count,
             sb.readback_count[0], sb.readback_count[1]);
    sb.finish();
  endtask

  initial begin
    wait (run_selected == 0);
    run_workload();
    end_run();
  end

  initial begin
    wait (run_selected == 1);
    run_r1();
    end_run();
  end

  initial begin
    wait (run_selected == 2);
    run_arithmetic();
    end_run();
  end

  initial begin
    wait (run_selected == 3);
    run_edges();
    end_run();
  end

  initial begin
    wait (run_selected == 4);
    run_sequencing();
    end_run();
  end

  initial begin
    wait (run_selected == 5);
    run_backpressure();
    end_run();
  end

  initial begin
    wait (run_selected == 6);
    run_collisions();
    end_run();
  end

  initial begin
    wait (run_selected == 7);
    run_registers();
    end_run();
  end

  initial begin
    wait (run_selected == 8);
    run_resets();
    end_run();
  end

  initial begin
    wait (run_selected == 9);
    run_held();
    run_cancel();
    end_run();
  end

  initial begin
    wait (run_selected == 10);
    run_held_timing();
    run_cancel_timing(1);
    end_run();
  end

  initial begin
    wait (run_selected == 11);
    run_held_events();
    end_run();
  end

  initial begin
    wait (run_selected == 12);
    run_cancel();
    end_run();
  end

  initial begin
    wait (run_selected == 13);
    time_first_update();
    run_cancel_timing(0);
    end_run();
  end

endmodule
