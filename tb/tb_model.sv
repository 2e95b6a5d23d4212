// Self-test of the reference model package, outside the block's testbench
`timescale 1ns/1ps

module tb_model;
  import rcal_model_pkg::*;
  import rcal_tb_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %s: expected %0d, seen %0d", what, expected, seen);
    end
  endtask

  // Vectors from the Python model

  task automatic compare_vectors(string path);
    int file;
    int count = 0;
    group_words_t group;
    int ref_chain;
    logic [35:0] packed_coef [CHAINS];
    lane_result_t result;

    file = $fopen(path, "r");
    if (file == 0) begin
      errors++;
      $display("ERROR cannot open %s", path);
      return;
    end
    while ($fscanf(file, "%h %d %h %h %h %h %h %h %h %h", group, ref_chain,
                   packed_coef[0], packed_coef[1], packed_coef[2], packed_coef[3],
                   packed_coef[4], packed_coef[5], packed_coef[6], packed_coef[7]) == 10) begin
      result = solve_group(group, ref_chain);
      for (int c = 0; c < CHAINS; c++) begin
        expect_equal($sformatf("vector %0d chain %0d I", count, c), longint'(result[c].i),
                     longint'($signed(packed_coef[c][17:0])));
        expect_equal($sformatf("vector %0d chain %0d Q", count, c), longint'(result[c].q),
                     longint'($signed(packed_coef[c][35:18])));
      end
      count++;
    end
    $fclose(file);
    $display("compared %0d vectors from %s", count, path);
    if (count == 0) begin
      errors++;
      $display("ERROR no vectors read");
    end
  endtask

  // Hand-worked cases

  task automatic check_primitives();
    expect_equal("round half up of -1.5", round_shift(-3, 1), -1);
    expect_equal("round half up of 1.5", round_shift(3, 1), 2);
    expect_equal("round of -2.5", round_shift(-5, 1), -2);
    expect_equal("saturate 18 high", saturate(200000, 18), 131071);
    expect_equal("saturate 18 low", saturate(-200000, 18), -131072);
    expect_equal("shift of 63", shift_right(-5, 63), -1);
    expect_equal("shift of 70", shift_right(5, 70), 0);
    expect_equal("left shift by 3", shift_right(-5, -3), -40);
    expect_equal("reciprocal of 2^15", reciprocal_of(32768), 65535);
    expect_equal("reciprocal of 3 x 2^20", reciprocal_of(3 * 1048576), 43690);
    expect_equal("reciprocal of 1", reciprocal_of(1), 65535);
    expect_equal("reciprocal of 65535", reciprocal_of(65535), 32768);
    expect_equal("mantissa of 5", mantissa_of(5), 40960);
  endtask

  // With all measurements equal and the same exponent every Y(j,i) is 1/7,
  // and every non-reference chain settles at 1.0 less the rounding.
  task automatic check_flat_group();
    group_words_t group = '0;
    lane_result_t result;
    solve_terms_t terms;
    for (int t = 0; t < CHAINS; t++) begin
      for (int k = 0; k < SLOTS; k++) group = set_slot(group, t, k, {16'sd0, 16'sd1000});
      group = set_slot(group, t, 7, 32'h0000_0003);
    end
    terms = solve_terms(group);
    expect_equal("flat energy", terms.energy[0], 7000000);
    expect_equal("flat reciprocal", terms.recip[0], 39268);
    expect_equal("flat shift", terms.shift[0], 22);
    expect_equal("flat Y", terms.norm_i[1][0], 2340);
    result = solve_group(group, 0);
    expect_equal("flat reference", longint'(result[0].i), 16384);
    for (int c = 1; c < CHAINS; c++) begin
      checks++;
      if (result[c].i < 16360 || result[c].i > 16384 || result[c].q != 0) begin
        errors++;
        $display("ERROR flat chain %0d: %0d %0d", c, result[c].i, result[c].q);
      end
    end
  endtask

  // A chain that receives nothing keeps 1.0, whatever it transmits.
  task automatic check_zero_energy();
    group_words_t group = '0;
    lane_result_t result;
    for (int t = 0; t < CHAINS; t++) begin
      for (int r = 0; r < CHAINS; r++) begin
        if (r != t && r != 5) group = set_slot(group, t, slot_of_receiver(t, r), {16'sd300, -16'sd2000});
      end
    end
    result = solve_group(group, 0);
    expect_equal("zero energy I", longint'(result[5].i), 16384);
    expect_equal("zero energy Q", longint'(result[5].q), 0);
    result = solve_group('0, 3);
    for (int c = 0; c < CHAINS; c++) expect_equal("empty group", longint'(result[c].i), 16384);
  endtask

  // The filter's edge rule for N of 1, 2 and 5
  task automatic check_filter();
    lane_result_t results [MAX_GROUPS];
    taps_t taps = '{h2: -16'sd2048, h1: 16'sd4096, h0: 16'sd8192};
    coef_word_t word;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      for (int c = 0; c < CHAINS; c++) begin
        results[g][c].i = fix18_t'(1000 * (g + 1) + c);
        results[g][c].q = fix18_t'(-500 * (g + 1));
      end
    end

    // N = 1: every tap sees v(0), so coef = (h0 + 2 h1 + 2 h2) v(0) / 2^15
    word = smooth_group(results, 1, taps, 0);
    expect_equal("N=1 I", longint'($signed(word[15:0])), round_shift(longint'(1000) * (8192 + 8192 - 4096), 15));

    // N = 2, group 1: v(1) in the centre, v(0) and v(1) near, v(0) and v(1) far
    word = smooth_group(results, 2, taps, 1);
    expect_equal("N=2 g1 chain 0 I", longint'($signed(word[15:0])),
                 round_shift(8192*2000 + 4096*(1000 + 2000) - 2048*(1000 + 2000), 15));

    // N = 5, group 0: v(0), near v(0) and v(1), far v(0) and v(2)
    word = smooth_group(results, 5, taps, 0);
    expect_equal("N=5 g0 chain 3 Q", longint'($signed(word[32*3+16 +: 16])),
                 round_shift(-8192*500 - 4096*(500 + 1000) + 2048*(500 + 1500), 15));

    // reset taps round v to Q3.13
    word = smooth_group(results, 256, RESET_TAPS, 7);
    expect_equal("unit taps", longint'($signed(word[32*2 +: 16])), round_shift(longint'(8002) * 16384, 15));

    // saturation of the stored coefficient
    for (int c = 0; c < CHAINS; c++) results[0][c].i = 18'sd131071;
    word = smooth_group(results, 1, '{h2: 16'sd0, h1: 16'sd0, h0: 16'sd32767}, 0);
    expect_equal("filter saturates", longint'($signed(word[15:0])), 32767);
  endtask

  task automatic check_apply();
    // 1.0 passes the value, 0.5 halves it with rounding half up
    expect_equal("apply by 1.0", scale_estimate({16'sd7, -16'sd3}, {16'sd0, 16'sd8192}), {16'sd7, -16'sd3});
    expect_equal("apply by 0.5", scale_estimate({16'sd7, -16'sd3}, {16'sd0, 16'sd4096}), {16'sd4, -16'sd1});
    // j times (a + jb) is -b + ja
    expect_equal("apply by j", scale_estimate({16'sd100, 16'sd20}, {16'sd8192, 16'sd0}), {16'sd20, -16'sd100});
    // the largest product saturates
    expect_equal("apply saturates", scale_estimate({16'sh8000, 16'sh8000}, {16'sh8000, 16'sh8000}),
                 {16'sh7fff, 16'sh0000});
    expect_equal("pass through, no set", expected_cal(32'h1234_5678, 1'b0, 256, 3, 32'h0000_2000), 32'h1234_5678);
    expect_equal("pass through, beyond N", expected_cal(32'h1234_5678, 1'b1, 4, 4, 32'h0000_1000), 32'h1234_5678);
    expect_equal("scaled below N", expected_cal(32'h0010_0010, 1'b1, 4, 3, 32'h0000_1000), 32'h0008_0008);
  endtask

  // Design review R1: the coefficients reach T(i)/R(i) relative to the
  // reference chain.
  task automatic check_ratio(string family, channel_t channel, int ref_chain, real tolerance, output real worst);
    group_words_t group = channel_group(channel);
    lane_result_t results [MAX_GROUPS];
    coef_word_t word;
    results[0] = solve_group(group, ref_chain);
    word = smooth_group(results, 1, RESET_TAPS, 0);
    worst = 0.0;
    for (int c = 0; c < CHAINS; c++) begin
      real error = ratio_error(channel, c, ref_chain, coef_of_chain(word, c));
      if (error > worst) worst = error;
      checks++;
      if (error > tolerance) begin
        errors++;
        $display("ERROR %s chain %0d: ratio error %f", family, c, error);
      end
    end
  endtask

  task automatic check_ratios();
    real worst_single = 0.0;
    real worst_general = 0.0;
    real worst;
    for (int trial = 0; trial < 300; trial++) begin
      int ref_chain = random_range(0, CHAINS - 1);
      int chain = random_range(0, CHAINS - 1);
      check_ratio("single imbalance",
                  single_imbalance(chain, random_uniform(0.4, 2.5), random_uniform(-PI, PI),
                                   random_uniform(0.5, 2.0), random_uniform(-PI, PI), 3),
                  ref_chain, SINGLE_IMBALANCE_TOLERANCE, worst);
      if (worst > worst_single) worst_single = worst;
      check_ratio("imbalance on every chain", imbalance_channel(3), ref_chain, GENERAL_IMBALANCE_TOLERANCE,
                  worst);
      if (worst > worst_general) worst_general = worst;
    end
    $display("ratio error, worst of 300: single imbalance %f, every chain %f", worst_single, worst_general);
  endtask

  initial begin
    string path;
    seed_random(64'd20);
    check_ratios();
    check_primitives();
    check_flat_group();
    check_zero_energy();
    check_filter();
    check_apply();
    if ($value$plusargs("vectors=%s", path)) compare_vectors(path);
    else begin
      errors++;
      $display("ERROR no +vectors= given");
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
    $finish;
  end
endmodule
