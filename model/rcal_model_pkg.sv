// Bit-exact reference model of the solver, smoother and apply arithmetic
package rcal_model_pkg;

  localparam int CHAINS = 8;
  localparam int SLOTS = 7;
  localparam int SWEEPS = 4;
  localparam int MAX_GROUPS = 256;
  localparam longint ONE_Q14 = 16384;

  // one group as the sixteen bank words at its address, bank b in bits 128b+127:128b
  typedef logic [2047:0] group_words_t;

  typedef logic signed [17:0] fix18_t;

  typedef struct packed {
    fix18_t q;
    fix18_t i;
  } lane_coef_t;

  typedef lane_coef_t [CHAINS-1:0] lane_result_t;

  // eight stored coefficients, chain c in bits 32c+31:32c with I in 15:0 and Q in 31:16
  typedef logic [255:0] coef_word_t;

  typedef struct packed {
    logic signed [15:0] h2;
    logic signed [15:0] h1;
    logic signed [15:0] h0;
  } taps_t;

  localparam taps_t RESET_TAPS = '{h2: 16'sd0, h1: 16'sd0, h0: 16'sd16384};

  // Integer helpers
  //
  // Every intermediate value is a 64-bit integer, wide enough for each exact
  // sum of the arithmetic, so the only rounding and saturation are the named ones.

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Arithmetic shift right by s; a negative s shifts left.
  function automatic longint shift_right(longint value, int s);
    if (s < 0) return value <<< (-s);
    if (s >= 63) return (value < 0) ? -1 : 0;
    return value >>> s;
  endfunction

  // Round half up, then shift right by s (s at least 1).
  function automatic longint round_shift(longint value, int s);
    return (value + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  // Measurement layout

  function automatic int receiver_of_slot(int tx, int slot);
    return (slot < tx) ? slot : slot + 1;
  endfunction

  function automatic int slot_of_receiver(int tx, int rx);
    return (rx < tx) ? rx : rx - 1;
  endfunction

  function automatic logic [31:0] slot_word(group_words_t group, int tx, int slot);
    return group[256*tx + 32*slot +: 32];
  endfunction

  function automatic group_words_t set_slot(group_words_t group, int tx, int slot, logic [31:0] word);
    group_words_t result = group;
    result[256*tx + 32*slot +: 32] = word;
    return result;
  endfunction

  function automatic longint meas_i(group_words_t group, int tx, int rx);
    logic signed [15:0] part = group[256*tx + 32*slot_of_receiver(tx, rx) +: 16];
    return longint'(part);
  endfunction

  function automatic longint meas_q(group_words_t group, int tx, int rx);
    logic signed [15:0] part = group[256*tx + 32*slot_of_receiver(tx, rx) + 16 +: 16];
    return longint'(part);
  endfunction

  function automatic int exponent_of(group_words_t group, int tx);
    return int'(group[256*tx + 32*7 +: 4]);
  endfunction

  function automatic logic [127:0] bank_word(group_words_t group, int bank);
    return group[128*bank +: 128];
  endfunction

  // beat b of chain t: slot 2b in bits 31:0, slot 2b+1 in bits 63:32
  function automatic logic [63:0] beat_data(group_words_t group, int tx, int beat);
    return group[256*tx + 64*beat +: 64];
  endfunction

  // Reciprocal of an aligned energy

  function automatic int leading_one(longint value);
    for (int bit_index = 62; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) return bit_index;
    end
    return -1;
  endfunction

  function automatic longint mantissa_of(longint energy);
    int k = leading_one(energy);
    if (k >= 15) return (energy >> (k - 15)) & 64'hffff;
    return (energy << (15 - k)) & 64'hffff;
  endfunction

  function automatic longint reciprocal_of(longint energy);
    longint m = mantissa_of(energy);
    longint r = (longint'(1) <<< 31) / m;
    return (r > 65535) ? 65535 : r;
  endfunction

  // Normalized products and received energies of one group

  typedef struct {
    int exponent [CHAINS];
    int emax;
    longint energy [CHAINS];
    int shift [CHAINS];
    longint recip [CHAINS];
    longint cross_i [CHAINS][CHAINS];
    longint cross_q [CHAINS][CHAINS];
    longint norm_i [CHAINS][CHAINS];
    longint norm_q [CHAINS][CHAINS];
  } solve_terms_t;

  // cross_*[j][i] is X'(j,i) and norm_*[j][i] is Y(j,i)
  function automatic solve_terms_t solve_terms(group_words_t group);
    solve_terms_t terms;

    terms.emax = 0;
    for (int t = 0; t < CHAINS; t++) begin
      terms.exponent[t] = exponent_of(group, t);
      if (terms.exponent[t] > terms.emax) terms.emax = terms.exponent[t];
    end

    // aligned cross-products and energies
    for (int i = 0; i < CHAINS; i++) begin
      terms.energy[i] = 0;
      for (int j = 0; j < CHAINS; j++) begin
        terms.cross_i[j][i] = 0;
        terms.cross_q[j][i] = 0;
        if (j != i) begin
          longint ai = meas_i(group, i, j);
          longint aq = meas_q(group, i, j);
          longint bi = meas_i(group, j, i);
          longint bq = meas_q(group, j, i);
          int align = 2*terms.emax - terms.exponent[i] - terms.exponent[j];
          longint power = bi*bi + bq*bq;
          terms.cross_i[j][i] = shift_right(ai*bi + aq*bq, align);
          terms.cross_q[j][i] = shift_right(aq*bi - ai*bq, align);
          terms.energy[i] += power >> (2*terms.emax - 2*terms.exponent[j]);
        end
      end
    end

    // reciprocals and normalization
    for (int i = 0; i < CHAINS; i++) begin
      terms.shift[i] = leading_one(terms.energy[i]);
      terms.recip[i] = (terms.energy[i] > 0) ? reciprocal_of(terms.energy[i]) : 0;
      for (int j = 0; j < CHAINS; j++) begin
        terms.norm_i[j][i] = 0;
        terms.norm_q[j][i] = 0;
        if (j != i && terms.energy[i] > 0) begin
          longint xs_i = saturate(shift_right(terms.cross_i[j][i], terms.shift[i] - 13), 18);
          longint xs_q = saturate(shift_right(terms.cross_q[j][i], terms.shift[i] - 13), 18);
          terms.norm_i[j][i] = saturate(round_shift(xs_i * terms.recip[i], 15), 18);
          terms.norm_q[j][i] = saturate(round_shift(xs_q * terms.recip[i], 15), 18);
        end
      end
    end
    return terms;
  endfunction

  // Start values: the direct ratio of each chain with the reference chain,
  // X'(ref,i) / P'(ref,i) through the same normalization, or 1.0 when
  // P'(ref,i) is zero. The reference chain itself is held at 1.0.
  function automatic lane_result_t start_values(group_words_t group, solve_terms_t terms, int ref_chain);
    lane_result_t result;
    for (int i = 0; i < CHAINS; i++) begin
      result[i].i = fix18_t'(ONE_Q14);
      result[i].q = '0;
      if (i != ref_chain) begin
        longint bi = meas_i(group, ref_chain, i);
        longint bq = meas_q(group, ref_chain, i);
        longint power = (bi*bi + bq*bq) >> (2*terms.emax - 2*terms.exponent[ref_chain]);
        if (power > 0) begin
          int k = leading_one(power);
          longint recip = reciprocal_of(power);
          longint xs_i = saturate(shift_right(terms.cross_i[ref_chain][i], k - 13), 18);
          longint xs_q = saturate(shift_right(terms.cross_q[ref_chain][i], k - 13), 18);
          result[i].i = fix18_t'(saturate(round_shift(xs_i * recip, 15), 18));
          result[i].q = fix18_t'(saturate(round_shift(xs_q * recip, 15), 18));
        end
      end
    end
    return result;
  endfunction

  // Gauss-Seidel sweeps

  function automatic lane_result_t sweep_terms(solve_terms_t terms, lane_result_t start, int ref_chain,
                                               int sweeps);
    longint coef_i [CHAINS];
    longint coef_q [CHAINS];
    lane_result_t result;

    for (int c = 0; c < CHAINS; c++) begin
      coef_i[c] = longint'(start[c].i);
      coef_q[c] = longint'(start[c].q);
    end

    for (int sweep = 0; sweep < sweeps; sweep++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (i != ref_chain && terms.energy[i] > 0) begin
          longint sum_i = 0;
          longint sum_q = 0;
          for (int j = 0; j < CHAINS; j++) begin
            if (j != i) begin
              sum_i += coef_i[j]*terms.norm_i[j][i] - coef_q[j]*terms.norm_q[j][i];
              sum_q += coef_i[j]*terms.norm_q[j][i] + coef_q[j]*terms.norm_i[j][i];
            end
          end
          coef_i[i] = saturate(round_shift(sum_i, 14), 18);
          coef_q[i] = saturate(round_shift(sum_q, 14), 18);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      result[c].i = fix18_t'(coef_i[c]);
      result[c].q = fix18_t'(coef_q[c]);
    end
    return result;
  endfunction

  function automatic lane_result_t solve_group(group_words_t group, int ref_chain);
    solve_terms_t terms = solve_terms(group);
    return sweep_terms(terms, start_values(group, terms, ref_chain), ref_chain, SWEEPS);
  endfunction

  // Smoothing filter across groups

  function automatic int clamp_group(int group, int count);
    if (group < 0) return 0;
    if (group > count - 1) return count - 1;
    return group;
  endfunction

  function automatic longint filter_part(longint centre, longint near_sum, longint far_sum, taps_t taps);
    longint sum = longint'(taps.h0)*centre + longint'(taps.h1)*near_sum + longint'(taps.h2)*far_sum;
    return saturate(round_shift(sum, 15), 16);
  endfunction

  // coefficient word of group g for a set of count groups (count from 1 to 256)
  function automatic coef_word_t smooth_group(lane_result_t results [MAX_GROUPS], int count, taps_t taps, int g);
    coef_word_t word;
    for (int c = 0; c < CHAINS; c++) begin
      lane_coef_t v0 = results[clamp_group(g, count)][c];
      lane_coef_t vm1 = results[clamp_group(g - 1, count)][c];
      lane_coef_t vp1 = results[clamp_group(g + 1, count)][c];
      lane_coef_t vm2 = results[clamp_group(g - 2, count)][c];
      lane_coef_t vp2 = results[clamp_group(g + 2, count)][c];
      longint coef_i = filter_part(longint'(v0.i), longint'(vm1.i) + longint'(vp1.i),
                                   longint'(vm2.i) + longint'(vp2.i), taps);
      longint coef_q = filter_part(longint'(v0.q), longint'(vm1.q) + longint'(vp1.q),
                                   longint'(vm2.q) + longint'(vp2.q), taps);
      word[32*c +: 16] = coef_i[15:0];
      word[32*c + 16 +: 16] = coef_q[15:0];
    end
    return word;
  endfunction

  // Apply scaling and the pass-through rule

  function automatic logic [31:0] scale_estimate(logic [31:0] estimate, logic [31:0] coefficient);
    longint a = longint'($signed(estimate[15:0]));
    longint b = longint'($signed(estimate[31:16]));
    longint p = longint'($signed(coefficient[15:0]));
    longint q = longint'($signed(coefficient[31:16]));
    longint out_i = saturate(round_shift(a*p - b*q, 13), 16);
    longint out_q = saturate(round_shift(a*q + b*p, 13), 16);
    return {out_q[15:0], out_i[15:0]};
  endfunction

  // set_valid: a set is active; count: the active set's N
  function automatic logic [31:0] expected_cal(logic [31:0] estimate, bit set_valid, int count, int group,
                                               logic [31:0] coefficient);
    if (!set_valid || group >= count) return estimate;
    return scale_estimate(estimate, coefficient);
  endfunction

  function automatic logic [31:0] coef_of_chain(coef_word_t word, int chain);
    return word[32*chain +: 32];
  endfunction

endpackage
