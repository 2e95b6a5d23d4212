// Estimate scaling. Each accepted value reads its chain's coefficient from the
// active set, is multiplied, rounded and saturated in three stages, and enters
// a small output buffer, so that with cal_ready high and the buffer empty it
// is offered six edges after its acceptance. chest_ready falls when the values
// inside could overflow the buffer, and for the one cycle that coef announces
// for a register access to the active set. The pipeline runs on the unit's
// coarse gate (gclk); the buffer entries and the output register have gates of
// their own on clk.
module apply (
  input  logic         clk,
  input  logic         gclk,
  input  logic         scan_en,
  input  logic         rst_sync_n,
  input  logic         rst_async_n,
  output logic         clock_enable,

  input  logic         chest_valid,
  output logic         chest_ready,
  input  logic [31:0]  chest_data,
  input  logic [2:0]   chest_chain,
  input  logic [7:0]   chest_group,
  input  logic         chest_last,

  output logic         cal_valid,
  input  logic         cal_ready,
  output logic [31:0]  cal_data,
  output logic [2:0]   cal_chain,
  output logic [7:0]   cal_group,
  output logic         cal_last,

  output logic         apply_re,
  output logic [8:0]   apply_addr,
  input  logic [127:0] apply_rdata,
  input  logic         apply_block,
  input  logic         active_valid,
  input  logic [7:0]   active_n_m1,
  output logic         estimate_open
);

  logic       ready;
  logic       accept;
  logic       deliver;
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;

  assign accept = chest_valid && ready;

  // Input register
  logic        in_valid;
  logic [31:0] in_data;
  logic [2:0]  in_chain;
  logic [7:0]  in_group;
  logic        in_last;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
      estimate_open <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        estimate_open <= !chest_last;
      end
    end
  end

  always_ff @(posedge gclk) begin
    in_data <= chest_data;
    in_chain <= chest_chain;
    in_group <= chest_group;
    in_last <= chest_last;
  end

  // Coefficient read
  // The set and its N are those seen in the cycle after acceptance, which is
  // the state after the acceptance edge; coef reads the memory with the set
  // of that same cycle.
  logic pass_through;

  assign pass_through = !active_valid || (in_group > active_n_m1);

  logic        read_valid;
  logic        read_pass;
  logic [31:0] read_data;
  logic [2:0]  read_chain;
  logic [7:0]  read_group;
  logic        read_last;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      apply_re <= 1'b0;
    end else begin
      read_valid <= in_valid;
      apply_re <= in_valid && !pass_through;
    end
  end

  always_ff @(posedge gclk) begin
    apply_addr <= {in_chain[2], in_group};
    read_pass <= pass_through;
    read_data <= in_data;
    read_chain <= in_chain;
    read_group <= in_group;
    read_last <= in_last;
  end

  // Memory cycle
  logic        memory_valid;
  logic        memory_pass;
  logic [31:0] memory_data;
  logic [2:0]  memory_chain;
  logic [7:0]  memory_group;
  logic        memory_last;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    memory_pass <= read_pass;
    memory_data <= read_data;
    memory_chain <= read_chain;
    memory_group <= read_group;
    memory_last <= read_last;
  end

  // Coefficient capture
  // The read word is valid only in this cycle; the kit's memory drives X
  // after an idle cycle. The sums for the three-product complex multiply are
  // formed here as well.
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;

  assign estimate_i = memory_data[15:0];
  assign estimate_q = memory_data[31:16];
  assign coefficient_i = apply_rdata[32 * memory_chain[1:0] +: 16];
  assign coefficient_q = apply_rdata[32 * memory_chain[1:0] + 16 +: 16];

  logic               weight_valid;
  logic               weight_pass;
  logic signed [15:0] weight_i;
  logic signed [16:0] weight_sum;
  logic signed [16:0] weight_difference;
  logic signed [16:0] estimate_sum;
  logic [31:0]        weight_data;
  logic [2:0]         weight_chain;
  logic [7:0]         weight_group;
  logic               weight_last;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= memory_valid;
    end
  end

  always_ff @(posedge gclk) begin
    weight_i <= coefficient_i;
    weight_sum <= 17'(coefficient_i) + 17'(coefficient_q);
    weight_difference <= 17'(coefficient_q) - 17'(coefficient_i);
    estimate_sum <= 17'(estimate_i) + 17'(estimate_q);
    weight_pass <= memory_pass;
    weight_data <= memory_data;
    weight_chain <= memory_chain;
    weight_group <= memory_group;
    weight_last <= memory_last;
  end

  // Products
  // With x = a + jb and w = p + jq, k1 = p (a + b), k2 = a (q - p) and
  // k3 = b (p + q) give x w = (k1 - k3) + j (k1 + k2), exactly.
  logic signed [15:0] weight_a;
  logic signed [15:0] weight_b;

  assign weight_a = weight_data[15:0];
  assign weight_b = weight_data[31:16];

  logic               product_valid;
  logic               product_pass;
  logic signed [32:0] product_common;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic [31:0]        product_data;
  logic [2:0]         product_chain;
  logic [7:0]         product_group;
  logic               product_last;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  always_ff @(posedge gclk) begin
    product_common <= weight_i * estimate_sum;
    product_q <= weight_a * weight_difference;
    product_i <= weight_b * weight_sum;
    product_pass <= weight_pass;
    product_data <= weight_data;
    product_chain <= weight_chain;
    product_group <= weight_group;
    product_last <= weight_last;
  end

  // Rounded sums
  logic               sum_valid;
  logic               sum_pass;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic [31:0]        sum_data;
  logic [2:0]         sum_chain;
  logic [7:0]         sum_group;
  logic               sum_last;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sum_i <= 21'((34'(product_common) - 34'(product_i) + 34'sd4096) >>> 13);
    sum_q <= 21'((34'(product_common) + 34'(product_q) + 34'sd4096) >>> 13);
    sum_pass <= product_pass;
    sum_data <= product_data;
    sum_chain <= product_chain;
    sum_group <= product_group;
    sum_last <= product_last;
  end

  // Saturation and pass-through
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic [43:0]        result;

  always_comb begin
    if (sum_i > 21'sd32767) begin
      scaled_i = 16'h7fff;
    end else if (sum_i < -21'sd32768) begin
      scaled_i = 16'h8000;
    end else begin
      scaled_i = sum_i[15:0];
    end
    if (sum_q > 21'sd32767) begin
      scaled_q = 16'h7fff;
    end else if (sum_q < -21'sd32768) begin
      scaled_q = 16'h8000;
    end else begin
      scaled_q = sum_q[15:0];
    end
  end

  assign result = {sum_last, sum_group, sum_chain, sum_pass ? sum_data : {scaled_q, scaled_i}};

  // Output register and buffer
  // The buffer holds what cal_ready has not taken yet. At most eight values
  // are inside, one in the output register, so seven entries are enough.
  localparam int DEPTH = 7;

  logic        out_valid;
  logic [43:0] out_value;
  logic [43:0] buffer [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  buffered;
  logic        out_free;
  logic        from_buffer;
  logic        from_pipe;
  logic        to_buffer;

  assign deliver = out_valid && cal_ready;
  assign out_free = !out_valid || deliver;
  assign from_buffer = out_free && (buffered != 3'd0);
  assign from_pipe = out_free && (buffered == 3'd0) && sum_valid;
  assign to_buffer = sum_valid && !from_pipe;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      head <= 3'd0;
      tail <= 3'd0;
      buffered <= 3'd0;
    end else begin
      out_valid <= (out_valid && !deliver) || from_buffer || from_pipe;
      if (from_buffer) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (to_buffer) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      buffered <= buffered + 3'(to_buffer) - 3'(from_buffer);
    end
  end

  // Buffer entries
  // Each entry loads only when it is written, so its clock is gated by that
  // write. The gates sit on clk beside gclk, never behind it, so they also
  // take gclk's enable: the terms come from registers on gclk, which keep
  // their last value while it is stopped.
  logic [DEPTH-1:0] buffer_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      ((clock_enable && to_buffer && (tail == 3'(entry))) || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (buffer_clk[entry])
    );

    // A register of its own for each entry: an array written under several
    // clocks reads as a memory to the RTL check.
    logic [43:0] value;

    always_ff @(posedge buffer_clk[entry]) begin
      value <= result;
    end

    assign buffer[entry] = value;
  end

  // Output register
  // The gate opens only when the register is free to load, and then a
  // non-empty buffer always supplies the value. The fill level alone selects
  // the source, which keeps cal_ready off the 44 select lines and leaves its
  // whole path to the gate. head wraps after 6, and index 7 reads zero so that
  // every index is defined.
  logic out_value_clk;

  clock_gate u_gate_out_value (
    .clk         (clk),
    .enable      ((clock_enable && (from_buffer || from_pipe)) || !rst_sync_n),
    .test_enable (scan_en),
    .gclk        (out_value_clk)
  );

  always_ff @(posedge out_value_clk) begin
    if (buffered != 3'd0) begin
      out_value <= (head < 3'(DEPTH)) ? buffer[head] : '0;
    end else begin
      out_value <= result;
    end
  end

  assign cal_valid = out_valid && rst_async_n;
  assign cal_data = out_value[31:0];
  assign cal_chain = out_value[34:32];
  assign cal_group = out_value[42:35];
  assign cal_last = out_value[43];

  // Acceptance
  // Counting every value from acceptance to delivery keeps chest_ready high
  // at full rate with seven inside and low at eight.
  assign occupancy_next = occupancy + 4'(accept) - 4'(deliver);

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      occupancy <= 4'd0;
      ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ready <= (occupancy_next <= 4'd7) && !apply_block;
    end
  end

  assign chest_ready = ready && rst_async_n;

  // Clock enable
  assign clock_enable = chest_valid || apply_block || (occupancy != 4'd0) || !ready;

  // Reset seen
  // From a random start rst_sync_n can read high before the synchronizer has
  // been cleared, so the assertions wait for the first reset. Only they read
  // this flag, a two-state variable that starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Fixed latency
  // After "Data Integrity Drills", Drill 1 (output equals input delayed N
  // cycles), standing at the output and looking back: a value accepted with
  // at most seven inside, itself included, and followed by six cycles of
  // cal_ready is on cal_* seven samples later (offered from edge n + 6), and a
  // pass-through value is unchanged. The clock runs at every edge while a
  // value is inside, so the samples are consecutive clk cycles.
  logic [2:0] warm;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      warm <= 3'd0;
    end else if (warm != 3'd7) begin
      warm <= warm + 3'd1;
    end
  end

  a_fixed_latency: assert property (@(posedge gclk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
    ((warm == 3'd7) && $past(accept, 7) && ($past(occupancy, 6) <= 4'd7)
      && $past(cal_ready, 1) && $past(cal_ready, 2) && $past(cal_ready, 3)
      && $past(cal_ready, 4) && $past(cal_ready, 5) && $past(cal_ready, 6))
    |-> (out_valid
      && (cal_chain == $past(chest_chain, 7))
      && (cal_group == $past(chest_group, 7))
      && (cal_last == $past(chest_last, 7))
      && (!$past(pass_through, 6) || (cal_data == $past(chest_data, 7)))));

  a_buffer_room: assert property (@(posedge gclk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
    to_buffer |-> ((buffered != 3'(DEPTH)) || from_buffer));

endmodule
