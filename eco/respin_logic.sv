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

module grant_marks_logic #(
  parameter bit FIX = 1'b1
) (
  input  logic       clk,
  input  logic       mark_write_base,
  input  logic [2:0] write_count,
  input  logic [2:0] read_gray_sync,
  input  logic       entry_mark_0,
  input  logic       entry_mark_1,
  input  logic       entry_mark_2,
  input  logic       entry_mark_3,
  output logic       mark_write
);

  // An entry is occupied when its writes and its reads differ in parity
  logic [2:0] read_sync_count;
  logic [3:0] occupied;
  logic [3:0] entry_mark;
  logic       mark_waiting;

  assign read_sync_count = {read_gray_sync[2], read_gray_sync[2] ^ read_gray_sync[1],
                            read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};
  assign entry_mark      = {entry_mark_3, entry_mark_2, entry_mark_1, entry_mark_0};

  for (genvar i = 0; i < 4; i++) begin : g_occupied
    assign occupied[i] = write_count[2] ^ (write_count[1:0] > 2'(i))
                       ^ read_sync_count[2] ^ (read_sync_count[1:0] > 2'(i));
  end

  assign mark_waiting = |(occupied & entry_mark);

  // The base writes a count whatever the FIFO holds
  assign mark_write = mark_write_base & ~(FIX & mark_waiting);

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

module handback_in_flight_logic #(
  parameter bit HANDBACK = 1'b1,
  parameter int CH_W     = 5
) (
  input  logic            clk,
  input  logic            rst,

  // Trimmer
  input  logic            leave_valid,
  input  logic            restart,
  input  logic            finish_exit,
  input  logic            switch_in,
  input  logic [CH_W-1:0] leave_channel,
  input  logic [1:0]      visit_tag,
  input  logic            pipe_valid,
  input  logic [1:0]      pipe_tag,
  input  logic [3:0]      pipe_words,
  input  logic            drd_words_valid,

  // Context
  input  logic            commit_valid,
  input  logic [1:0]      commit_head_low,
  input  logic [2:0]      commit_ahead_table,
  input  logic            table_busy,
  input  logic            table_go,
  input  logic [CH_W-1:0] pick_channel,
  input  logic            fetch_return,
  input  logic [3:0]      fetch_fill,
  input  logic [2:0]      fetch_count_return,
  output logic [CH_W-1:0] table_channel,
  output logic            table_return,
  output logic [3:0]      table_fill,
  output logic [2:0]      table_count_return
);

  // The table engine's channel, steered at a hand-off while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      table_channel <= '0;
    end else if (table_go) begin
      table_channel <= pick_channel;
    end else if (HANDBACK & leave_valid & ~table_busy) begin
      table_channel <= leave_channel;
    end
  end

  if (HANDBACK) begin : g_handback
    // Trimmer: returns of the visit that left last
    logic handback_live;
    logic handback_return;

    always_ff @(posedge clk) begin
      if (rst) begin
        handback_live <= 1'b0;
      end else begin
        handback_live <= leave_valid | (handback_live & ~(restart | finish_exit | switch_in));
      end
    end

    assign handback_return = pipe_valid & drd_words_valid & handback_live & (pipe_tag + 2'd1 == visit_tag);

    // Context: open slots and the returns that fill them
    logic       handback_active;
    logic       handback_hit;
    logic [3:0] handback_open;
    logic [3:0] handback_open_now;
    logic [3:0] handback_open_next;
    logic [3:0] handback_fill;
    logic [2:0] handback_count;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] position;
        position             = 2'(k) - commit_head_low;
        handback_open_now[k] = commit_valid ? ({1'b0, position} >= commit_ahead_table) : handback_open[k];
      end
    end

    assign handback_fill      = pipe_words & handback_open_now;
    assign handback_hit       = handback_active & handback_return;
    assign handback_open_next = handback_open_now & ~(handback_hit ? handback_fill : 4'd0);
    assign handback_count     = 3'd4 - 3'(handback_open_next[0]) - 3'(handback_open_next[1])
                              - 3'(handback_open_next[2]) - 3'(handback_open_next[3]);

    always_ff @(posedge clk) begin
      if (rst) begin
        handback_active <= 1'b0;
        handback_open   <= '0;
      end else begin
        handback_active <= leave_valid ? ~table_busy & ~table_go : handback_active & ~table_go;
        handback_open   <= handback_open_next;
      end
    end

    assign table_return       = fetch_return | handback_hit;
    assign table_count_return = handback_hit ? handback_count : fetch_count_return;
    assign table_fill         = handback_hit ? handback_fill : fetch_fill;
  end else begin : g_base
    assign table_return       = fetch_return;
    assign table_count_return = fetch_count_return;
    assign table_fill         = fetch_fill;
  end

endmodule

module read_table_logic #(
  parameter bit TABLE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  slot_pop,
  input  logic                  push,
  input  logic [1:0]            slot_full,
  input  logic [1:0]            pub_slot,
  input  logic                  pub_load,
  input  logic [13:0]           seen_length,
  input  logic [1:0][1:0]       head_low,
  input  logic [9:0]            load_staged,
  input  logic [2:0]            load_table_count,
  input  logic [3:0][13:0]      load_table_len,
  input  logic [13:0]           load_head_len,
  input  logic [13:0]           load_second_len,
  input  logic [1:0]            load_head_low,
  output logic [1:0][9:0]       staged,
  output logic [1:0][2:0]       table_count,
  output logic [1:0][3:0][13:0] table_len,
  output logic [1:0][13:0]      head_len,
  output logic [1:0][13:0]      second_len
);

  typedef struct packed {
    logic [9:0]       staged;
    logic [2:0]       table_count;
    logic [3:0][13:0] table_len;
    logic [13:0]      head_len;
    logic [13:0]      second_len;
  } read_t;

  function automatic read_t table_add(input read_t read, input logic [1:0] low, input logic [13:0] length);
    read_t added;
    added = read;
    added.table_len[2'(low + read.table_count[1:0])] = length;
    if (read.table_count == 3'd0) begin
      added.head_len = length;
    end
    if (read.table_count == 3'd1) begin
      added.second_len = length;
    end
    added.table_count = read.table_count + 3'd1;
    return added;
  endfunction

  read_t [1:0] queue;
  read_t       load_read;
  logic  [1:0] pub_table;
  logic        pub_load_table;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign pub_table[i]   = TABLE && pub_slot[i] && !queue[i].table_count[2]
                            && (queue[i].staged == {7'd0, queue[i].table_count});
    assign staged[i]      = queue[i].staged;
    assign table_count[i] = queue[i].table_count;
    assign table_len[i]   = queue[i].table_len;
    assign head_len[i]    = queue[i].head_len;
    assign second_len[i]  = queue[i].second_len;
  end

  assign pub_load_table = TABLE && pub_load && !load_table_count[2]
                          && (load_staged == {7'd0, load_table_count});

  always_comb begin
    load_read.staged      = load_staged + (pub_load ? 10'd1 : 10'd0);
    load_read.table_count = load_table_count;
    load_read.table_len   = load_table_len;
    load_read.head_len    = load_head_len;
    load_read.second_len  = load_second_len;
    if (pub_load_table) begin
      load_read = table_add(load_read, load_head_low, seen_length);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
    end else if (!clear) begin
      read_t oldest;
      read_t held;
      oldest = pub_table[0] ? table_add(queue[0], head_low[0], seen_length) : queue[0];
      oldest.staged = oldest.staged + (pub_slot[0] ? 10'd1 : 10'd0);
      held = pub_table[1] ? table_add(queue[1], head_low[1], seen_length) : queue[1];
      held.staged = held.staged + (pub_slot[1] ? 10'd1 : 10'd0);
      if (slot_pop) begin
        if (slot_full[1]) begin
          queue[0] <= held;
          queue[1] <= load_read;
        end else begin
          queue[0] <= load_read;
        end
      end else begin
        queue[0] <= oldest;
        queue[1] <= held;
        if (push & slot_full[0]) begin
          queue[1] <= load_read;
        end else if (push) begin
          queue[0] <= load_read;
        end
      end
    end
  end

endmodule

module credit_release_logic #(
  parameter bit FIX = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] counter_lines,
  input  logic [10:0] counter_descs,
  input  logic [10:0] alloc_step,
  input  logic        view_pending,
  input  logic        view_own,
  input  logic        view_late,
  input  logic        view_kept,
  input  logic        tail_over,
  input  logic [10:0] lines_short,
  input  logic [10:0] lines_long,
  output logic [11:0] seen_free_lines,
  output logic [10:0] seen_free_descs
);

  logic [11:0] view_free_lines;
  logic [10:0] view_free_descs;
  logic [11:0] base_lines;
  logic [10:0] base_descs;
  logic [12:0] room_short;
  logic [12:0] room_long;
  logic [11:0] after_free_lines;
  logic [10:0] after_free_descs;

  // Context view and ingress sums after an allocation
  if (FIX) begin : counters
    assign view_free_lines = view_late ? counter_lines - {1'b0, alloc_step} : counter_lines;
    assign view_free_descs = view_late ? counter_descs - 11'd1 : counter_descs;
    assign base_lines      = view_free_lines;
    assign base_descs      = view_free_descs;
  end else begin : sums
    logic [11:0] registered_lines;
    logic [10:0] registered_descs;

    always_ff @(posedge clk) begin
      if (rst) begin
        registered_lines <= '0;
        registered_descs <= '0;
      end else begin
        registered_lines <= view_free_lines;
        registered_descs <= view_free_descs;
      end
    end

    assign view_free_lines = view_pending ? registered_lines - {1'b0, alloc_step} : counter_lines;
    assign view_free_descs = view_pending ? registered_descs - 11'd1 : counter_descs;
    assign base_lines      = seen_free_lines;
    assign base_descs      = seen_free_descs;
  end

  assign room_short       = {1'b0, base_lines} - {2'b00, lines_short};
  assign room_long        = {1'b0, base_lines} - {2'b00, lines_long};
  assign after_free_lines = tail_over ? room_long[11:0] : room_short[11:0];
  assign after_free_descs = base_descs - 11'd1;

  // Registered view of ingress
  if (FIX) begin : taken
    always_ff @(posedge clk) begin
      if (rst) begin
        seen_free_lines <= '0;
        seen_free_descs <= '0;
      end else begin
        seen_free_lines <= view_own ? after_free_lines : view_free_lines;
        seen_free_descs <= view_own ? after_free_descs : view_free_descs;
      end
    end
  end else begin : chosen
    logic [11:0] after_free_lines_q;
    logic [10:0] after_free_descs_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        after_free_lines_q <= '0;
        after_free_descs_q <= '0;
        seen_free_lines    <= '0;
        seen_free_descs    <= '0;
      end else begin
        after_free_lines_q <= after_free_lines;
        after_free_descs_q <= after_free_descs;
        if (view_own) begin
          seen_free_lines <= after_free_lines;
          seen_free_descs <= after_free_descs;
        end else if (view_late) begin
          seen_free_lines <= after_free_lines_q;
          seen_free_descs <= after_free_descs_q;
        end else if (~view_kept) begin
          seen_free_lines <= view_free_lines;
          seen_free_descs <= view_free_descs;
        end
      end
    end
  end

endmodule

module release_window_logic #(
  parameter bit FIX  = 1'b1,
  parameter int CH_W = 5
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rel_valid,
  input  logic [CH_W-1:0] rel_channel,
  input  logic [CH_W-1:0] p0_channel_next,
  input  logic [10:0]     rel_step,
  input  logic            view_own,
  input  logic            view_late,
  input  logic [11:0]     after_free_lines_q,
  input  logic [10:0]     after_free_descs_q,
  input  logic [11:0]     alloc_free_lines_next,
  input  logic [10:0]     alloc_free_descs_next,
  input  logic [11:0]     chosen_free_lines,
  input  logic [10:0]     chosen_free_descs,
  output logic [11:0]     late_free_lines,
  output logic [10:0]     late_free_descs,
  output logic [11:0]     seen_free_lines_next,
  output logic [10:0]     seen_free_descs_next
);

  // The selection of the seen free counts stays. Its input after an
  // allocation of the cycle before moves to the context's counts for that
  // allocation, and its output gets the release of the viewed channel in
  // the cycle before, except where those counts are taken.
  if (FIX) begin : window
    logic rel_hit;
    logic add;

    always_ff @(posedge clk) begin
      if (rst) begin
        rel_hit <= 1'b0;
      end else begin
        rel_hit <= rel_valid & (rel_channel == p0_channel_next);
      end
    end

    assign add                  = rel_hit & ~(view_late & ~view_own);
    assign late_free_lines      = alloc_free_lines_next;
    assign late_free_descs      = alloc_free_descs_next;
    assign seen_free_lines_next = chosen_free_lines + (add ? {1'b0, rel_step} : 12'd0);
    assign seen_free_descs_next = chosen_free_descs + {10'd0, add};
  end else begin : carried
    assign late_free_lines      = after_free_lines_q;
    assign late_free_descs      = after_free_descs_q;
    assign seen_free_lines_next = chosen_free_lines;
    assign seen_free_descs_next = chosen_free_descs;
  end

endmodule

module priority_rerank_logic #(
  parameter bit MOVE         = 1'b1,
  parameter int NUM_CHANNELS = 24,
  parameter int CH_W         = 5
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 set_priority_old_diff,
  input  logic [CH_W-1:0]                      set_channel,
  input  logic [NUM_CHANNELS-1:0][3:0]         chan_priority,
  input  logic                                 cfg_applied,
  input  logic                                 finish_exit,
  input  logic                                 restart,
  output logic [NUM_CHANNELS-1:0][CH_W-1:0]    order,
  output logic                                 sort_busy,
  output logic                                 rearm,
  output logic [2:0]                           rearm_wait
);

  localparam int NC = NUM_CHANNELS;

  // Context: the change and, for a move, its channel
  logic            priority_changed;
  logic [CH_W-1:0] priority_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_changed <= 1'b0;
    end else begin
      priority_changed <= set_priority_old_diff;
    end
  end

  // Trimmer: key, count and write, as both revisions have them
  logic                    sort_key_valid;
  logic [CH_W-1:0]         sort_key_channel;
  logic [3:0]              sort_key;
  logic                    sort_load;
  logic [CH_W-1:0]         sort_load_channel;
  logic [NC-1:0]           sort_less;
  logic [CH_W:0]           sort_rank;
  logic                    sort_store;
  logic [CH_W-1:0]         sort_store_channel;
  logic                    key_next;
  logic [CH_W-1:0]         key_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_key_valid    <= 1'b0;
      sort_key_channel  <= '0;
      sort_key          <= '0;
      sort_load         <= 1'b0;
      sort_load_channel <= '0;
      sort_less         <= '0;
      sort_store        <= 1'b0;
      sort_store_channel <= '0;
    end else begin
      sort_key_valid    <= key_next;
      sort_key_channel  <= key_channel;
      sort_key          <= chan_priority[key_channel];
      sort_load         <= sort_key_valid & (MOVE | ~priority_changed);
      sort_load_channel <= sort_key_channel;
      for (int d = 0; d < NC; d++) begin
        sort_less[d] <= (chan_priority[d] < sort_key)
                      | ((chan_priority[d] == sort_key) & (CH_W'(d) < sort_key_channel));
      end
      sort_store         <= sort_load;
      sort_store_channel <= sort_load_channel;
    end
  end

  always_comb begin
    sort_rank = '0;
    for (int d = 0; d < NC; d++) begin
      sort_rank = sort_rank + (CH_W+1)'(sort_less[d]);
    end
  end

  if (MOVE) begin : g_move
    // One channel moves, and the entries between its old and new rank shift
    logic [NC-1:0][CH_W-1:0] order_above;
    logic [NC-1:0][CH_W-1:0] order_below;
    logic [NC-1:0]           sort_old_at;
    logic [NC-1:0]           sort_old_from;
    logic [NC-1:0]           sort_new_from;
    logic [NC-1:0]           sort_at;
    logic [NC-1:0]           sort_pull;
    logic [NC-1:0]           sort_push;

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_channel <= '0;
      end else begin
        priority_channel <= set_channel;
      end
    end

    assign key_next    = priority_changed;
    assign key_channel = priority_channel;

    always_ff @(posedge clk) begin
      if (rst) begin
        sort_old_at   <= '0;
        sort_new_from <= '0;
      end else begin
        for (int r = 0; r < NC; r++) begin
          sort_old_at[r]   <= order[r] == sort_load_channel;
          sort_new_from[r] <= sort_rank <= (CH_W+1)'(r);
        end
      end
    end

    always_comb begin
      sort_old_from = sort_old_at;
      for (int step = 1; step < NC; step = step * 2) begin
        sort_old_from = sort_old_from | (sort_old_from << step);
      end
    end

    assign order_above = order >> CH_W;
    assign order_below = order << CH_W;
    assign sort_at     = sort_new_from & ~(sort_new_from << 1);
    assign sort_pull   = sort_old_from & ~sort_new_from;
    assign sort_push   = (sort_new_from & ~sort_old_from) << 1;

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int r = 0; r < NC; r++) begin
          order[r] <= CH_W'(r);
        end
      end else if (sort_store) begin
        for (int r = 0; r < NC; r++) begin
          if (sort_at[r]) begin
            order[r] <= sort_store_channel;
          end else if (sort_pull[r]) begin
            order[r] <= order_above[r];
          end else if (sort_push[r]) begin
            order[r] <= order_below[r];
          end
        end
      end
    end

    assign sort_busy = priority_changed | sort_key_valid | sort_load | sort_store;

    always_ff @(posedge clk) begin
      if (rst) begin
        rearm      <= 1'b1;
        rearm_wait <= 3'd5;
      end else if (cfg_applied | finish_exit) begin
        rearm      <= 1'b1;
        rearm_wait <= 3'd5;
      end else if (sort_busy) begin
        rearm      <= 1'b1;
        rearm_wait <= (rearm_wait > 3'd1) ? rearm_wait - 3'd1 : 3'd1;
      end else begin
        if (rearm_wait != '0) begin
          rearm_wait <= rearm_wait - 3'd1;
        end
        if (restart) begin
          rearm <= 1'b0;
        end
      end
    end
  end else begin : g_rerank
    // Every channel in turn, one a cycle
    logic                sort_run;
    logic [CH_W-1:0]     sort_channel;
    logic [NC-1:0]       sort_store_rank;

    assign priority_channel = '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        sort_run     <= 1'b0;
        sort_channel <= '0;
      end else if (priority_changed) begin
        sort_run     <= 1'b1;
        sort_channel <= '0;
      end else if (sort_run) begin
        sort_run     <= sort_channel != CH_W'(NC - 1);
        sort_channel <= sort_channel + 1'b1;
      end
    end

    assign key_next    = sort_run & ~priority_changed;
    assign key_channel = sort_channel;

    always_ff @(posedge clk) begin
      if (rst) begin
        sort_store_rank <= '0;
      end else begin
        for (int r = 0; r < NC; r++) begin
          sort_store_rank[r] <= sort_rank == (CH_W+1)'(r);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int r = 0; r < NC; r++) begin
          order[r] <= CH_W'(r);
        end
      end else if (sort_store) begin
        for (int r = 0; r < NC; r++) begin
          if (sort_store_rank[r]) begin
            order[r] <= sort_store_channel;
          end
        end
      end
    end

    assign sort_busy = sort_run | sort_key_valid | sort_load | sort_store | priority_changed;

    always_ff @(posedge clk) begin
      if (rst) begin
        rearm      <= 1'b1;
        rearm_wait <= 3'd5;
      end else if (cfg_applied | sort_busy | finish_exit) begin
        rearm      <= 1'b1;
        rearm_wait <= 3'd5;
      end else begin
        if (rearm_wait != '0) begin
          rearm_wait <= rearm_wait - 3'd1;
        end
        if (restart) begin
          rearm <= 1'b0;
        end
      end
    end
  end

endmodule
