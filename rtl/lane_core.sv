// Datapath of the lane. Four multipliers serve four kinds of operation in turn:
// squared magnitudes for the received energies, cross-products that are
// aligned and scaled and go back to the slices, their normalization by the
// reciprocals, and the complex multiply-accumulate of the sweeps. Every
// operation travels down one fixed pipeline with its tag, so the stages need
// no handshake. The pipeline runs on the lane's core clock, and the registers
// that hold between loads sit behind gates of their own on the root clock.
module lane_core
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         core_clk,
  input  logic         core_enable,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_first,
  input  logic         op_last,
  input  logic [2:0]   op_recv0,
  input  logic [2:0]   op_slot0,
  input  logic [2:0]   op_recv1,
  input  logic [2:0]   op_slot1,
  input  logic [2:0]   op_ref,
  input  logic [35:0]  bus_a_west,
  input  logic [35:0]  bus_a_east,
  input  logic [35:0]  bus_b_west,
  input  logic [35:0]  bus_b_east,
  input  logic [15:0]  exponent_west,
  input  logic [15:0]  exponent_east,
  output logic         write_valid,
  output logic [2:0]   write_chain_a,
  output logic [2:0]   write_slot_a,
  output logic [35:0]  write_data_a,
  output logic [2:0]   write_chain_b,
  output logic [2:0]   write_slot_b,
  output logic [35:0]  write_data_b,
  output logic [287:0] coef
);

  // Each stage is named by the cycle, counted from the sequencer's register,
  // in which its logic works on the tag of that cycle. The operands are on the
  // core's bus registers in cycle 4 and the products in cycle 6.
  localparam int SELECT = 4;
  localparam int SUM = 6;
  localparam int SHIFT = 7;
  localparam int SCALE = 8;
  localparam int ENERGY = 9;
  localparam int DONE = 10;

  // Cycle DONE's decode is registered a cycle ahead, so no tag reaches it.
  localparam int DEPTH = DONE - 1;

  typedef struct packed {
    logic [1:0] kind;
    logic       first;
    logic       last;
    logic [2:0] recv0;
    logic [2:0] slot0;
    logic [2:0] recv1;
    logic [2:0] slot1;
  } tag_t;

  tag_t tag_q [1:DEPTH];
  logic valid_q [1:DEPTH];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[1] <= op_valid;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        valid_q[stage] <= valid_q[stage - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tag_q[1] <= '{kind: op_kind, first: op_first, last: op_last, recv0: op_recv0, slot0: op_slot0,
                  recv1: op_recv1, slot1: op_slot1};
    for (int stage = 2; stage <= DEPTH; stage++) begin
      tag_q[stage] <= tag_q[stage - 1];
    end
  end

  function automatic logic is_kind(input logic valid, input logic [1:0] have, input logic [1:0] kind);
    return valid && (have == kind);
  endfunction

  // Group constants
  logic [2:0]  ref_q;
  logic [31:0] exponent_q;
  logic [3:0]  largest;
  logic [3:0]  emax_q;
  logic [3:0]  distance_q [8];

  always_ff @(posedge core_clk) begin
    ref_q <= op_ref;
    exponent_q <= {exponent_east, exponent_west};
  end

  always_comb begin
    largest = 4'd0;
    for (int chain = 0; chain < 8; chain++) begin
      if (exponent_q[4*chain +: 4] > largest) begin
        largest = exponent_q[4*chain +: 4];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    emax_q <= largest;
    for (int chain = 0; chain < 8; chain++) begin
      distance_q[chain] <= emax_q - exponent_q[4*chain +: 4];
    end
  end

  // Reciprocal slots: 0 to 6 hold the reference terms P'(ref,i), 7 to 13 the
  // energies E'(i), each at the position of chain i among the reference's
  // seven neighbours.
  logic [83:0]  recip_lead;
  logic [13:0]  recip_zero;
  logic [223:0] recip_value;

  // The reference terms and the energies are read as two tables of eight,
  // indexed by a chain's position among the reference's neighbours. Position
  // 7 belongs to no chain and reads zero.
  logic [47:0]  recip_term_lead;
  logic [47:0]  recip_energy_lead;
  logic [7:0]   recip_term_zero;
  logic [7:0]   recip_energy_zero;
  logic [127:0] recip_term_value;
  logic [127:0] recip_energy_value;

  assign recip_term_lead = {6'd0, recip_lead[41:0]};
  assign recip_energy_lead = {6'd0, recip_lead[83:42]};
  assign recip_term_zero = {1'b0, recip_zero[6:0]};
  assign recip_energy_zero = {1'b0, recip_zero[13:7]};
  assign recip_term_value = {16'd0, recip_value[111:0]};
  assign recip_energy_value = {16'd0, recip_value[223:112]};

  function automatic logic [3:0] term_slot(input logic [2:0] reference, input logic [2:0] chain);
    return {1'b0, slot_of(reference, chain)};
  endfunction

  function automatic logic [3:0] energy_slot(input logic [2:0] reference, input logic [2:0] chain);
    return 4'd7 + {1'b0, slot_of(reference, chain)};
  endfunction

  // Operand select
  logic [35:0] word_a_q;
  logic [35:0] word_b_q;

  always_ff @(posedge core_clk) begin
    word_a_q <= bus_a_west | bus_a_east;
    word_b_q <= bus_b_west | bus_b_east;
  end

  // The reference's own entries hold the operands of the start values. Each
  // entry is a register on its own gated clock, declared in its generate
  // block.
  logic [35:0] coef_q [8];
  logic [35:0] sweep_coef;
  logic [2:0]  norm_sender0;
  logic [2:0]  norm_sender1;
  logic [15:0] norm_recip0;
  logic [15:0] norm_recip1;

  assign sweep_coef = coef_q[sender_of(tag_q[SELECT].recv0, tag_q[SELECT].slot0)];
  assign norm_sender0 = sender_of(tag_q[SELECT].recv0, tag_q[SELECT].slot0);
  assign norm_sender1 = sender_of(tag_q[SELECT].recv1, tag_q[SELECT].slot1);
  assign norm_recip0 = (tag_q[SELECT].recv0 == ref_q) ? recip_term_value[16*slot_of(ref_q, norm_sender0) +: 16]
                                                       : recip_energy_value[16*slot_of(ref_q, tag_q[SELECT].recv0) +: 16];
  assign norm_recip1 = (tag_q[SELECT].recv1 == ref_q) ? recip_term_value[16*slot_of(ref_q, norm_sender1) +: 16]
                                                       : recip_energy_value[16*slot_of(ref_q, tag_q[SELECT].recv1) +: 16];

  logic signed [17:0] operand_a [4];
  logic signed [17:0] operand_b [4];

  function automatic logic signed [17:0] widen(input logic [15:0] part);
    return 18'($signed(part));
  endfunction

  always_ff @(posedge core_clk) begin
    case (tag_q[SELECT].kind)
      KIND_ENERGY: begin
        operand_a[0] <= widen(word_a_q[15:0]);
        operand_b[0] <= widen(word_a_q[15:0]);
        operand_a[1] <= widen(word_a_q[31:16]);
        operand_b[1] <= widen(word_a_q[31:16]);
        operand_a[2] <= widen(word_b_q[15:0]);
        operand_b[2] <= widen(word_b_q[15:0]);
        operand_a[3] <= widen(word_b_q[31:16]);
        operand_b[3] <= widen(word_b_q[31:16]);
      end
      KIND_CROSS: begin
        operand_a[0] <= widen(word_a_q[15:0]);
        operand_b[0] <= widen(word_b_q[15:0]);
        operand_a[1] <= widen(word_a_q[31:16]);
        operand_b[1] <= widen(word_b_q[31:16]);
        operand_a[2] <= widen(word_a_q[15:0]);
        operand_b[2] <= widen(word_b_q[31:16]);
        operand_a[3] <= widen(word_a_q[31:16]);
        operand_b[3] <= widen(word_b_q[15:0]);
      end
      KIND_NORM: begin
        operand_a[0] <= word_a_q[17:0];
        operand_b[0] <= {2'b00, norm_recip0};
        operand_a[1] <= word_a_q[35:18];
        operand_b[1] <= {2'b00, norm_recip0};
        operand_a[2] <= word_b_q[17:0];
        operand_b[2] <= {2'b00, norm_recip1};
        operand_a[3] <= word_b_q[35:18];
        operand_b[3] <= {2'b00, norm_recip1};
      end
      default: begin
        operand_a[0] <= sweep_coef[17:0];
        operand_b[0] <= word_a_q[17:0];
        operand_a[1] <= sweep_coef[35:18];
        operand_b[1] <= word_a_q[35:18];
        operand_a[2] <= sweep_coef[17:0];
        operand_b[2] <= word_a_q[35:18];
        operand_a[3] <= sweep_coef[35:18];
        operand_b[3] <= word_a_q[17:0];
      end
    endcase
  end

  // Multipliers
  logic signed [35:0] product [4];

  for (genvar unit = 0; unit < 4; unit++) begin : g_mult
    mult18 u_mult (
      .clk     (core_clk),
      .a       (operand_a[unit]),
      .b       (operand_b[unit]),
      .product (product[unit])
    );
  end

  // Sums
  //  energy: P = p0 + p1 and p2 + p3
  //  cross:  X(u,v) = B conj(A) as p0 + p1 and p2 - p3, and -(p2 - p3)
  //  norm:   each product plus 2^14
  //  sweep:  c(j) Y(j,i) as p0 - p1 and p2 + p3
  localparam logic signed [36:0] NORM_ROUND = 37'sd16384;

  logic signed [36:0] sum_q [4];
  logic [4:0]         shift0_q;
  logic [4:0]         shift1_q;

  always_ff @(posedge core_clk) begin
    case (tag_q[SUM].kind)
      KIND_NORM: begin
        sum_q[0] <= 37'(product[0]) + NORM_ROUND;
        sum_q[1] <= 37'(product[2]) + NORM_ROUND;
        sum_q[2] <= 37'(product[3]) + NORM_ROUND;
      end
      KIND_SWEEP: begin
        sum_q[0] <= 37'(product[0]) - 37'(product[1]);
        sum_q[1] <= 37'(product[2]) + 37'(product[3]);
        sum_q[2] <= 37'(product[3]) - 37'(product[2]);
      end
      KIND_CROSS: begin
        sum_q[0] <= 37'(product[0]) + 37'(product[1]);
        sum_q[1] <= 37'(product[2]) - 37'(product[3]);
        sum_q[2] <= 37'(product[3]) - 37'(product[2]);
      end
      default: begin
        sum_q[0] <= 37'(product[0]) + 37'(product[1]);
        sum_q[1] <= 37'(product[2]) + 37'(product[3]);
        sum_q[2] <= 37'(product[3]) - 37'(product[2]);
      end
    endcase
    sum_q[3] <= 37'(product[1]) + NORM_ROUND;
  end

  // Alignment shifts: 2 x (emax - e(j)) for an energy term, and
  // 2 x emax - e(i) - e(j) for a cross-product.
  always_ff @(posedge core_clk) begin
    if (tag_q[SUM].kind == KIND_ENERGY) begin
      shift0_q <= {distance_q[sender_of(tag_q[SUM].recv0, tag_q[SUM].slot0)], 1'b0};
      shift1_q <= {distance_q[sender_of(tag_q[SUM].recv1, tag_q[SUM].slot1)], 1'b0};
    end else begin
      shift0_q <= {1'b0, distance_q[tag_q[SUM].recv0]} + {1'b0, distance_q[tag_q[SUM].recv1]};
      shift1_q <= {1'b0, distance_q[tag_q[SUM].recv0]} + {1'b0, distance_q[tag_q[SUM].recv1]};
    end
  end

  // Shifted terms
  logic [35:0]        shifted0_q;
  logic [35:0]        shifted1_q;
  logic signed [33:0] shifted2_q;
  logic [5:0]         lead0_q;
  logic [5:0]         lead1_q;

  function automatic logic [17:0] round15(input logic signed [36:0] value);
    return saturate18(48'(value >>> 15));
  endfunction

  always_ff @(posedge core_clk) begin
    if (tag_q[SHIFT].kind == KIND_NORM) begin
      shifted0_q <= {round15(sum_q[3]), round15(sum_q[0])};
      shifted1_q <= {round15(sum_q[2]), round15(sum_q[1])};
    end else begin
      shifted0_q <= 36'($signed(sum_q[0][33:0]) >>> shift0_q);
      shifted1_q <= 36'($signed(sum_q[1][33:0]) >>> shift1_q);
    end
    shifted2_q <= $signed(sum_q[2][33:0]) >>> shift0_q;
  end

  // An entry of the reference chain is scaled by k of its reference term.
  always_ff @(posedge core_clk) begin
    if (tag_q[SHIFT].recv0 == ref_q) begin
      lead0_q <= recip_term_lead[6*slot_of(ref_q, tag_q[SHIFT].recv1) +: 6];
    end else begin
      lead0_q <= recip_energy_lead[6*slot_of(ref_q, tag_q[SHIFT].recv0) +: 6];
    end
    if (tag_q[SHIFT].recv1 == ref_q) begin
      lead1_q <= recip_term_lead[6*slot_of(ref_q, tag_q[SHIFT].recv0) +: 6];
    end else begin
      lead1_q <= recip_energy_lead[6*slot_of(ref_q, tag_q[SHIFT].recv1) +: 6];
    end
  end

  // Accumulators
  // Sweeps and energies never overlap, so they share the two registers. A
  // sweep starts from 2^13, the rounding of c(i). Even chains gather their
  // energy in acc_i and odd chains in acc_q.
  localparam logic signed [39:0] SWEEP_ROUND = 40'sd8192;

  logic signed [39:0] acc_i_q;
  logic signed [39:0] acc_q_q;
  logic               sweep_add;
  logic               energy_add;
  logic               acc_i_load;
  logic               acc_q_load;
  logic               acc_i_clk;
  logic               acc_q_clk;

  assign sweep_add = is_kind(valid_q[SHIFT], tag_q[SHIFT].kind, KIND_SWEEP);
  assign energy_add = is_kind(valid_q[ENERGY], tag_q[ENERGY].kind, KIND_ENERGY);
  assign acc_i_load = sweep_add || (energy_add && !tag_q[ENERGY].recv0[0]);
  assign acc_q_load = sweep_add || (energy_add && tag_q[ENERGY].recv1[0]);

  // The load terms come from registers on the core clock, which hold their
  // last value while the lane is idle. Every gate here also takes the core
  // gate's enable, so that it never opens while that clock is stopped.
  clock_gate u_gate_acc_i (
    .clk         (clk),
    .enable      ((core_enable && acc_i_load) || !rst_n),
    .test_enable (scan_en),
    .gclk        (acc_i_clk)
  );

  clock_gate u_gate_acc_q (
    .clk         (clk),
    .enable      ((core_enable && acc_q_load) || !rst_n),
    .test_enable (scan_en),
    .gclk        (acc_q_clk)
  );

  always_ff @(posedge acc_i_clk) begin
    if (sweep_add) begin
      acc_i_q <= (tag_q[SHIFT].first ? SWEEP_ROUND : acc_i_q) + 40'(sum_q[0]);
    end else begin
      acc_i_q <= ((tag_q[ENERGY].slot0 == 3'd0) ? 40'sd0 : acc_i_q) + $signed({4'd0, write_data_a});
    end
  end

  always_ff @(posedge acc_q_clk) begin
    if (sweep_add) begin
      acc_q_q <= (tag_q[SHIFT].first ? SWEEP_ROUND : acc_q_q) + 40'(sum_q[1]);
    end else begin
      acc_q_q <= ((tag_q[ENERGY].recv0 != tag_q[ENERGY].recv1) ? 40'sd0 : acc_q_q) + $signed({4'd0, write_data_b});
    end
  end

  // Scaling and write-back
  // Xs = sat_18(X' >>> (k - 13)), a left shift when k < 13
  function automatic logic [17:0] scale18(input logic signed [33:0] value, input logic [5:0] lead);
    logic signed [47:0] wide;
    wide = {value[33], value, 13'd0};
    return saturate18(wide >>> lead);
  endfunction

  // The second entry of a pair is the conjugate. The reference chain's entry
  // keeps the pair's other direction instead, the operand of its start value.
  logic [35:0] scaled0;
  logic [35:0] scaled1;
  logic [2:0]  scale_sender0;
  logic [2:0]  scale_sender1;
  logic [35:0] energy_pair;
  logic        energy_same;

  assign scaled0 = {scale18((tag_q[SCALE].recv0 == ref_q) ? shifted2_q : $signed(shifted1_q[33:0]), lead0_q),
                    scale18($signed(shifted0_q[33:0]), lead0_q)};
  assign scaled1 = {scale18((tag_q[SCALE].recv1 == ref_q) ? $signed(shifted1_q[33:0]) : shifted2_q, lead1_q),
                    scale18($signed(shifted0_q[33:0]), lead1_q)};
  assign scale_sender0 = sender_of(tag_q[SCALE].recv0, tag_q[SCALE].slot0);
  assign scale_sender1 = sender_of(tag_q[SCALE].recv1, tag_q[SCALE].slot1);
  assign energy_same = (tag_q[SCALE].recv0 == tag_q[SCALE].recv1);
  assign energy_pair = shifted0_q + shifted1_q;

  // An entry goes back where its operand came from. The write registers carry
  // the energy terms to the accumulators in between: a pair from one chain is
  // added first, and a pair that straddles two chains ends the even one and
  // starts the odd one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= is_kind(valid_q[SCALE], tag_q[SCALE].kind, KIND_CROSS) || is_kind(valid_q[SCALE], tag_q[SCALE].kind, KIND_NORM);
    end
  end

  always_ff @(posedge core_clk) begin
    write_chain_a <= scale_sender0;
    write_slot_a <= slot_of(scale_sender0, tag_q[SCALE].recv0);
    write_chain_b <= scale_sender1;
    write_slot_b <= slot_of(scale_sender1, tag_q[SCALE].recv1);
    case (tag_q[SCALE].kind)
      KIND_ENERGY: begin
        write_data_a <= energy_same ? energy_pair : shifted0_q;
        write_data_b <= energy_same ? energy_pair : shifted1_q;
      end
      KIND_NORM: begin
        write_data_a <= shifted0_q;
        write_data_b <= shifted1_q;
      end
      default: begin
        write_data_a <= scaled0;
        write_data_b <= scaled1;
      end
    endcase
  end

  // Coefficients
  // A sweep writes c(i) unless E'(i) is zero. The normalization of the
  // reference's entry writes the start value c0(i), or 1.0 if P'(ref,i) is
  // zero.
  logic        sweep_write;
  logic        start_write0;
  logic        start_write1;
  logic [35:0] sweep_result;
  logic [35:0] start_value0;
  logic [35:0] start_value1;

  assign sweep_write = is_kind(valid_q[SCALE], tag_q[SCALE].kind, KIND_SWEEP) && tag_q[SCALE].last
                       && !recip_energy_zero[slot_of(ref_q, tag_q[SCALE].recv0)];
  assign start_write0 = is_kind(valid_q[SCALE], tag_q[SCALE].kind, KIND_NORM) && (tag_q[SCALE].recv0 == ref_q);
  assign start_write1 = is_kind(valid_q[SCALE], tag_q[SCALE].kind, KIND_NORM) && (tag_q[SCALE].recv1 == ref_q);
  assign sweep_result = {saturate18(48'(acc_q_q >>> 14)), saturate18(48'(acc_i_q >>> 14))};
  assign start_value0 = recip_term_zero[slot_of(ref_q, scale_sender0)] ? COEF_ONE : shifted0_q;
  assign start_value1 = recip_term_zero[slot_of(ref_q, scale_sender1)] ? COEF_ONE : shifted1_q;

  // One-hot choice for each chain
  logic [7:0] take_sweep;
  logic [7:0] take_start0;
  logic [7:0] take_start1;
  logic [7:0] coef_load;
  logic [7:0] coef_clk;

  always_comb begin
    for (int chain = 0; chain < 8; chain++) begin
      take_sweep[chain] = !init && sweep_write && (tag_q[SCALE].recv0 == 3'(chain));
      take_start0[chain] = !init && start_write0 && (scale_sender0 == 3'(chain));
      take_start1[chain] = !init && start_write1 && (scale_sender1 == 3'(chain));
      coef_load[chain] = init || take_sweep[chain] || take_start0[chain] || take_start1[chain];
    end
  end

  for (genvar chain = 0; chain < 8; chain++) begin : g_coef
    clock_gate u_gate_coef (
      .clk         (clk),
      .enable      ((core_enable && coef_load[chain]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (coef_clk[chain])
    );

    // A register of its own for each chain: an array written under several
    // clocks reads as a memory to the RTL check.
    logic [35:0] value;

    always_ff @(posedge coef_clk[chain]) begin
      value <= ({36{init}} & COEF_ONE) | ({36{take_sweep[chain]}} & sweep_result)
               | ({36{take_start0[chain]}} & start_value0) | ({36{take_start1[chain]}} & start_value1);
    end

    assign coef_q[chain] = value;
    assign coef[36*chain +: 36] = value;
  end

  // Reciprocal operands
  // A finished energy leaves the accumulator. The reference term P'(ref,i)
  // is one of E'(i)'s shifted terms and leaves two cycles earlier.
  //
  // The choices between the two accumulators and the two shifted terms, and
  // the valid bits and slot numbers, are decoded a cycle early from the tags
  // one stage up and from op_ref, which ref_q takes at the same edge. The
  // registers thus equal a decode at DONE and SCALE in every cycle, and the
  // slot gates' enables and the normalization start from registers.
  logic        early_even;
  logic        early_odd;
  logic [2:0]  early_chain;
  logic        early_term0;
  logic        early_term1;
  logic        even_done_q;
  logic        term0_q;
  logic        energy_valid_q;
  logic [3:0]  energy_slot_q;
  logic        term_valid_q;
  logic [3:0]  term_slot_q;
  logic [33:0] energy_value;
  logic [33:0] term_value;

  assign early_even = !tag_q[DONE-1].recv0[0] && (tag_q[DONE-1].recv0 != tag_q[DONE-1].recv1);
  assign early_odd = tag_q[DONE-1].recv1[0] && (tag_q[DONE-1].slot1 == 3'd6);
  assign early_chain = early_even ? tag_q[DONE-1].recv0 : tag_q[DONE-1].recv1;
  assign early_term0 = sender_of(tag_q[SCALE-1].recv0, tag_q[SCALE-1].slot0) == op_ref;
  assign early_term1 = sender_of(tag_q[SCALE-1].recv1, tag_q[SCALE-1].slot1) == op_ref;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      energy_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else begin
      energy_valid_q <= is_kind(valid_q[DONE-1], tag_q[DONE-1].kind, KIND_ENERGY) && (early_even || early_odd)
                        && (early_chain != op_ref);
      term_valid_q <= is_kind(valid_q[SCALE-1], tag_q[SCALE-1].kind, KIND_ENERGY) && (early_term0 || early_term1);
    end
  end

  always_ff @(posedge core_clk) begin
    even_done_q <= early_even;
    term0_q <= early_term0;
    energy_slot_q <= energy_slot(op_ref, early_chain);
    term_slot_q <= term_slot(op_ref, early_term0 ? tag_q[SCALE-1].recv0 : tag_q[SCALE-1].recv1);
  end

  assign energy_value = even_done_q ? acc_i_q[33:0] : acc_q_q[33:0];
  assign term_value = term0_q ? shifted0_q[33:0] : shifted1_q[33:0];

  recip u_recip (
    .clk          (clk),
    .core_clk     (core_clk),
    .core_enable  (core_enable),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init         (init),
    .first_valid  (energy_valid_q),
    .first_slot   (energy_slot_q),
    .first_value  (energy_value),
    .second_valid (term_valid_q),
    .second_slot  (term_slot_q),
    .second_value (term_value),
    .lead         (recip_lead),
    .zero         (recip_zero),
    .value        (recip_value)
  );

endmodule
