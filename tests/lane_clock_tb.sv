// Unit test of a solver lane on its gated core clock against a copy whose core clock never stops
`timescale 1ns/1ps

module lane_clock_tb;
  import rcal_model_pkg::*;
  import rcal_tb_pkg::*;

  localparam int GROUPS = 48;

  logic clk = 1'b0;

  always #0.625 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // Inputs, common to both lanes, and the gate as the block builds it
  logic          rst_n = 1'b0;
  logic          load = 1'b0;
  logic [7:0]    load_group = '0;
  logic [2047:0] slice_data = '0;
  logic [2:0]    ref_chain = '0;
  logic          result_take = 1'b0;

  logic          gated_enable;
  logic          gated_core_clk;
  logic          gated_idle;
  logic          gated_valid;
  logic [7:0]    gated_group;
  logic [575:0]  gated_coef;

  logic          free_enable;
  logic          free_idle;
  logic          free_valid;
  logic [7:0]    free_group;
  logic [575:0]  free_coef;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gated_enable || !rst_n),
    .test_enable (1'b0),
    .gclk        (gated_core_clk)
  );

  lane u_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .core_enable  (gated_enable),
    .core_clk     (gated_core_clk),
    .lane_idle    (gated_idle),
    .load         (load),
    .load_group   (load_group),
    .slice_data   (slice_data),
    .ref_chain    (ref_chain),
    .result_valid (gated_valid),
    .result_group (gated_group),
    .result_coef  (gated_coef),
    .result_take  (result_take)
  );

  lane u_free (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .core_enable  (free_enable),
    .core_clk     (clk),
    .lane_idle    (free_idle),
    .load         (load),
    .load_group   (load_group),
    .slice_data   (slice_data),
    .ref_chain    (ref_chain),
    .result_valid (free_valid),
    .result_group (free_group),
    .result_coef  (free_coef),
    .result_take  (result_take)
  );

  int    errors = 0;
  int    mismatches = 0;
  string stage = "reset";

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0d: %s: %s", cycle, stage, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > 40 * GROUPS * 400) begin
      fail("watchdog");
      finish_bench();
    end
  end

  // Lockstep compare
  // The outputs are read at every falling edge. Only the first few
  // differences are printed.
  always @(negedge clk) begin
    if (rst_n && {gated_enable, gated_idle, gated_valid, gated_group, gated_coef}
                 !== {free_enable, free_idle, free_valid, free_group, free_coef}) begin
      mismatches++;
      if (mismatches <= 3) begin
        fail($sformatf("lanes differ: gated enable %b idle %b valid %b group %0d, free enable %b idle %b valid %b group %0d%s",
                       gated_enable, gated_idle, gated_valid, gated_group, free_enable, free_idle, free_valid,
                       free_group, (gated_coef !== free_coef) ? ", coefficients differ" : ""));
      end
    end
  end

  // Groups
  // Random words with a random width per chain, a receiver that hears
  // nobody in one group of four, and now and then a group of zeros.
  function automatic group_words_t random_group();
    group_words_t group;
    group = '0;
    for (int tx = 0; tx < CHAINS; tx++) begin
      int bits;
      bits = random_range(2, 15);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int part_i;
        int part_q;
        part_i = random_range(-(1 << bits), (1 << bits) - 1);
        part_q = random_range(-(1 << bits), (1 << bits) - 1);
        group = set_slot(group, tx, slot, {part_q[15:0], part_i[15:0]});
      end
      group = set_slot(group, tx, 7, {random_word() & 32'hffff_fff0} | 32'(random_range(0, 10)));
    end
    if (random_chance(25)) begin
      int receiver;
      receiver = random_range(0, CHAINS - 1);
      for (int tx = 0; tx < CHAINS; tx++) begin
        if (tx != receiver) begin
          group = set_slot(group, tx, slot_of_receiver(tx, receiver), 32'h0);
        end
      end
    end
    if (random_chance(5)) begin
      for (int tx = 0; tx < CHAINS; tx++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          group = set_slot(group, tx, slot, 32'h0);
        end
      end
    end
    return group;
  endfunction

  // The lane's result field of a chain is 72 bits wide, its upper half zero.
  function automatic logic [575:0] expected_fields(input group_words_t group, input int reference);
    /* verilator no_inline_task */
    lane_result_t result;
    logic [575:0] fields;
    result = solve_group(group, reference);
    fields = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields[72 * chain +: 36] = result[chain];
    end
    return fields;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Each group is loaded after an idle spell of random length and taken a
  // random time after its result. One group in eight meets a reset at a
  // random cycle while it is solved.
  initial begin : run
    int seed;
    int solved;
    int cut;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(longint'(seed));
    solved = 0;
    cut = 0;

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    for (int index = 0; index < GROUPS; index++) begin
      group_words_t group;
      int reference;
      int waited;
      bit reset_now;
      int reset_cycle;

      stage = $sformatf("group %0d", index);
      group = random_group();
      reference = random_range(0, CHAINS - 1);
      reset_now = random_chance(12);
      reset_cycle = random_range(1, 340);
      wait_cycles(random_range(0, 60));

      if (!gated_idle || !free_idle) begin
        fail("a lane is not idle before its load");
      end
      load = 1'b1;
      load_group = 8'(index);
      slice_data = group;
      ref_chain = 3'(reference);
      wait_cycles(1);
      load = 1'b0;
      slice_data = {64{random_word()}};

      if (reset_now) begin
        wait_cycles(reset_cycle);
        rst_n = 1'b0;
        wait_cycles(random_range(1, 4));
        rst_n = 1'b1;
        wait_cycles(1);
        cut++;
        continue;
      end

      waited = 0;
      while (!gated_valid && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (!gated_valid) begin
        fail("no result within 400 cycles");
        finish_bench();
      end
      wait_cycles(random_range(0, 20));
      if (gated_coef !== expected_fields(group, reference)) begin
        fail($sformatf("result of group %0d with reference chain %0d differs from the model", index, reference));
      end
      if (gated_group !== 8'(index)) begin
        fail($sformatf("result names group %0d, expected %0d", gated_group, index));
      end
      result_take = 1'b1;
      wait_cycles(1);
      result_take = 1'b0;
      solved++;
    end

    wait_cycles(8);
    stage = "end";
    if (solved < GROUPS / 2) begin
      fail($sformatf("only %0d groups solved", solved));
    end
    $display("%0d groups solved, %0d cut by a reset, %0d cycles in which the lanes differ", solved, cut, mismatches);
    finish_bench();
  end

endmodule
