// Solver lane. It copies one group into its eight operand slices on load,
// solves it in the core and holds the eight coefficients until the smoother
// takes them. The slices sit by their banks along the block and also keep the
// scaled cross-products, each in the place of a measurement that it used up.
// Operands reach the core over a registered bus (a select register in each
// slice, an OR stage for each half of the block and the core's operand
// register), and entries go back over a write bus with a register per half.
module lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // gated clocks, gates in clkrst
  output logic          core_enable,
  input  logic          core_clk,

  // from gather
  output logic          lane_idle,
  input  logic          load,
  input  logic [7:0]    load_group,
  input  logic [2047:0] slice_data,
  input  logic [2:0]    ref_chain,

  // to the smoother
  output logic          result_valid,
  output logic [7:0]    result_group,
  output logic [575:0]  result_coef,
  input  logic          result_take
);

  // Control
  logic accept;
  logic busy_q;
  logic start_q;
  logic done;

  assign accept = lane_idle && load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b1;
      busy_q <= 1'b0;
      start_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      start_q <= accept;
      if (accept) begin
        lane_idle <= 1'b0;
        busy_q <= 1'b1;
      end
      if (busy_q && done) begin
        busy_q <= 1'b0;
        result_valid <= 1'b1;
      end
      if (result_valid && result_take) begin
        result_valid <= 1'b0;
        lane_idle <= 1'b1;
      end
    end
  end

  // Result group
  logic result_group_clk;

  clock_gate u_gate_result_group (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gclk        (result_group_clk)
  );

  always_ff @(posedge result_group_clk) begin
    result_group <= load_group;
  end

  // The core's clock runs from the cycle after load until the last
  // coefficient is written.
  logic write_west_valid_q;
  logic write_east_valid_q;

  assign core_enable = busy_q;

  // Sequencer
  logic       op_valid;
  logic [1:0] op_kind;
  logic       op_first;
  logic       op_last;
  logic [2:0] op_recv0;
  logic [2:0] op_slot0;
  logic [2:0] op_recv1;
  logic [2:0] op_slot1;
  logic [2:0] op_ref;
  logic       read_valid_a;
  logic [2:0] read_chain_a;
  logic [2:0] read_slot_a;
  logic       read_valid_b;
  logic [2:0] read_chain_b;
  logic [2:0] read_slot_b;

  lane_seq u_seq (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (start_q),
    .ref_chain    (ref_chain),
    .done         (done),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_first     (op_first),
    .op_last      (op_last),
    .op_recv0     (op_recv0),
    .op_slot0     (op_slot0),
    .op_recv1     (op_recv1),
    .op_slot1     (op_slot1),
    .op_ref       (op_ref),
    .read_valid_a (read_valid_a),
    .read_chain_a (read_chain_a),
    .read_slot_a  (read_slot_a),
    .read_valid_b (read_valid_b),
    .read_chain_b (read_chain_b),
    .read_slot_b  (read_slot_b)
  );

  // Read and write buses
  // Each half of the block gets its own copy of the read select and of the
  // write bus, one register stage out from the core.
  logic         write_valid;
  logic [2:0]   write_chain_a;
  logic [2:0]   write_slot_a;
  logic [35:0]  write_data_a;
  logic [2:0]   write_chain_b;
  logic [2:0]   write_slot_b;
  logic [35:0]  write_data_b;
  logic [13:0]  read_west_q;
  logic [13:0]  read_east_q;
  logic [83:0]  write_west_q;
  logic [83:0]  write_east_q;

  always_ff @(posedge core_clk) begin
    read_west_q <= {read_valid_a, read_chain_a, read_slot_a, read_valid_b, read_chain_b, read_slot_b};
    read_east_q <= {read_valid_a, read_chain_a, read_slot_a, read_valid_b, read_chain_b, read_slot_b};
    write_west_q <= {write_chain_a, write_slot_a, write_data_a, write_chain_b, write_slot_b, write_data_b};
    write_east_q <= {write_chain_a, write_slot_a, write_data_a, write_chain_b, write_slot_b, write_data_b};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_west_valid_q <= 1'b0;
      write_east_valid_q <= 1'b0;
    end else begin
      write_west_valid_q <= write_valid;
      write_east_valid_q <= write_valid;
    end
  end

  logic [35:0] word_a [8];
  logic [35:0] word_b [8];
  logic [3:0]  exponent [8];

  for (genvar chain = 0; chain < 8; chain++) begin : g_slice
    logic [13:0] read;
    logic [83:0] write;
    logic        write_valid_half;

    assign read = (chain < 4) ? read_west_q : read_east_q;
    assign write = (chain < 4) ? write_west_q : write_east_q;
    assign write_valid_half = (chain < 4) ? write_west_valid_q : write_east_valid_q;

    lane_slice #(
      .CHAIN (3'(chain))
    ) u_slice (
      .clk           (clk),
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (accept),
      .load_data     (slice_data[256*chain +: 256]),
      .write_valid   (write_valid_half),
      .write_chain_a (write[83:81]),
      .write_slot_a  (write[80:78]),
      .write_data_a  (write[77:42]),
      .write_chain_b (write[41:39]),
      .write_slot_b  (write[38:36]),
      .write_data_b  (write[35:0]),
      .read_valid_a  (read[13]),
      .read_chain_a  (read[12:10]),
      .read_slot_a   (read[9:7]),
      .read_valid_b  (read[6]),
      .read_chain_b  (read[5:3]),
      .read_slot_b   (read[2:0]),
      .word_a        (word_a[chain]),
      .word_b        (word_b[chain]),
      .exponent      (exponent[chain])
    );
  end

  logic [35:0] bus_a_west_q;
  logic [35:0] bus_a_east_q;
  logic [35:0] bus_b_west_q;
  logic [35:0] bus_b_east_q;
  logic [15:0] exponent_west_q;
  logic [15:0] exponent_east_q;

  always_ff @(posedge core_clk) begin
    bus_a_west_q <= word_a[0] | word_a[1] | word_a[2] | word_a[3];
    bus_a_east_q <= word_a[4] | word_a[5] | word_a[6] | word_a[7];
    bus_b_west_q <= word_b[0] | word_b[1] | word_b[2] | word_b[3];
    bus_b_east_q <= word_b[4] | word_b[5] | word_b[6] | word_b[7];
    exponent_west_q <= {exponent[3], exponent[2], exponent[1], exponent[0]};
    exponent_east_q <= {exponent[7], exponent[6], exponent[5], exponent[4]};
  end

  // Core
  logic [287:0] coef;

  lane_core u_core (
    .clk           (clk),
    .core_clk      (core_clk),
    .core_enable   (core_enable),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init          (start_q),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_recv0      (op_recv0),
    .op_slot0      (op_slot0),
    .op_recv1      (op_recv1),
    .op_slot1      (op_slot1),
    .op_ref        (op_ref),
    .bus_a_west    (bus_a_west_q),
    .bus_a_east    (bus_a_east_q),
    .bus_b_west    (bus_b_west_q),
    .bus_b_east    (bus_b_east_q),
    .exponent_west (exponent_west_q),
    .exponent_east (exponent_east_q),
    .write_valid   (write_valid),
    .write_chain_a (write_chain_a),
    .write_slot_a  (write_slot_a),
    .write_data_a  (write_data_a),
    .write_chain_b (write_chain_b),
    .write_slot_b  (write_slot_b),
    .write_data_b  (write_data_b),
    .coef          (coef)
  );

  // Each chain's 72-bit field carries I in bits 17:0 and Q in bits 35:18;
  // bits 71:36 are zero.
  for (genvar chain = 0; chain < 8; chain++) begin : g_result
    assign result_coef[72*chain +: 72] = {36'd0, coef[36*chain +: 36]};
  end

endmodule
