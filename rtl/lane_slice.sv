// Operand slice of one transmitting chain: its measurements, then the entries that replace them
module lane_slice #(
  parameter logic [2:0] CHAIN = 3'd0
) (
  input  logic         slice_clk,
  input  logic         core_clk,
  input  logic         load,
  input  logic [255:0] load_data,
  input  logic         write_valid,
  input  logic [2:0]   write_chain_a,
  input  logic [2:0]   write_slot_a,
  input  logic [35:0]  write_data_a,
  input  logic [2:0]   write_chain_b,
  input  logic [2:0]   write_slot_b,
  input  logic [35:0]  write_data_b,
  input  logic         read_valid_a,
  input  logic [2:0]   read_chain_a,
  input  logic [2:0]   read_slot_a,
  input  logic         read_valid_b,
  input  logic [2:0]   read_chain_b,
  input  logic [2:0]   read_slot_b,
  output logic [35:0]  word_a,
  output logic [35:0]  word_b,
  output logic [3:0]   exponent
);

  // Slot k holds h(CHAIN, r) and later the 36-bit entry that replaces it,
  // whose top four bits sit in bits 4k+7 to 4k+4 of slot 7. Bits 3:0 of
  // slot 7 are the exponent.
  logic [31:0] slot_q [7];
  logic [31:0] top_q;

  // Writes
  logic        write_a;
  logic        write_b;
  logic [2:0]  write_slot;
  logic [35:0] write_data;

  assign write_a = write_valid && (write_chain_a == CHAIN);
  assign write_b = write_valid && (write_chain_b == CHAIN);
  assign write_slot = write_a ? write_slot_a : write_slot_b;
  assign write_data = write_a ? write_data_a : write_data_b;

  // One-hot choice of load, write and hold for each slot
  logic [6:0] write_here;
  logic [6:0] hold_here;
  logic [7:0] top_write;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      write_here[slot] = !load && (write_a || write_b) && (write_slot == 3'(slot));
      hold_here[slot] = !load && !write_here[slot];
    end
  end

  assign top_write = {write_here, 1'b0};

  always_ff @(posedge slice_clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      slot_q[slot] <= ({32{load}} & load_data[32*slot +: 32]) | ({32{write_here[slot]}} & write_data[31:0])
                      | ({32{hold_here[slot]}} & slot_q[slot]);
    end
    for (int nibble = 0; nibble < 8; nibble++) begin
      top_q[4*nibble +: 4] <= ({4{load}} & load_data[224 + 4*nibble +: 4])
                              | ({4{top_write[nibble]}} & write_data[35:32])
                              | ({4{!load && !top_write[nibble]}} & top_q[4*nibble +: 4]);
    end
  end

  // Reads
  // Slot 7 is not a measurement and reads as zero, so that a three-bit slot
  // number always selects a defined word.
  logic        read_a;
  logic        read_b;
  logic [2:0]  read_slot;
  logic [35:0] entry_word [8];
  logic [35:0] word_q;
  logic        on_a_q;
  logic        on_b_q;

  assign read_a = read_valid_a && (read_chain_a == CHAIN);
  assign read_b = read_valid_b && (read_chain_b == CHAIN);
  assign read_slot = read_a ? read_slot_a : read_slot_b;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      entry_word[slot] = {top_q[4*slot+4 +: 4], slot_q[slot]};
    end
    entry_word[7] = 36'd0;
  end

  always_ff @(posedge core_clk) begin
    word_q <= entry_word[read_slot];
    on_a_q <= read_a;
    on_b_q <= read_b;
  end

  assign word_a = on_a_q ? word_q : 36'd0;
  assign word_b = on_b_q ? word_q : 36'd0;
  assign exponent = top_q[3:0];

endmodule
