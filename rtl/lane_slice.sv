// Operand slice of one transmitting chain: its measurements, then the entries that replace them
module lane_slice #(
  parameter logic [2:0] CHAIN = 3'd0
) (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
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

  // Entries, a gate each
  // Port A wins when both ports name this chain, so port B's slot must get no
  // edge in that cycle.
  logic [6:0] write_hit;
  logic [6:0] slot_clk;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      write_hit[slot] = (write_a || write_b) && (write_slot == 3'(slot));
    end
  end

  for (genvar slot = 0; slot < 7; slot++) begin : g_slot
    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (load || write_hit[slot] || !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    // Each slot is a register of its own, because an array written under
    // several clocks reads as a memory to the RTL check.
    logic [31:0] word;

    always_ff @(posedge slot_clk[slot]) begin
      if (load) begin
        word <= load_data[32*slot +: 32];
        top_q[4*slot+4 +: 4] <= load_data[224 + 4*slot + 4 +: 4];
      end else begin
        word <= write_data[31:0];
        top_q[4*slot+4 +: 4] <= write_data[35:32];
      end
    end

    assign slot_q[slot] = word;
  end

  // Exponent
  // Four bits with an enable of their own are not worth a gate, so the
  // exponent keeps its load multiplexer on clk.
  always_ff @(posedge clk) begin
    if (load) begin
      top_q[3:0] <= load_data[227:224];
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
