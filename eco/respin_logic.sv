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
  input  logic            rst,
  input  logic [1:0]      next_valid,
  input  logic            next_head_dead,
  input  logic            next_same,
  input  logic            next_round2,
  input  logic [CH_W-1:0] next_channel_1,
  input  logic            next_round2_1,
  input  logic [CH_W-1:0] visit_channel,
  input  logic            visit_round2,
  input  logic [1:0]      slot_full,
  input  logic            take,
  input  logic            more,
  input  logic            bj_left,
  input  logic            load_go,
  input  logic            restart,
  input  logic            finish_exit,
  input  logic            choice_valid,
  input  logic            prod_push,
  output logic            cont_ok,
  output logic            cont_in,
  output logic            next_pop,
  output logic            next_valid_0
);

  logic past_dead;
  logic cont_skip;

  assign past_dead = SKIP & next_head_dead & next_valid[1] & next_round2_1
                   & (next_channel_1 == visit_channel);
  assign cont_ok   = ((next_valid[0] & next_same & next_round2) | past_dead)
                   & ~visit_round2 & (slot_full == '0);
  assign cont_in   = take & more & ~visit_round2 & ~bj_left & cont_ok;
  assign next_pop  = load_go | cont_in | (next_head_dead & ~restart);
  assign cont_skip = SKIP & cont_in & next_head_dead;

  // The read queue's head valid bit
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_0 <= 1'b0;
    end else if (restart) begin
      next_valid_0 <= choice_valid;
    end else if (finish_exit) begin
      next_valid_0 <= 1'b0;
    end else if (next_pop) begin
      next_valid_0 <= (next_valid[1] & ~cont_skip) | prod_push;
    end else if (prod_push & ~next_valid[0]) begin
      next_valid_0 <= 1'b1;
    end
  end

endmodule

module switch_cut_rest_logic #(
  parameter bit ROOM = 1'b1
) (
  input  logic clk,
  input  logic next_valid_0,
  input  logic next_head_dead,
  input  logic slot_full_1,
  input  logic slot_pop,
  input  logic next_hazard,
  input  logic restart,
  input  logic cont_in,
  output logic load_go,
  output logic next_pop
);

  assign load_go  = next_valid_0 & ~next_head_dead & (~slot_full_1 | (ROOM & slot_pop)) & ~next_hazard & ~restart;
  assign next_pop = load_go | cont_in | (next_head_dead & ~restart);

endmodule
