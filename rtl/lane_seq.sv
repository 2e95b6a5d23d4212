// Sequencer of the lane. After a start it issues one operation a cycle: 28
// energy pairs, 28 cross pairs and 28 normalization pairs, then an idle
// cycle and the 224 slots of four Gauss-Seidel sweeps. Each operation names
// two entries, and the operand bus reads the first on port A and the second on
// port B from the slices that hold them. Done rises for one cycle once the
// last coefficient has been written.
module lane_seq
  import lane_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [2:0] ref_chain,
  output logic       done,
  output logic       op_valid,
  output logic [1:0] op_kind,
  output logic       op_first,
  output logic       op_last,
  output logic [2:0] op_recv0,
  output logic [2:0] op_slot0,
  output logic [2:0] op_recv1,
  output logic [2:0] op_slot1,
  output logic [2:0] op_ref,
  output logic       read_valid_a,
  output logic [2:0] read_chain_a,
  output logic [2:0] read_slot_a,
  output logic       read_valid_b,
  output logic [2:0] read_chain_b,
  output logic [2:0] read_slot_b
);

  typedef enum logic [2:0] {
    IDLE,
    ENERGY,
    CROSS,
    NORM,
    GAP,
    SWEEP,
    DRAIN
  } phase_t;

  // One idle cycle after the normalization lets the last start values reach
  // the coefficient registers a cycle before the first sweep reads them. The
  // last coefficient is written eight cycles after its operation.
  localparam logic [4:0] GAP_CYCLES = 5'd0;
  localparam logic [4:0] DRAIN_CYCLES = 5'd7;

  phase_t     phase_q;
  logic [4:0] count_q;
  logic [2:0] item_recv_q;
  logic [2:0] item_slot_q;
  logic [2:0] pair_low_q;
  logic [2:0] pair_high_q;
  logic [1:0] sweep_q;
  logic [2:0] period_q;
  logic [2:0] tick_q;
  logic [2:0] ref_q;

  // Items run through the 56 entries in order, two a cycle.
  function automatic logic [5:0] next_item(input logic [2:0] recv, input logic [2:0] slot);
    if (slot == 3'd6) begin
      return {recv + 3'd1, 3'd0};
    end
    return {recv, slot + 3'd1};
  endfunction

  logic [5:0] item_second;
  logic [5:0] item_third;

  assign item_second = next_item(item_recv_q, item_slot_q);
  assign item_third = next_item(item_second[5:3], item_second[2:0]);

  // Gauss-Seidel order
  // Chain i reads the others from i+1 round to i-1, so that the chain updated
  // just before comes last. When that is i-2 because the reference sits at
  // i-1, the last two swap.
  logic [2:0] sweep_chain;
  logic [2:0] sweep_start;
  logic       swap_last;
  logic [2:0] order;
  logic [3:0] slot_sum;
  logic [2:0] sweep_slot;

  assign sweep_chain = (period_q >= ref_q) ? period_q + 3'd1 : period_q;
  assign sweep_start = (sweep_chain == 3'd7) ? 3'd0 : sweep_chain;
  assign swap_last = (sweep_chain - 3'd1) == ref_q;

  always_comb begin
    order = tick_q - 3'd1;
    if (swap_last && tick_q == 3'd6) begin
      order = 3'd6;
    end
    if (swap_last && tick_q == 3'd7) begin
      order = 3'd5;
    end
  end

  assign slot_sum = {1'b0, sweep_start} + {1'b0, order};
  assign sweep_slot = (slot_sum >= 4'd7) ? 3'(slot_sum - 4'd7) : slot_sum[2:0];

  // Next operation
  logic       issue;
  logic [1:0] kind;
  logic [2:0] recv0;
  logic [2:0] slot0;
  logic [2:0] recv1;
  logic [2:0] slot1;
  logic [2:0] sender0;
  logic [2:0] sender1;

  always_comb begin
    issue = 1'b0;
    kind = KIND_ENERGY;
    recv0 = item_recv_q;
    slot0 = item_slot_q;
    recv1 = item_second[5:3];
    slot1 = item_second[2:0];
    case (phase_q)
      ENERGY: begin
        issue = 1'b1;
      end
      NORM: begin
        issue = 1'b1;
        kind = KIND_NORM;
      end
      // pair (u, v), u < v: X(u,v) for receiver v and its conjugate for u
      CROSS: begin
        issue = 1'b1;
        kind = KIND_CROSS;
        recv0 = pair_high_q;
        slot0 = pair_low_q;
        recv1 = pair_low_q;
        slot1 = pair_high_q - 3'd1;
      end
      SWEEP: begin
        issue = (tick_q != 3'd0);
        kind = KIND_SWEEP;
        recv0 = sweep_chain;
        slot0 = sweep_slot;
        recv1 = sweep_chain;
        slot1 = sweep_slot;
      end
      default: begin
      end
    endcase
  end

  assign sender0 = sender_of(recv0, slot0);
  assign sender1 = sender_of(recv1, slot1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      read_valid_a <= 1'b0;
      read_valid_b <= 1'b0;
    end else begin
      op_valid <= issue;
      read_valid_a <= issue;
      read_valid_b <= issue && (kind != KIND_SWEEP);
    end
  end

  // Fields, read only with the valid bits
  always_ff @(posedge clk) begin
    op_kind <= kind;
    op_first <= (tick_q == 3'd1);
    op_last <= (tick_q == 3'd7);
    op_recv0 <= recv0;
    op_slot0 <= slot0;
    op_recv1 <= recv1;
    op_slot1 <= slot1;
    op_ref <= ref_q;
    read_chain_a <= sender0;
    read_slot_a <= slot_of(sender0, recv0);
    read_chain_b <= sender1;
    read_slot_b <= slot_of(sender1, recv1);
  end

  // Phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      count_q <= 5'd0;
      item_recv_q <= 3'd0;
      item_slot_q <= 3'd0;
      pair_low_q <= 3'd0;
      pair_high_q <= 3'd1;
      sweep_q <= 2'd0;
      period_q <= 3'd0;
      tick_q <= 3'd0;
      ref_q <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= ENERGY;
            count_q <= 5'd0;
            item_recv_q <= 3'd0;
            item_slot_q <= 3'd0;
            pair_low_q <= 3'd0;
            pair_high_q <= 3'd1;
            ref_q <= ref_chain;
          end
        end

        ENERGY, NORM: begin
          item_recv_q <= item_third[5:3];
          item_slot_q <= item_third[2:0];
          count_q <= count_q + 5'd1;
          if (count_q == 5'd27) begin
            count_q <= 5'd0;
            phase_q <= (phase_q == ENERGY) ? CROSS : GAP;
          end
        end

        CROSS: begin
          if (pair_high_q == 3'd7) begin
            pair_low_q <= pair_low_q + 3'd1;
            pair_high_q <= pair_low_q + 3'd2;
          end else begin
            pair_high_q <= pair_high_q + 3'd1;
          end
          if (pair_low_q == 3'd6) begin
            phase_q <= NORM;
          end
        end

        GAP: begin
          count_q <= count_q + 5'd1;
          if (count_q == GAP_CYCLES) begin
            count_q <= 5'd0;
            sweep_q <= 2'd0;
            period_q <= 3'd0;
            tick_q <= 3'd0;
            phase_q <= SWEEP;
          end
        end

        SWEEP: begin
          tick_q <= tick_q + 3'd1;
          if (tick_q == 3'd7) begin
            period_q <= (period_q == 3'd6) ? 3'd0 : period_q + 3'd1;
            if (period_q == 3'd6) begin
              sweep_q <= sweep_q + 2'd1;
              if (sweep_q == 2'd3) begin
                phase_q <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          count_q <= count_q + 5'd1;
          if (count_q == DRAIN_CYCLES) begin
            count_q <= 5'd0;
            done <= 1'b1;
            phase_q <= IDLE;
          end
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

endmodule
