// Smoothing filter across tone groups. Lane results are taken strictly in
// group order into a five-group window, and each group's sixteen outputs
// (eight chains, I and Q) are formed on one time-shared multiplier, one tap a
// cycle. At the end the window shifts group N-1 in twice more, and at the
// start the operand select reads group 0 in place of the groups before it, so
// every N from 1 to 256 takes the same path.
module smoother #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,
  output logic                    clock_enable,

  input  logic                    start_accepted,
  input  logic [7:0]              update_n_m1,
  input  logic [15:0]             update_h0,
  input  logic [15:0]             update_h1,
  input  logic [15:0]             update_h2,

  input  logic [LANES-1:0]        load,
  input  logic [7:0]              load_group,
  input  logic [LANES-1:0]        result_valid,
  input  logic [LANES-1:0][7:0]   result_group,
  input  logic [LANES-1:0][575:0] result_coef,
  output logic [LANES-1:0]        result_take,

  output logic                    smooth_we,
  output logic [7:0]              smooth_addr,
  output logic [255:0]            smooth_wdata,
  output logic                    smooth_last
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PUSH,
    FILTER
  } state_t;

  state_t           state;
  logic [8:0]       pushes;
  logic [3:0]       entry;
  logic [1:0]       tap;
  logic             phantom;
  logic             last_step;
  logic             final_group;
  logic [LANES-1:0] match;
  logic [LANES-1:0] lowest_match;

  // Sequencing
  // After p pushes the window is centred on group p-3. Pushes 0 to N-1 take
  // the lane results, and the two pushes after them repeat group N-1.
  assign phantom = pushes > {1'b0, update_n_m1};
  assign last_step = (entry == 4'd15) && (tap == 2'd2);
  assign final_group = pushes == ({1'b0, update_n_m1} + 9'd3);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    assign match[lane] = result_valid[lane] && (result_group[lane] == pushes[7:0]);
  end

  assign lowest_match = match & (~match + LANES'(1));

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      entry <= 4'd0;
      tap <= 2'd0;
      result_take <= '0;
    end else if (start_accepted) begin
      state <= WAIT;
      entry <= 4'd0;
      tap <= 2'd0;
      result_take <= '0;
    end else begin
      result_take <= '0;
      case (state)
        WAIT: begin
          if (phantom) begin
            state <= PUSH;
          end else if (|match) begin
            result_take <= lowest_match;
            state <= PUSH;
          end
        end

        PUSH: begin
          if (pushes >= 9'd2) begin
            state <= FILTER;
          end else begin
            state <= WAIT;
          end
        end

        FILTER: begin
          if (tap == 2'd2) begin
            tap <= 2'd0;
            entry <= entry + 4'd1;
          end else begin
            tap <= tap + 2'd1;
          end
          if (last_step) begin
            state <= final_group ? IDLE : WAIT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Push count
  logic window_shift;
  logic pushes_clk;

  assign window_shift = state == PUSH;

  clock_gate u_gate_pushes (
    .clk         (clk),
    .enable      (start_accepted || window_shift || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (pushes_clk)
  );

  always_ff @(posedge pushes_clk) begin
    if (!rst_sync_n || start_accepted) begin
      pushes <= 9'd0;
    end else begin
      pushes <= pushes + 9'd1;
    end
  end

  // Window
  // window[2] holds the group being filtered and window[0], window[4] the
  // groups two away. Entry 2c, bits 18e+17 to 18e for entry e, is chain c's I
  // part and entry 2c+1 its Q part. Only the low 36 bits of each chain's
  // 72-bit result field carry c(i). Positions below group 0 hold stale values
  // and are never selected, so it does no harm that the window loads whatever
  // is on its inputs while the gates are held open in reset.
  localparam int WINDOW_BITS = 16 * 18;
  localparam int WINDOW_PARTS = (WINDOW_BITS + 63) / 64;

  // Every 64-bit part is a register of its own on a gated clock of its own;
  // an array written under several clocks would read as a memory to the RTL
  // check.
  logic [WINDOW_BITS-1:0] window [5];
  logic [WINDOW_BITS-1:0] incoming;
  logic                   window_fill;
  logic [4:0]             window_load;

  always_comb begin
    incoming = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chain = 0; chain < 8; chain++) begin
        if (result_take[lane]) begin
          incoming[36 * chain +: 18] |= result_coef[lane][72 * chain +: 18];
          incoming[36 * chain + 18 +: 18] |= result_coef[lane][72 * chain + 18 +: 18];
        end
      end
    end
  end

  // The two pushes after group N-1 shift the window but keep window[4], so
  // that group N-1 is repeated.
  assign window_fill = window_shift && !phantom;
  assign window_load = {window_fill, {4{window_shift}}};

  for (genvar position = 0; position < 5; position++) begin : g_window
    logic [WINDOW_PARTS-1:0] window_clk;

    for (genvar part = 0; part < WINDOW_PARTS; part++) begin : g_part
      localparam int LOW = 64 * part;
      localparam int HIGH = (LOW + 64 < WINDOW_BITS) ? LOW + 63 : WINDOW_BITS - 1;

      clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_load[position] || !rst_sync_n),
        .test_enable (scan_en),
        .gclk        (window_clk[part])
      );

      logic [HIGH-LOW:0] bits;

      if (position == 4) begin : g_fill
        always_ff @(posedge window_clk[part]) begin
          bits <= incoming[HIGH:LOW];
        end
      end else begin : g_shift
        always_ff @(posedge window_clk[part]) begin
          bits <= window[position + 1][HIGH:LOW];
        end
      end

      assign window[position][HIGH:LOW] = bits;
    end
  end

  // Operand select
  // Tap t multiplies v(g-t) + v(g+t), or v(g) alone for t = 0. Groups 0 and 1
  // are filtered after pushes 3 and 4, and read v(0) for the groups before 0.
  logic               centre_zero;
  logic               centre_one;
  logic signed [17:0] earlier;
  logic signed [17:0] later;
  logic signed [15:0] weight;

  assign centre_zero = pushes == 9'd3;
  assign centre_one = pushes == 9'd4;

  always_comb begin
    case (tap)
      2'd0: begin
        earlier = window[2][18 * entry +: 18];
        later = '0;
        weight = update_h0;
      end
      2'd1: begin
        earlier = centre_zero ? window[2][18 * entry +: 18] : window[1][18 * entry +: 18];
        later = window[3][18 * entry +: 18];
        weight = update_h1;
      end
      default: begin
        if (centre_zero) begin
          earlier = window[2][18 * entry +: 18];
        end else if (centre_one) begin
          earlier = window[1][18 * entry +: 18];
        end else begin
          earlier = window[0][18 * entry +: 18];
        end
        later = window[4][18 * entry +: 18];
        weight = update_h2;
      end
    endcase
  end

  // Filter pipeline
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic [3:0]         sum_entry;
  logic signed [18:0] sum;
  logic signed [15:0] sum_weight;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_entry;
  logic signed [34:0] product;

  logic               output_valid;
  logic [3:0]         output_entry;
  logic signed [36:0] accumulator;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      sum_valid <= state == FILTER;
      product_valid <= sum_valid;
      output_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge gclk) begin
    sum <= 19'(earlier) + 19'(later);
    sum_weight <= weight;
    sum_first <= tap == 2'd0;
    sum_last <= tap == 2'd2;
    sum_entry <= entry;

    product <= sum * sum_weight;
    product_first <= sum_first;
    product_last <= sum_last;
    product_entry <= sum_entry;

    output_entry <= product_entry;
  end

  logic accumulator_clk;

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (product_valid || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= (product_first ? 37'sd0 : accumulator) + 37'(product);
  end

  // Rounding to Q3.13
  logic signed [36:0] rounded;
  logic signed [15:0] stored;

  assign rounded = (accumulator + 37'sd16384) >>> 15;

  always_comb begin
    if (rounded > 37'sd32767) begin
      stored = 16'h7fff;
    end else if (rounded < -37'sd32768) begin
      stored = 16'h8000;
    end else begin
      stored = rounded[15:0];
    end
  end

  // Coefficient write
  // Groups finish in order, so the write address is a count of the writes
  // since the start. Each 16-bit part of the word has a gate of its own.
  logic        write_step;
  logic [7:0]  write_count;
  logic [15:0] smooth_wdata_clk;
  logic        write_count_clk;
  logic        smooth_addr_clk;

  assign write_step = output_valid && (output_entry == 4'd15);

  for (genvar part = 0; part < 16; part++) begin : g_wdata
    clock_gate u_gate_smooth_wdata (
      .clk         (clk),
      .enable      ((output_valid && (output_entry == 4'(part))) || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (smooth_wdata_clk[part])
    );

    always_ff @(posedge smooth_wdata_clk[part]) begin
      smooth_wdata[16 * part +: 16] <= stored;
    end
  end

  clock_gate u_gate_write_count (
    .clk         (clk),
    .enable      (start_accepted || write_step || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (write_count_clk)
  );

  always_ff @(posedge write_count_clk) begin
    if (!rst_sync_n || start_accepted) begin
      write_count <= 8'd0;
    end else begin
      write_count <= write_count + 8'd1;
    end
  end

  // The address keeps its value on a start, unlike the count.
  clock_gate u_gate_smooth_addr (
    .clk         (clk),
    .enable      ((write_step && !start_accepted) || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (smooth_addr_clk)
  );

  always_ff @(posedge smooth_addr_clk) begin
    if (!rst_sync_n) begin
      smooth_addr <= 8'd0;
    end else begin
      smooth_addr <= write_count;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      smooth_we <= 1'b0;
      smooth_last <= 1'b0;
    end else if (start_accepted) begin
      smooth_we <= 1'b0;
      smooth_last <= 1'b0;
    end else if (write_step) begin
      smooth_we <= 1'b1;
      smooth_last <= write_count == update_n_m1;
    end else begin
      smooth_we <= 1'b0;
      smooth_last <= 1'b0;
    end
  end

  // Clock enable
  // The clock stops while the smoother waits for a lane with nothing in its
  // pipeline.
  logic waiting_idle;

  assign waiting_idle = (state == WAIT) && !phantom && !(|result_valid);
  assign clock_enable = start_accepted
                     || ((state != IDLE) && !waiting_idle)
                     || sum_valid
                     || product_valid
                     || output_valid
                     || smooth_we;

  // Reset seen
  // From a random start rst_sync_n can read high before the synchronizer has
  // been cleared, so the assertions wait for the first reset. Only they read
  // this flag, a two-state variable that starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Lane result tags
  // After "Data Integrity Drills", Drill 3 (tagged request/response matching):
  // every group loaded into a lane comes back from that lane with its own tag
  // within 400 cycles, and no result carries a tag that is not loaded. The
  // simulators that run the bench have no sequence local variables or ranged
  // delays, so each lane's open tag and its age are kept in registers here.
  // These count free-running clk cycles, since the smoother's own clock stops.
  logic [LANES-1:0] tag_open;
  logic [7:0]       tag_value [LANES];
  logic [8:0]       tag_age [LANES];
  logic [LANES-1:0] tag_clash;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_open <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        tag_age[lane] <= 9'd0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (load[lane]) begin
          tag_open[lane] <= 1'b1;
          tag_age[lane] <= 9'd0;
        end else if (result_take[lane]) begin
          tag_open[lane] <= 1'b0;
        end else if (tag_open[lane] && !result_valid[lane] && (tag_age[lane] != 9'd511)) begin
          tag_age[lane] <= tag_age[lane] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load[lane]) begin
        tag_value[lane] <= load_group;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag_check
    assign tag_clash[lane] = tag_open[lane] && (tag_value[lane] == load_group);

    a_result_tag: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
      result_valid[lane] |-> tag_open[lane] && (result_group[lane] == tag_value[lane]));

    a_result_in_time: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
      (tag_open[lane] && !result_valid[lane]) |-> (tag_age[lane] < 9'd400));

    a_tag_unique: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
      load[lane] |-> !(|tag_clash));
  end

endmodule
