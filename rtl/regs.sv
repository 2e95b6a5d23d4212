// AXI4-Lite register file on aclk. The slave serves one transaction at a time
// and takes a write before a read offered in the same cycle; AW and W may come
// in either order. Commands to the clk domain toggle a register that
// regs_bridge follows, and its events come back the same way. The response to
// a MEM_CMD write waits until the access has reached the memory.
module regs #(
  parameter int LANES = 2
) (
  input  logic         aclk,
  input  logic         scan_en,
  input  logic         rst_sync_n,
  input  logic         rst_async_n,
  input  logic         clk_rst_sync_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  output logic [7:0]   cfg_n_m1,
  output logic [2:0]   cfg_ref_chain,
  output logic [15:0]  cfg_h0,
  output logic [15:0]  cfg_h1,
  output logic [15:0]  cfg_h2,

  output logic         start_toggle,
  output logic         cancel_write,
  output logic         access_toggle,
  output logic         access_write,
  output logic [4:0]   access_sel,
  output logic [7:0]   access_addr,
  output logic [127:0] access_wdata,

  input  logic         done_toggle,
  input  logic         swapped_toggle,
  input  logic         refused_toggle,
  input  logic         access_done_toggle,
  input  logic [127:0] access_rdata,
  input  logic [15:0]  status,
  input  logic [15:0]  perf_group,
  input  logic [31:0]  perf_solve
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] CONFIG = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] NGROUPS = 10'h005;
  localparam logic [9:0] REF_CHAIN = 10'h006;
  localparam logic [9:0] TAP01 = 10'h007;
  localparam logic [9:0] TAP2 = 10'h008;
  localparam logic [9:0] PERF_GROUP = 10'h009;
  localparam logic [9:0] PERF_SOLVE = 10'h00a;
  localparam logic [9:0] MEM_ADDR = 10'h010;
  localparam logic [9:0] MEM_CMD = 10'h011;
  localparam logic [9:0] MEM_STATUS = 10'h012;
  localparam logic [9:0] MEM_DATA0 = 10'h014;
  localparam logic [9:0] MEM_DATA1 = 10'h015;
  localparam logic [9:0] MEM_DATA2 = 10'h016;
  localparam logic [9:0] MEM_DATA3 = 10'h017;

  function automatic logic listed(logic [9:0] word);
    return (word <= PERF_SOLVE)
        || (word == MEM_ADDR)
        || (word == MEM_CMD)
        || (word == MEM_STATUS)
        || ((word >= MEM_DATA0) && (word <= MEM_DATA3));
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDR,
    READ_DATA,
    READ_RESP,
    WRITE,
    ACCESS,
    WRITE_RESP
  } state_t;

  state_t      state;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;

  logic        aw_fire;
  logic        w_fire;
  logic        aw_next;
  logic        w_next;

  assign aw_fire = s_axi_awvalid && awready;
  assign w_fire = s_axi_wvalid && wready;
  assign aw_next = aw_held || aw_fire;
  assign w_next = w_held || w_fire;

  // Events from the clk domain
  // A copy follows each toggle at every edge, and a difference counts only
  // while neither domain is in reset.
  logic done_seen;
  logic swapped_seen;
  logic refused_seen;
  logic access_done_seen;
  logic both_running;
  logic done_event;
  logic swapped_event;
  logic refused_event;
  logic access_done;

  always_ff @(posedge aclk) begin
    done_seen <= done_toggle;
    swapped_seen <= swapped_toggle;
    refused_seen <= refused_toggle;
    access_done_seen <= access_done_toggle;
  end

  assign both_running = rst_sync_n && clk_rst_sync_n;
  assign done_event = both_running && (done_toggle != done_seen);
  assign swapped_event = both_running && (swapped_toggle != swapped_seen);
  assign refused_event = both_running && (refused_toggle != refused_seen);
  assign access_done = both_running && (access_done_toggle != access_done_seen);

  // Write decode
  logic       writing;
  logic [3:0] write_bytes;
  logic       start_write;
  logic       command_write;
  logic [1:0] command;
  logic       command_bad;
  logic       access_issue;
  logic       access_refuse;
  logic       start_issue;
  logic       start_refuse;

  assign writing = state == WRITE;
  assign write_bytes = writing ? write_strobe : 4'b0000;
  assign start_write = (write_word == CTRL) && write_bytes[0] && write_data[0];
  assign cancel_write = (write_word == CTRL) && write_bytes[0] && write_data[1];
  assign command_write = (write_word == MEM_CMD) && write_bytes[0];
  assign command = write_data[1:0];
  assign command_bad = (command != 2'b01) && (command != 2'b10);
  assign access_refuse = command_write && (command_bad || (access_sel > 5'd19) || !clk_rst_sync_n);
  assign access_issue = command_write && !access_refuse;
  assign start_refuse = start_write && !clk_rst_sync_n;
  assign start_issue = start_write && clk_rst_sync_n;

  // Transaction control
  logic access_error;

  assign access_error = (state == ACCESS) && !access_done && !clk_rst_sync_n;

  always_ff @(posedge aclk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          aw_held <= aw_next;
          w_held <= w_next;
          if (aw_next && w_next) begin
            awready <= 1'b0;
            wready <= 1'b0;
            state <= WRITE;
          end else if (!aw_next && !w_next && !s_axi_awvalid && !s_axi_wvalid && s_axi_arvalid) begin
            awready <= 1'b0;
            wready <= 1'b0;
            arready <= 1'b1;
            state <= READ_ADDR;
          end else begin
            awready <= !aw_next;
            wready <= !w_next;
          end
        end

        READ_ADDR: begin
          if (s_axi_arvalid) begin
            arready <= 1'b0;
            state <= READ_DATA;
          end
        end

        READ_DATA: begin
          rvalid <= 1'b1;
          state <= READ_RESP;
        end

        READ_RESP: begin
          if (s_axi_rready) begin
            rvalid <= 1'b0;
            awready <= 1'b1;
            wready <= 1'b1;
            state <= IDLE;
          end
        end

        WRITE: begin
          aw_held <= 1'b0;
          w_held <= 1'b0;
          if (access_issue) begin
            state <= ACCESS;
          end else begin
            bvalid <= 1'b1;
            state <= WRITE_RESP;
          end
        end

        ACCESS: begin
          if (access_done || access_error) begin
            bvalid <= 1'b1;
            state <= WRITE_RESP;
          end
        end

        WRITE_RESP: begin
          if (s_axi_bready) begin
            bvalid <= 1'b0;
            awready <= 1'b1;
            wready <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Channel payloads
  // Each loads on its own handshake only. In reset the gates open and the
  // registers take the port values, which no state reads before the next
  // handshake reloads them.
  logic ar_fire;
  logic write_address_clk;
  logic write_payload_clk;
  logic read_address_clk;

  assign ar_fire = s_axi_arvalid && arready;

  clock_gate u_gate_write_address (
    .clk         (aclk),
    .enable      (aw_fire || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (write_address_clk)
  );

  clock_gate u_gate_write_payload (
    .clk         (aclk),
    .enable      (w_fire || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (write_payload_clk)
  );

  clock_gate u_gate_read_address (
    .clk         (aclk),
    .enable      (ar_fire || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (read_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_word <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge write_payload_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  always_ff @(posedge read_address_clk) begin
    read_word <= s_axi_araddr[11:2];
  end

  always_ff @(posedge aclk) begin
    if (!rst_sync_n) begin
      bresp <= OKAY;
    end else if (writing) begin
      bresp <= (!listed(write_word) || access_refuse) ? SLVERR : OKAY;
    end else if (state == ACCESS) begin
      bresp <= access_done ? OKAY : SLVERR;
    end
  end

  // Configuration
  // The group count and every tap byte have a gate of their own. The
  // reference chain has three bits and keeps its enable on D.
  logic       groups_write;
  logic [5:0] taps_write;
  logic       groups_clk;
  logic [5:0] taps_clk;

  assign groups_write = (write_word == NGROUPS) && write_bytes[0];
  assign taps_write[3:0] = (write_word == TAP01) ? write_bytes : 4'b0000;
  assign taps_write[5:4] = (write_word == TAP2) ? write_bytes[1:0] : 2'b00;

  clock_gate u_gate_groups (
    .clk         (aclk),
    .enable      (groups_write || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (groups_clk)
  );

  for (genvar tap_byte = 0; tap_byte < 6; tap_byte++) begin : g_taps
    clock_gate u_gate_taps (
      .clk         (aclk),
      .enable      (taps_write[tap_byte] || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (taps_clk[tap_byte])
    );
  end

  always_ff @(posedge aclk) begin
    if (!rst_sync_n) begin
      cfg_ref_chain <= 3'd0;
    end else if ((write_word == REF_CHAIN) && write_bytes[0]) begin
      cfg_ref_chain <= write_data[2:0];
    end
  end

  always_ff @(posedge groups_clk) begin
    if (!rst_sync_n) begin
      cfg_n_m1 <= 8'd255;
    end else begin
      cfg_n_m1 <= write_data[7:0];
    end
  end

  // Tap bytes in write order: h0 and h1 at TAP01, h2 at TAP2
  always_ff @(posedge taps_clk[0]) begin
    if (!rst_sync_n) begin
      cfg_h0[7:0] <= 8'h00;
    end else begin
      cfg_h0[7:0] <= write_data[7:0];
    end
  end

  always_ff @(posedge taps_clk[1]) begin
    if (!rst_sync_n) begin
      cfg_h0[15:8] <= 8'h40;
    end else begin
      cfg_h0[15:8] <= write_data[15:8];
    end
  end

  always_ff @(posedge taps_clk[2]) begin
    if (!rst_sync_n) begin
      cfg_h1[7:0] <= 8'h00;
    end else begin
      cfg_h1[7:0] <= write_data[23:16];
    end
  end

  always_ff @(posedge taps_clk[3]) begin
    if (!rst_sync_n) begin
      cfg_h1[15:8] <= 8'h00;
    end else begin
      cfg_h1[15:8] <= write_data[31:24];
    end
  end

  always_ff @(posedge taps_clk[4]) begin
    if (!rst_sync_n) begin
      cfg_h2[7:0] <= 8'h00;
    end else begin
      cfg_h2[7:0] <= write_data[7:0];
    end
  end

  always_ff @(posedge taps_clk[5]) begin
    if (!rst_sync_n) begin
      cfg_h2[15:8] <= 8'h00;
    end else begin
      cfg_h2[15:8] <= write_data[15:8];
    end
  end

  // Indirect access registers
  // Every byte of the four data words has its own gate, opened by a write to
  // that byte or by the read word coming back, which wins.
  logic [31:0] mem_data [4];
  logic        mem_error;
  logic        address_write;
  logic        read_load;
  logic        access_address_clk;
  logic [15:0] memory_data_clk;

  assign address_write = (write_word == MEM_ADDR) && write_bytes[0];
  assign read_load = access_done && (state == ACCESS) && !access_write;

  clock_gate u_gate_access_address (
    .clk         (aclk),
    .enable      (address_write || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (access_address_clk)
  );

  always_ff @(posedge access_address_clk) begin
    if (!rst_sync_n) begin
      access_addr <= 8'd0;
    end else begin
      access_addr <= write_data[7:0];
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_sync_n) begin
      access_sel <= 5'd0;
    end else if ((write_word == MEM_ADDR) && write_bytes[1]) begin
      access_sel <= write_data[12:8];
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_memory_word
    for (genvar part = 0; part < 4; part++) begin : g_memory_byte
      logic byte_write;

      assign byte_write = (write_word == MEM_DATA0 + 10'(index)) && write_bytes[part];

      clock_gate u_gate_memory_data (
        .clk         (aclk),
        .enable      (byte_write || read_load || !rst_sync_n),
        .test_enable (scan_en),
        .gclk        (memory_data_clk[4 * index + part])
      );

      // A register of its own for each byte: an array written under several
      // clocks reads as a memory to the RTL check.
      logic [7:0] data;

      always_ff @(posedge memory_data_clk[4 * index + part]) begin
        if (!rst_sync_n) begin
          data <= 8'd0;
        end else if (read_load) begin
          data <= access_rdata[32 * index + 8 * part +: 8];
        end else begin
          data <= write_data[8 * part +: 8];
        end
      end

      assign mem_data[index][8 * part +: 8] = data;
    end
  end

  assign access_wdata = {mem_data[3], mem_data[2], mem_data[1], mem_data[0]};

  // Commands
  // regs answers a refused command itself and does not toggle for it.
  always_ff @(posedge aclk) begin
    if (!rst_sync_n) begin
      start_toggle <= 1'b0;
      access_toggle <= 1'b0;
      access_write <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      if (start_issue) begin
        start_toggle <= !start_toggle;
      end
      if (access_issue) begin
        access_toggle <= !access_toggle;
        access_write <= command[1];
      end
      if (access_refuse || access_error) begin
        mem_error <= 1'b1;
      end else if (access_done && (state == ACCESS)) begin
        mem_error <= 1'b0;
      end
    end
  end

  // Interrupts
  // A new event wins over a write of 1 to its bit in the same cycle.
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic       irq_level;

  assign irq_set = {access_refuse || access_error, refused_event || start_refuse, swapped_event, done_event};
  assign irq_clear = ((write_word == IRQ_STATUS) && write_bytes[0]) ? write_data[3:0] : 4'b0000;

  always_ff @(posedge aclk) begin
    if (!rst_sync_n) begin
      irq_status <= 4'b0000;
      irq_enable <= 4'b0000;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if ((write_word == IRQ_ENABLE) && write_bytes[0]) begin
        irq_enable <= write_data[3:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (read_word)
      CONFIG: read_value = {16'd0, 8'd3, 4'd0, 4'(LANES)};
      STATUS: read_value = {15'd0, !clk_rst_sync_n, status};
      IRQ_STATUS: read_value = {28'd0, irq_status};
      IRQ_ENABLE: read_value = {28'd0, irq_enable};
      NGROUPS: read_value = {24'd0, cfg_n_m1};
      REF_CHAIN: read_value = {29'd0, cfg_ref_chain};
      TAP01: read_value = {cfg_h1, cfg_h0};
      TAP2: read_value = {16'd0, cfg_h2};
      PERF_GROUP: read_value = {16'd0, perf_group};
      PERF_SOLVE: read_value = perf_solve;
      MEM_ADDR: read_value = {19'd0, access_sel, access_addr};
      MEM_STATUS: read_value = {31'd0, mem_error};
      MEM_DATA0: read_value = mem_data[0];
      MEM_DATA1: read_value = mem_data[1];
      MEM_DATA2: read_value = mem_data[2];
      MEM_DATA3: read_value = mem_data[3];
      default: read_value = 32'd0;
    endcase
  end

  logic read_data_clk;

  clock_gate u_gate_read_data (
    .clk         (aclk),
    .enable      ((state == READ_DATA) || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_sync_n) begin
      rdata <= 32'd0;
      rresp <= OKAY;
    end else begin
      rdata <= read_value;
      rresp <= listed(read_word) ? OKAY : SLVERR;
    end
  end

  // Ports
  // Every ready and valid output and irq is forced low while the aclk domain's
  // asynchronous reset is asserted.
  assign s_axi_awready = awready && rst_async_n;
  assign s_axi_wready = wready && rst_async_n;
  assign s_axi_arready = arready && rst_async_n;
  assign s_axi_bvalid = bvalid && rst_async_n;
  assign s_axi_rvalid = rvalid && rst_async_n;
  assign s_axi_bresp = bresp;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;
  assign irq = irq_level && rst_async_n;

endmodule
