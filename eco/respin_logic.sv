// The logic of each respin change alone, with the registered terms that it
// reads as inputs. Synthesized on their own, base and patched, these count
// the cells of the change apart from the rest of its unit.

module padding_rule_logic #(
  parameter int DATA_BYTES = 8
) (
  input  logic        clk,
  input  logic [17:0] r_in,
  input  logic [2:0]  header,
  output logic        cut_fits
);

  assign cut_fits = r_in >= {15'd0, header} + 18'(2 + DATA_BYTES);

endmodule

module underrun_flag_logic #(
  parameter bit FLAG   = 1'b1,
  parameter int BEAT_W = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              first_credit_valid,
  input  logic              first_credit_staged,
  input  logic              beat_taken,
  input  logic [BEAT_W-1:0] beat,
  input  logic              base_bit,
  output logic              status_bit
);

  logic underrun;
  logic underrun_flag;

  assign underrun = start & first_credit_valid & ~first_credit_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_flag <= 1'b0;
    end else if (underrun) begin
      underrun_flag <= 1'b1;
    end else if (beat_taken & (beat == BEAT_W'(1))) begin
      underrun_flag <= 1'b0;
    end
  end

  // Bit 32 of a status beat, which reads 0 in beat 1 of the base
  assign status_bit = (FLAG & (beat == BEAT_W'(1))) ? underrun_flag : base_bit;

endmodule

module publish_margin_stop_logic #(
  parameter bit FIX  = 1'b1,
  parameter int CH_W = 5
) (
  input  logic            clk,
  input  logic            start,
  input  logic            first_credit_valid,
  input  logic            first_credit_staged,
  input  logic [CH_W-1:0] first_credit,
  input  logic            visit,
  input  logic            visit_round2,
  input  logic [CH_W-1:0] visit_rank,
  output logic            underrun
);

  // The base is the flag's own term, from the latest snapshot
  assign underrun = FIX ? start & first_credit_valid
                          & ~(visit & ~visit_round2 & (visit_rank == first_credit))
                        : start & first_credit_valid & ~first_credit_staged;

endmodule

module return_count_logic #(
  parameter bit KEEP = 1'b1
) (
  input  logic       clk,
  input  logic [2:0] table_count_fetched,
  input  logic [2:0] table_count_now,
  output logic [2:0] table_count_return
);

  // The larger of the fetch's count and the one that a hand-back set
  assign table_count_return = (KEEP && (table_count_now > table_count_fetched)) ? table_count_now
                            : table_count_fetched;

endmodule

module round_two_return_logic #(
  parameter bit SKIP = 1'b1,
  parameter int CH_W = 5
) (
  input  logic            clk,
  input  logic            cont_ok_base,
  input  logic            cont_in_base,
  input  logic            next_head_dead,
  input  logic [1:0]      next_valid,
  input  logic            next_round2_1,
  input  logic [CH_W-1:0] next_channel_1,
  input  logic [CH_W-1:0] visit_channel,
  input  logic            visit_round2,
  input  logic [1:0]      slot_full,
  input  logic            take,
  input  logic            more,
  input  logic            bj_left,
  input  logic            restart,
  input  logic            prod_push,
  input  logic            next_valid_0_base,
  output logic            cont_ok,
  output logic            next_valid_0_next
);

  // The base's cont_ok and cont_in, and the next state of the queue's head
  // valid bit, widened by the dead head's skip
  logic past_dead;
  logic cont_in;
  logic cont_skip;

  assign past_dead = SKIP & next_head_dead & next_valid[1] & next_round2_1
                   & (next_channel_1 == visit_channel) & ~visit_round2 & (slot_full == '0);
  assign cont_ok   = cont_ok_base | past_dead;
  assign cont_in   = cont_in_base | (take & more & ~visit_round2 & ~bj_left & past_dead);
  assign cont_skip = cont_in & next_head_dead;

  // A pop with the skip leaves the head valid only with a new push
  assign next_valid_0_next = next_valid_0_base & ~(cont_skip & ~prod_push & ~restart);

endmodule

module switch_cut_rest_logic #(
  parameter bit ROOM = 1'b1
) (
  input  logic clk,
  input  logic next_valid_0,
  input  logic slot_full_1,
  input  logic slot_pop,
  output logic head_room
);

  // A queued read with room in the read queue, or with the room that a pop
  // of a full queue leaves; load_go adds the head's other terms
  assign head_room = next_valid_0 & (~slot_full_1 | (ROOM & slot_pop));

endmodule
