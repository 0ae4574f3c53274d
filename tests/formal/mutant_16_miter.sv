// Trimmer against its mutant
module mutant_16_miter #(
  parameter int NUM_CHANNELS = 24,
  parameter int CH_W         = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic g_valid,
  input  logic [17:0] g_bytes,
  input  logic cfg_applied,
  input  logic cfg_settings,
  input  logic [CH_W-1:0] cfg_channel,
  input  logic [3:0] cfg_priority,
  input  logic cfg_credit_same,
  input  logic cfg_capped_next,
  input  logic cfg_credit_next,
  input  logic [21:0] cfg_bj_grown,
  input  logic cfg_enable,
  input  logic [5:0] cfg_lcid,
  input  logic [15:0] cfg_pbr_step,
  input  logic [19:0] cfg_bucket_size,
  input  logic [7:0] cfg_poll_pdu,
  input  logic [19:0] cfg_poll_byte,
  input  logic [NUM_CHANNELS-1:0] chan_enable,
  input  logic [NUM_CHANNELS-1:0] chan_staged,
  input  logic [NUM_CHANNELS-1:0] chan_credit,
  input  logic [NUM_CHANNELS-1:0][3:0] chan_priority,
  input  logic [5:0] load_lcid,
  input  logic load_rlc_sn18,
  input  logic [7:0] load_ring_base,
  input  logic [7:0] load_ring_size,
  input  logic [6:0] load_desc_base,
  input  logic [6:0] load_desc_size,
  input  logic [7:0] load_poll_pdu,
  input  logic [19:0] load_poll_byte,
  input  logic [20:0] load_bj,
  input  logic load_bj_capped,
  input  logic [15:0] load_pbr_step,
  input  logic [19:0] load_bucket_size,
  input  logic [9:0] load_staged,
  input  logic [2:0] load_table_count,
  input  logic [3:0][13:0] load_table_len,
  input  logic [10:0] load_head_line,
  input  logic [17:0] load_head_sn,
  input  logic [13:0] load_so,
  input  logic [9:0] load_desc_head,
  input  logic [7:0] load_poll_pdu_count,
  input  logic [19:0] load_poll_byte_count,
  input  logic pub_valid,
  input  logic [CH_W-1:0] pub_channel,
  input  logic [13:0] pub_length,
  input  logic commit_valid,
  input  logic [CH_W-1:0] commit_channel,
  input  logic fetch_accept,
  input  logic [255:0] drd_words,
  input  logic drd_words_valid,
  input  logic cmd_ready
);

  localparam int NC = NUM_CHANNELS;

  logic g_pop [2];
  logic cfg_allow [2];
  logic grant_start [2];
  logic [NUM_CHANNELS-1:0] load_select [2];
  logic leave_valid [2];
  logic [CH_W-1:0] leave_channel [2];
  logic [9:0] leave_taken [2];
  logic [15:0] leave_bytes [2];
  logic [10:0] leave_head_line [2];
  logic [17:0] leave_head_sn [2];
  logic [13:0] leave_so [2];
  logic [9:0] leave_desc_head [2];
  logic [24:0] leave_bj [2];
  logic [7:0] leave_poll_pdu_count [2];
  logic [19:0] leave_poll_byte_count [2];
  logic leave_polled [2];
  logic [17:0] leave_polled_sn [2];
  logic leave_moved [2];
  logic [2:0] leave_ahead_count [2];
  logic [4:0][13:0] leave_ahead_len [2];
  logic fetch_valid [2];
  logic [7:0] fetch_row [2];
  logic cmd_valid [2];
  logic cmd_end [2];
  logic cmd_first [2];
  logic [CH_W-1:0] cmd_channel [2];
  logic [63:0] cmd_prefix [2];
  logic [3:0] cmd_prefix_len [2];
  logic [7:0] cmd_ring_base [2];
  logic [7:0] cmd_ring_size [2];
  logic [10:0] cmd_line [2];
  logic [3:0] cmd_byte [2];
  logic [13:0] cmd_data_len [2];
  logic cmd_release [2];
  logic [10:0] cmd_release_lines [2];
  logic [17:0] cmd_pad [2];
  logic grant_done [2];

  ulpa_trimmer #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_design (
    .clk (clk),
    .rst (rst),
    .g_valid (g_valid),
    .g_bytes (g_bytes),
    .cfg_applied (cfg_applied),
    .cfg_settings (cfg_settings),
    .cfg_channel (cfg_channel),
    .cfg_priority (cfg_priority),
    .cfg_credit_same (cfg_credit_same),
    .cfg_capped_next (cfg_capped_next),
    .cfg_credit_next (cfg_credit_next),
    .cfg_bj_grown (cfg_bj_grown),
    .cfg_enable (cfg_enable),
    .cfg_lcid (cfg_lcid),
    .cfg_pbr_step (cfg_pbr_step),
    .cfg_bucket_size (cfg_bucket_size),
    .cfg_poll_pdu (cfg_poll_pdu),
    .cfg_poll_byte (cfg_poll_byte),
    .chan_enable (chan_enable),
    .chan_staged (chan_staged),
    .chan_credit (chan_credit),
    .chan_priority (chan_priority),
    .load_lcid (load_lcid),
    .load_rlc_sn18 (load_rlc_sn18),
    .load_ring_base (load_ring_base),
    .load_ring_size (load_ring_size),
    .load_desc_base (load_desc_base),
    .load_desc_size (load_desc_size),
    .load_poll_pdu (load_poll_pdu),
    .load_poll_byte (load_poll_byte),
    .load_bj (load_bj),
    .load_bj_capped (load_bj_capped),
    .load_pbr_step (load_pbr_step),
    .load_bucket_size (load_bucket_size),
    .load_staged (load_staged),
    .load_table_count (load_table_count),
    .load_table_len (load_table_len),
    .load_head_line (load_head_line),
    .load_head_sn (load_head_sn),
    .load_so (load_so),
    .load_desc_head (load_desc_head),
    .load_poll_pdu_count (load_poll_pdu_count),
    .load_poll_byte_count (load_poll_byte_count),
    .pub_valid (pub_valid),
    .pub_channel (pub_channel),
    .pub_length (pub_length),
    .commit_valid (commit_valid),
    .commit_channel (commit_channel),
    .fetch_accept (fetch_accept),
    .drd_words (drd_words),
    .drd_words_valid (drd_words_valid),
    .cmd_ready (cmd_ready),
    .g_pop (g_pop[0]),
    .cfg_allow (cfg_allow[0]),
    .grant_start (grant_start[0]),
    .load_select (load_select[0]),
    .leave_valid (leave_valid[0]),
    .leave_channel (leave_channel[0]),
    .leave_taken (leave_taken[0]),
    .leave_bytes (leave_bytes[0]),
    .leave_head_line (leave_head_line[0]),
    .leave_head_sn (leave_head_sn[0]),
    .leave_so (leave_so[0]),
    .leave_desc_head (leave_desc_head[0]),
    .leave_bj (leave_bj[0]),
    .leave_poll_pdu_count (leave_poll_pdu_count[0]),
    .leave_poll_byte_count (leave_poll_byte_count[0]),
    .leave_polled (leave_polled[0]),
    .leave_polled_sn (leave_polled_sn[0]),
    .leave_moved (leave_moved[0]),
    .leave_ahead_count (leave_ahead_count[0]),
    .leave_ahead_len (leave_ahead_len[0]),
    .fetch_valid (fetch_valid[0]),
    .fetch_row (fetch_row[0]),
    .cmd_valid (cmd_valid[0]),
    .cmd_end (cmd_end[0]),
    .cmd_first (cmd_first[0]),
    .cmd_channel (cmd_channel[0]),
    .cmd_prefix (cmd_prefix[0]),
    .cmd_prefix_len (cmd_prefix_len[0]),
    .cmd_ring_base (cmd_ring_base[0]),
    .cmd_ring_size (cmd_ring_size[0]),
    .cmd_line (cmd_line[0]),
    .cmd_byte (cmd_byte[0]),
    .cmd_data_len (cmd_data_len[0]),
    .cmd_release (cmd_release[0]),
    .cmd_release_lines (cmd_release_lines[0]),
    .cmd_pad (cmd_pad[0]),
    .grant_done (grant_done[0])
  );

  ulpa_trimmer_mutant #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_mutant (
    .clk (clk),
    .rst (rst),
    .g_valid (g_valid),
    .g_bytes (g_bytes),
    .cfg_applied (cfg_applied),
    .cfg_settings (cfg_settings),
    .cfg_channel (cfg_channel),
    .cfg_priority (cfg_priority),
    .cfg_credit_same (cfg_credit_same),
    .cfg_capped_next (cfg_capped_next),
    .cfg_credit_next (cfg_credit_next),
    .cfg_bj_grown (cfg_bj_grown),
    .cfg_enable (cfg_enable),
    .cfg_lcid (cfg_lcid),
    .cfg_pbr_step (cfg_pbr_step),
    .cfg_bucket_size (cfg_bucket_size),
    .cfg_poll_pdu (cfg_poll_pdu),
    .cfg_poll_byte (cfg_poll_byte),
    .chan_enable (chan_enable),
    .chan_staged (chan_staged),
    .chan_credit (chan_credit),
    .chan_priority (chan_priority),
    .load_lcid (load_lcid),
    .load_rlc_sn18 (load_rlc_sn18),
    .load_ring_base (load_ring_base),
    .load_ring_size (load_ring_size),
    .load_desc_base (load_desc_base),
    .load_desc_size (load_desc_size),
    .load_poll_pdu (load_poll_pdu),
    .load_poll_byte (load_poll_byte),
    .load_bj (load_bj),
    .load_bj_capped (load_bj_capped),
    .load_pbr_step (load_pbr_step),
    .load_bucket_size (load_bucket_size),
    .load_staged (load_staged),
    .load_table_count (load_table_count),
    .load_table_len (load_table_len),
    .load_head_line (load_head_line),
    .load_head_sn (load_head_sn),
    .load_so (load_so),
    .load_desc_head (load_desc_head),
    .load_poll_pdu_count (load_poll_pdu_count),
    .load_poll_byte_count (load_poll_byte_count),
    .pub_valid (pub_valid),
    .pub_channel (pub_channel),
    .pub_length (pub_length),
    .commit_valid (commit_valid),
    .commit_channel (commit_channel),
    .fetch_accept (fetch_accept),
    .drd_words (drd_words),
    .drd_words_valid (drd_words_valid),
    .cmd_ready (cmd_ready),
    .g_pop (g_pop[1]),
    .cfg_allow (cfg_allow[1]),
    .grant_start (grant_start[1]),
    .load_select (load_select[1]),
    .leave_valid (leave_valid[1]),
    .leave_channel (leave_channel[1]),
    .leave_taken (leave_taken[1]),
    .leave_bytes (leave_bytes[1]),
    .leave_head_line (leave_head_line[1]),
    .leave_head_sn (leave_head_sn[1]),
    .leave_so (leave_so[1]),
    .leave_desc_head (leave_desc_head[1]),
    .leave_bj (leave_bj[1]),
    .leave_poll_pdu_count (leave_poll_pdu_count[1]),
    .leave_poll_byte_count (leave_poll_byte_count[1]),
    .leave_polled (leave_polled[1]),
    .leave_polled_sn (leave_polled_sn[1]),
    .leave_moved (leave_moved[1]),
    .leave_ahead_count (leave_ahead_count[1]),
    .leave_ahead_len (leave_ahead_len[1]),
    .fetch_valid (fetch_valid[1]),
    .fetch_row (fetch_row[1]),
    .cmd_valid (cmd_valid[1]),
    .cmd_end (cmd_end[1]),
    .cmd_first (cmd_first[1]),
    .cmd_channel (cmd_channel[1]),
    .cmd_prefix (cmd_prefix[1]),
    .cmd_prefix_len (cmd_prefix_len[1]),
    .cmd_ring_base (cmd_ring_base[1]),
    .cmd_ring_size (cmd_ring_size[1]),
    .cmd_line (cmd_line[1]),
    .cmd_byte (cmd_byte[1]),
    .cmd_data_len (cmd_data_len[1]),
    .cmd_release (cmd_release[1]),
    .cmd_release_lines (cmd_release_lines[1]),
    .cmd_pad (cmd_pad[1]),
    .grant_done (grant_done[1])
  );

  // Start in reset
  logic past_reset = 1'b0;

  always_ff @(posedge clk) past_reset <= 1'b1;

  always_comb if (~past_reset) assume (rst);

  // The context passes an accepted fetch to the descriptor RAM, which
  // returns it three cycles later with drd_words_valid
  logic [2:0] fetch_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_sent <= '0;
    end else begin
      fetch_sent <= {fetch_sent[1:0], fetch_valid[0] & fetch_accept};
    end
  end

  always_comb if (fetch_sent[2]) assume (drd_words_valid);

  // The context's run-ahead table holds four lengths
  always_comb assume (load_table_count <= 3'd4);

`ifndef PORTS_ONLY

  // Invariants for the induction. After a reset the mutant visits with no
  // channel (early) until the first restart ends it. The visit's running
  // state that the mutant changed meanwhile stays masked by visit low until
  // the next channel's visit loads it (clean). Window entries outside the
  // known range and entries of the fetch pipe without their valid bit are
  // never read.
  logic early;
  logic clean;

  assign early = u_mutant.visit & ~u_design.visit;

  always_ff @(posedge clk) begin
    if (rst) begin
      clean <= 1'b0;
    end else if (u_design.switch_in) begin
      clean <= 1'b1;
    end
  end

  // Fetches of this visit in flight, oldest in stage 2, with the first
  // position and window entry of each, and the position after the fetches
  // from stage i on
  logic [2:0]      pending;
  logic [2:0][9:0] fetch_from;
  logic [2:0][3:0] fetch_first;
  logic [3:0][9:0] fetch_after;

  for (genvar i = 0; i < 3; i++) begin : g_pending
    logic [3:0] words;

    assign words          = u_design.fetch_pipe[i].words;
    assign pending[i]     = u_design.fetch_pipe[i].valid & (u_design.fetch_pipe[i].tag == u_design.visit_tag);
    assign fetch_from[i]  = u_design.fetch_pipe[i].to - 10'(words[0]) - 10'(words[1]) - 10'(words[2]) - 10'(words[3]);
    assign fetch_first[i] = {u_design.fetch_pipe[i].row, words[0] ? 2'd0 : words[1] ? 2'd1 : words[2] ? 2'd2 : 2'd3};
    assign fetch_after[i] = pending[i] ? u_design.fetch_pipe[i].to : fetch_after[i + 1];
  end

  assign fetch_after[3] = u_design.known;

  // Window entries of known positions from the head PDU on. Positions
  // count modulo 1024, and the window holds the last 16.
  logic [9:0]  known_ahead;
  logic [15:0] window_known;

  assign known_ahead = u_design.known - u_design.visit_taken;

  for (genvar k = 0; k < 16; k++) begin : g_window
    logic [3:0] offset;

    assign offset          = 4'(k) - {2'b00, u_design.visit_head_low} - u_design.visit_taken[3:0];
    assign window_known[k] = (known_ahead >= 10'd16) | ({6'd0, offset} < known_ahead);
  end

  always_comb begin
    if (past_reset & ~rst) begin
      assert (~u_design.visit | u_mutant.visit);
      if (early) begin
        assert (~clean);
        assert (u_design.rearm & (u_design.state == '0) & u_design.idle);
        assert (~u_design.armed_any & ~u_design.slot_valid & ~u_design.prod_ready);
        assert ((u_design.prod_mask == '0) & (u_design.round2_mask == '0) & u_design.prod_round2);
        assert (~u_design.merge_due);
        assert ((u_design.next_valid == '0) & (u_design.slot_full == '0));
        assert (~u_design.cur_valid & ~u_design.nxt_valid);

        // The mutant's visit counts publishes to channel 0 and takes their
        // lengths directly, until 16 are ahead, so it never fetches
        assert (u_mutant.fetch_pos <= 10'd16);
        assert (u_mutant.fetch_ahead == 5'(u_mutant.fetch_pos));
        assert (u_mutant.known == u_mutant.fetch_pos);
        assert ((u_mutant.visit_staged == u_mutant.fetch_pos) | u_mutant.fetch_ahead[4]);
      end
      if (~clean) begin
        assert (~u_design.cur_valid & ~u_design.nxt_valid);
        if (~early) assert (~u_mutant.visit & ~u_mutant.cur_valid & ~u_mutant.nxt_valid);
      end else begin
        assert (u_design.visit == u_mutant.visit);
        assert (u_design.visit_staged == u_mutant.visit_staged);
        assert (u_design.visit_left == u_mutant.visit_left);
        assert (u_design.known == u_mutant.known);
        assert (u_design.fetch_pos == u_mutant.fetch_pos);
        assert (u_design.fetch_rel == u_mutant.fetch_rel);
        assert (u_design.fetch_ahead == u_mutant.fetch_ahead);
        assert (u_design.head_pos == u_mutant.head_pos);
        assert (u_design.read_pos == u_mutant.read_pos);
        assert (u_design.read_slot == u_mutant.read_slot);
        assert (u_design.cur_valid == u_mutant.cur_valid);
        assert (u_design.nxt_valid == u_mutant.nxt_valid);
        assert (u_design.read_known == u_mutant.read_known);
        assert (u_design.read_cut_head == u_mutant.read_cut_head);
        // The queue reads read_in_flight only with a return in stage 2
        if (u_design.fetch_pipe[2].valid) assert (u_design.read_in_flight == u_mutant.read_in_flight);
        if (u_design.cur_valid) assert (u_design.cur == u_mutant.cur);
        if (u_design.nxt_valid) assert (u_design.nxt == u_mutant.nxt);
        if (u_design.cur_valid) assert (u_design.margin == u_mutant.margin);
        // Fields that a settings packet rewrites in the visit, which the
        // mutant's early visit of channel 0 may take too
        assert (u_design.visit_lcid == u_mutant.visit_lcid);
        assert (u_design.visit_poll_pdu_last == u_mutant.visit_poll_pdu_last);
        assert (u_design.visit_poll_pdu_on == u_mutant.visit_poll_pdu_on);
        assert (u_design.visit_poll_byte == u_mutant.visit_poll_byte);
        assert (u_design.visit_bj == u_mutant.visit_bj);
        assert (u_design.visit_poll_room == u_mutant.visit_poll_room);
        assert (u_design.visit_poll_limit == u_mutant.visit_poll_limit);
        // Every window entry of a known position holds the same length
        for (int k = 0; k < 16; k++) begin
          if (window_known[k]) begin
            assert (u_design.window[k] == u_mutant.window[k]);
          end
        end
      end
      assert (u_design.state != 2'd3);
      assert ((u_design.slot_queue[0].table_count <= 3'd4) & (u_design.slot_queue[1].table_count <= 3'd4));

      // The queue reads the window entry of read_pos, and its flags follow
      // read_pos, known and the fetch in flight
      if (u_design.visit) begin
        assert (u_design.read_slot == 16'd1 << 4'({2'b00, u_design.visit_head_low} + u_design.read_pos[3:0]));
        assert (u_design.read_known == (u_design.known > u_design.read_pos));
        assert (u_design.head_pos == u_design.visit_taken);
        assert (u_design.read_pos == u_design.head_pos + 10'(u_design.cur_valid) + 10'(u_design.nxt_valid)
                + 10'(~u_design.cur_valid & (u_design.head_pos == '0) & (u_design.visit_so != '0)));
        assert ((u_design.fetch_ahead <= 5'd16) & ({5'd0, u_design.fetch_ahead} == 10'(u_design.fetch_pos - u_design.visit_taken)));
        assert (known_ahead <= 10'd16);
        if (u_design.cur_valid) assert (10'(u_design.known - u_design.head_pos - 10'd1) < 10'd16);
        if (u_design.nxt_valid) assert (10'(u_design.known - u_design.head_pos - 10'd2) < 10'd15);
        assert (u_design.fetch_rel[1:0] == u_design.visit_head_low + u_design.fetch_pos[1:0]);
      end

      // Fetches in flight follow on from known, in order, up to fetch_pos
      if (u_design.visit) begin
        for (int i = 0; i < 3; i++) begin
          if (pending[i]) begin
            assert (fetch_sent[i]);
            assert (fetch_from[i] == fetch_after[i + 1]);
            assert (fetch_first[i] == 4'({2'b00, u_design.visit_head_low} + fetch_from[i][3:0]));
          end
        end
        assert (u_design.fetch_pos == fetch_after[0]);
      end
      // A fetch's tag trails the visit's by at most one change a cycle, so
      // a fetch of an earlier visit never matches the tag of this one
      if (u_design.fetch_pipe[0].valid) assert (2'(u_design.visit_tag - u_design.fetch_pipe[0].tag) <= 2'd1);
      if (u_design.fetch_pipe[1].valid) assert (2'(u_design.visit_tag - u_design.fetch_pipe[1].tag) <= 2'd2);
      for (int i = 0; i < 3; i++) begin
        if (u_design.fetch_pipe[i].valid) begin
          assert (u_design.fetch_pipe[i].words inside {4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011,
                                                       4'b0110, 4'b1100, 4'b0111, 4'b1110, 4'b1111});
        end
        if (~clean) assert (~u_design.fetch_pipe[i].valid);
        assert (u_design.fetch_pipe[i].valid == u_mutant.fetch_pipe[i].valid);
        if (u_design.fetch_pipe[i].valid) assert (u_design.fetch_pipe[i] == u_mutant.fetch_pipe[i]);
      end
    end
  end

  // Every other register equal, listed from the RTL at run time
  always_comb begin
    if (past_reset) begin
`include "mutant_16_state.svh"
    end
  end

`endif

  // Ports. Status takes the hand-off only with leave_valid, and the context
  // reads the copies that status makes in every cycle only at the commit
  // that follows, so the leave_* values count only in that cycle. Lengths
  // at or above leave_ahead_count go only to run-ahead slots beyond the
  // table count, which the trimmer loads into window entries it does not
  // know yet, so they are never read. The
  // context passes fetch_row to the descriptor RAM only with fetch_valid.
  always_comb begin
    if (past_reset) begin
      assert (g_pop[0] == g_pop[1]);
      assert (cfg_allow[0] == cfg_allow[1]);
      assert (grant_start[0] == grant_start[1]);
      assert (load_select[0] == load_select[1]);
      assert (leave_valid[0] == leave_valid[1]);
      if (leave_valid[0]) assert (leave_channel[0] == leave_channel[1]);
      if (leave_valid[0]) assert (leave_taken[0] == leave_taken[1]);
      if (leave_valid[0]) assert (leave_bytes[0] == leave_bytes[1]);
      if (leave_valid[0]) assert (leave_head_line[0] == leave_head_line[1]);
      if (leave_valid[0]) assert (leave_head_sn[0] == leave_head_sn[1]);
      if (leave_valid[0]) assert (leave_so[0] == leave_so[1]);
      if (leave_valid[0]) assert (leave_desc_head[0] == leave_desc_head[1]);
      if (leave_valid[0]) assert (leave_bj[0] == leave_bj[1]);
      if (leave_valid[0]) assert (leave_poll_pdu_count[0] == leave_poll_pdu_count[1]);
      if (leave_valid[0]) assert (leave_poll_byte_count[0] == leave_poll_byte_count[1]);
      if (leave_valid[0]) assert (leave_polled[0] == leave_polled[1]);
      if (leave_valid[0]) assert (leave_polled_sn[0] == leave_polled_sn[1]);
      if (leave_valid[0]) assert (leave_moved[0] == leave_moved[1]);
      if (leave_valid[0]) assert (leave_ahead_count[0] == leave_ahead_count[1]);
      for (int j = 0; j < 5; j++) begin
        if (leave_valid[0] & (3'(j) < leave_ahead_count[0])) assert (leave_ahead_len[0][j] == leave_ahead_len[1][j]);
      end
      assert (fetch_valid[0] == fetch_valid[1]);
      if (fetch_valid[0]) assert (fetch_row[0] == fetch_row[1]);
      assert (cmd_valid[0] == cmd_valid[1]);
      assert (cmd_end[0] == cmd_end[1]);
      assert (cmd_first[0] == cmd_first[1]);
      assert (cmd_channel[0] == cmd_channel[1]);
      assert (cmd_prefix[0] == cmd_prefix[1]);
      assert (cmd_prefix_len[0] == cmd_prefix_len[1]);
      assert (cmd_ring_base[0] == cmd_ring_base[1]);
      assert (cmd_ring_size[0] == cmd_ring_size[1]);
      assert (cmd_line[0] == cmd_line[1]);
      assert (cmd_byte[0] == cmd_byte[1]);
      assert (cmd_data_len[0] == cmd_data_len[1]);
      assert (cmd_release[0] == cmd_release[1]);
      assert (cmd_release_lines[0] == cmd_release_lines[1]);
      assert (cmd_pad[0] == cmd_pad[1]);
      assert (grant_done[0] == grant_done[1]);
    end
  end

endmodule
