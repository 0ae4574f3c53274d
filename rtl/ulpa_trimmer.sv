// Trimmer. Between grants it keeps the first channels of the logical channel
// prioritization order loaded: a pipeline ranks the enabled channels with
// staged PDUs, a producer hands them out in order, and a loader reads each
// one's context into a register slot, so the first decision of a grant comes
// straight from the grant FIFO head. During a grant the remaining-byte loop
// takes, cuts or stops one PDU a cycle; a take follows from the sign of R
// less the head entry's total, which is kept in a register beside R, and the
// entries are worked out when they enter the two-entry decision queue, which
// is fed from the run-ahead table and from the trimmer's own descriptor
// fetches.
// Each decision becomes one assembler command, and leaving a channel hands
// its new state to status, which commits it to the context.
module ulpa_trimmer #(
  parameter int NUM_CHANNELS = 32,
  parameter int CH_W         = 5
) (
  input  logic                         clk,
  input  logic                         rst,

  // Grants
  input  logic                         g_valid,
  input  logic [17:0]                  g_bytes,
  output logic                         g_pop,

  // Configuration
  output logic                         cfg_allow,
  input  logic                         cfg_applied,
  input  logic                         cfg_settings,
  input  logic [CH_W-1:0]              cfg_channel,
  input  logic [3:0]                   cfg_priority,
  input  logic                         cfg_credit_same,
  input  logic                         cfg_capped_next,
  input  logic                         cfg_credit_next,
  input  logic [21:0]                  cfg_bj_grown,
  input  logic                         cfg_enable,
  input  logic [5:0]                   cfg_lcid,
  input  logic [15:0]                  cfg_pbr_step,
  input  logic [19:0]                  cfg_bucket_size,
  input  logic [7:0]                   cfg_poll_pdu,
  input  logic [19:0]                  cfg_poll_byte,

  // Channel vectors from the context
  input  logic [NUM_CHANNELS-1:0]      chan_enable,
  input  logic [NUM_CHANNELS-1:0]      chan_staged,
  input  logic [NUM_CHANNELS-1:0]      chan_credit,
  input  logic [NUM_CHANNELS-1:0][3:0] chan_priority,
  output logic                         grant_start,

  // Channel load
  output logic [NUM_CHANNELS-1:0]      load_select,
  input  logic [5:0]                   load_lcid,
  input  logic                         load_rlc_sn18,
  input  logic [7:0]                   load_ring_base,
  input  logic [7:0]                   load_ring_size,
  input  logic [6:0]                   load_desc_base,
  input  logic [6:0]                   load_desc_size,
  input  logic [7:0]                   load_poll_pdu,
  input  logic [19:0]                  load_poll_byte,
  input  logic [20:0]                  load_bj,
  input  logic                         load_bj_capped,
  input  logic [15:0]                  load_pbr_step,
  input  logic [19:0]                  load_bucket_size,
  input  logic [9:0]                   load_staged,
  input  logic [2:0]                   load_table_count,
  input  logic [3:0][13:0]             load_table_len,
  input  logic [10:0]                  load_head_line,
  input  logic [17:0]                  load_head_sn,
  input  logic [13:0]                  load_so,
  input  logic [9:0]                   load_desc_head,
  input  logic [7:0]                   load_poll_pdu_count,
  input  logic [19:0]                  load_poll_byte_count,

  // Publishes
  input  logic                         pub_valid,
  input  logic [CH_W-1:0]              pub_channel,
  input  logic [13:0]                  pub_length,

  // Hand-off to status when leaving a channel
  output logic                         leave_valid,
  output logic [CH_W-1:0]              leave_channel,
  output logic [9:0]                   leave_taken,
  output logic [15:0]                  leave_bytes,
  output logic [10:0]                  leave_head_line,
  output logic [17:0]                  leave_head_sn,
  output logic [13:0]                  leave_so,
  output logic [9:0]                   leave_desc_head,
  output logic [24:0]                  leave_bj,
  output logic [7:0]                   leave_poll_pdu_count,
  output logic [19:0]                  leave_poll_byte_count,
  output logic                         leave_polled,
  output logic [17:0]                  leave_polled_sn,
  output logic                         leave_moved,
  output logic [2:0]                   leave_ahead_count,
  output logic [4:0][13:0]             leave_ahead_len,
  input  logic                         commit_valid,
  input  logic [CH_W-1:0]              commit_channel,

  // Descriptor fetches
  output logic                         fetch_valid,
  output logic [7:0]                   fetch_row,
  input  logic                         fetch_accept,
  input  logic [255:0]                 drd_words,
  input  logic                         drd_words_valid,
  output logic                         handback_return,
  output logic [3:0]                   handback_words,

  // Commands to the assembler
  output logic                         cmd_valid,
  input  logic                         cmd_ready,
  output logic                         cmd_end,
  output logic                         cmd_first,
  output logic [CH_W-1:0]              cmd_channel,
  output logic [63:0]                  cmd_prefix,
  output logic [3:0]                   cmd_prefix_len,
  output logic [7:0]                   cmd_ring_base,
  output logic [7:0]                   cmd_ring_size,
  output logic [10:0]                  cmd_line,
  output logic [3:0]                   cmd_byte,
  output logic [13:0]                  cmd_data_len,
  output logic                         cmd_release,
  output logic [10:0]                  cmd_release_lines,
  output logic [17:0]                  cmd_pad,

  // Status packet after every grant
  output logic                         grant_done,
  output logic                         underrun
);

  localparam int NC = NUM_CHANNELS;

  // A PDU in the decision queue, with everything the loop compares to R
  typedef struct packed {
    logic [13:0] len;
    logic [13:0] size;
    logic [13:0] total;
    logic [13:0] data;
    logic [9:0]  lines;
    logic [2:0]  header;
    logic        segment;
    logic        long_size;
  } entry_t;

  // Entry for a PDU, or for the rest of the head PDU when so is not 0. The
  // size check is formed beside the size, not from it, so the total waits on
  // one sum only.
  function automatic entry_t make_entry(input logic [13:0] len, input logic [13:0] offset,
                                        input logic sn18);
    entry_t     e;
    logic [2:0] rlc;
    rlc         = sn18 ? 3'd3 : 3'd2;
    e.len       = len;
    e.segment   = offset != '0;
    e.size      = len - offset + (e.segment ? 14'd2 : 14'd0);
    e.long_size = {2'b00, len} + (e.segment ? 16'd2 : 16'd0) > {2'b00, offset} + 16'd255;
    e.total     = len - offset + (e.segment ? 14'd4 : 14'd2) + {13'd0, e.long_size};
    e.data      = len - {11'd0, rlc} - offset;
    e.lines     = 10'((len + 14'd15) >> 4);
    e.header    = rlc + (e.segment ? 3'd2 : 3'd0);
    return e;
  endfunction

  function automatic logic [10:0] ring_add(input logic [10:0] position, input logic [10:0] step,
                                           input logic [7:0] size);
    logic [11:0] sum;
    logic [11:0] over;
    sum  = {1'b0, position} + {1'b0, step};
    over = sum - {1'b0, size, 3'b000};
    ring_add = over[11] ? sum[10:0] : over[10:0];
  endfunction

  function automatic logic [9:0] desc_add(input logic [9:0] index, input logic [9:0] step,
                                          input logic [6:0] size);
    logic [10:0] sum;
    logic [10:0] over;
    sum  = {1'b0, index} + {1'b0, step};
    over = sum - {1'b0, size, 3'b000};
    desc_add = over[10] ? sum[9:0] : over[9:0];
  endfunction

  // The descriptor after index, which is in the ring: it wraps only where
  // the sum meets the size, so an equality stands in for the subtraction
  function automatic logic [9:0] desc_next(input logic [9:0] index, input logic [6:0] size);
    logic [10:0] sum;
    sum       = {1'b0, index} + 11'd1;
    desc_next = (sum == {1'b0, size, 3'b000}) ? 10'd0 : sum[9:0];
  endfunction

  // Lowest set bit, through a log-depth prefix OR of the bits below
  function automatic logic [NC-1:0] lowest(input logic [NC-1:0] mask);
    logic [NC-1:0] below;
    below = mask << 1;
    for (int step = 1; step < NC; step = step * 2) begin
      below = below | (below << step);
    end
    return mask & ~below;
  endfunction

  // The set bits and every bit above them, through a log-depth prefix OR
  function automatic logic [NC-1:0] from_lowest(input logic [NC-1:0] mask);
    logic [NC-1:0] reach;
    reach = mask;
    for (int step = 1; step < NC; step = step * 2) begin
      reach = reach | (reach << step);
    end
    return reach;
  endfunction

  function automatic logic [CH_W-1:0] encode(input logic [NC-1:0] onehot);
    logic [CH_W-1:0] index;
    index = '0;
    for (int i = 0; i < NC; i++) begin
      index |= CH_W'(i) & {CH_W{onehot[i]}};
    end
    return index;
  endfunction

  // Channel order

  // order[r] is the channel of rank r: priority first, then channel number.
  // A settings packet that changes a priority moves its one channel in the
  // cycle after the packet. In the packet's cycle every rank learns whether
  // its channel keys below the new key. The other channels keep their order
  // among themselves, so with the moved channel left out those below form a
  // prefix of the ranks, and the new rank needs no count. Packets apply two
  // cycles apart at the soonest, so the next packet reads the order after
  // this one's move. Every register that holds ranks takes the same move at
  // the same edge (rank_move, rank_remap), so the first-choice stages and
  // the armed state stay exact across it.
  logic [NC-1:0][CH_W-1:0] order;
  logic [NC-1:0][CH_W-1:0] order_above;
  logic [NC-1:0][CH_W-1:0] order_below;
  logic [NC-1:0]           key_less;
  logic [NC-1:0]           rank_less;
  logic [NC-1:0]           move_old_at;
  logic [NC-1:0]           move_old_from;
  logic [NC-1:0]           move_new_from;
  logic                    move_now;
  logic                    sort_busy;
  logic [CH_W-1:0]         sort_channel;
  logic [NC-1:0]           sort_old_at;
  logic [NC-1:0]           sort_old_from;
  logic [NC-1:0]           sort_new_from;
  logic [NC-1:0]           sort_at;
  logic [NC-1:0]           sort_pull;
  logic [NC-1:0]           sort_push;
  logic [NC-1:0]           sort_up;
  logic [NC-1:0]           sort_down;
  logic [CH_W-1:0]         sort_rank;

  assign move_now = cfg_applied & cfg_settings & (cfg_priority != chan_priority[cfg_channel]);

  always_comb begin
    for (int d = 0; d < NC; d++) begin
      key_less[d] = (chan_priority[d] < cfg_priority)
                  | ((chan_priority[d] == cfg_priority) & (CH_W'(d) < cfg_channel));
    end
    for (int r = 0; r < NC; r++) begin
      move_old_at[r] = order[r] == cfg_channel;
      rank_less[r]   = key_less[order[r]];
    end
    move_old_from = from_lowest(move_old_at);
    // Ranks from the new one on: below the old rank a rank is its own
    // channel's, from it on the channel above it takes the rank
    for (int r = 0; r < NC; r++) begin
      if (move_old_from[r]) begin
        move_new_from[r] = (r == NC - 1) ? 1'b1 : ~rank_less[r + 1];
      end else begin
        move_new_from[r] = ~rank_less[r];
      end
    end
  end

  // The move's ranks are zero in every other cycle, so that the moves below
  // leave every rank as it is then
  always_ff @(posedge clk) begin
    if (rst) begin
      sort_busy     <= 1'b0;
      sort_channel  <= '0;
      sort_old_at   <= '0;
      sort_old_from <= '0;
      sort_new_from <= '0;
    end else begin
      sort_busy     <= move_now;
      sort_channel  <= cfg_channel;
      sort_old_at   <= move_now ? move_old_at : '0;
      sort_old_from <= move_now ? move_old_from : '0;
      sort_new_from <= move_now ? move_new_from : '0;
    end
  end

  // Move: the channel at its new rank, the ranks from the old one up to the
  // new one take the entry above, and those after the new one up to the
  // old one take the entry below. sort_up and sort_down are the old ranks
  // that go down and up by one.
  assign order_above = order >> CH_W;
  assign order_below = order << CH_W;
  assign sort_at     = sort_new_from & ~(sort_new_from << 1);
  assign sort_pull   = sort_old_from & ~sort_new_from;
  assign sort_push   = (sort_new_from & ~sort_old_from) << 1;
  assign sort_up     = sort_pull << 1;
  assign sort_down   = sort_new_from & ~sort_old_from;
  assign sort_rank   = encode(sort_at);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < NC; r++) begin
        order[r] <= CH_W'(r);
      end
    end else if (sort_busy) begin
      for (int r = 0; r < NC; r++) begin
        if (sort_at[r]) begin
          order[r] <= sort_channel;
        end else if (sort_pull[r]) begin
          order[r] <= order_above[r];
        end else if (sort_push[r]) begin
          order[r] <= order_below[r];
        end
      end
    end
  end

  // A set of ranks after the move
  function automatic logic [NC-1:0] rank_move(input logic [NC-1:0] ranks, input logic [NC-1:0] old_at,
                                              input logic [NC-1:0] at, input logic [NC-1:0] pull,
                                              input logic [NC-1:0] push);
    logic [NC-1:0] moved;
    logic          mover;
    mover = (ranks & old_at) != '0;
    for (int r = 0; r < NC; r++) begin
      if (at[r]) begin
        moved[r] = mover;
      end else if (pull[r]) begin
        moved[r] = (r == NC - 1) ? 1'b0 : ranks[r + 1];
      end else if (push[r]) begin
        moved[r] = (r == 0) ? 1'b0 : ranks[r - 1];
      end else begin
        moved[r] = ranks[r];
      end
    end
    return moved;
  endfunction

  // One rank after the move
  function automatic logic [CH_W-1:0] rank_remap(input logic [CH_W-1:0] rank, input logic [NC-1:0] old_at,
                                                 input logic [NC-1:0] up, input logic [NC-1:0] down,
                                                 input logic [CH_W-1:0] to);
    if (old_at[rank]) begin
      return to;
    end else if (up[rank]) begin
      return rank - CH_W'(1);
    end else if (down[rank]) begin
      return rank + CH_W'(1);
    end
    return rank;
  endfunction

  function automatic logic [NC-1:0] moved(input logic [NC-1:0] ranks);
    return rank_move(ranks, sort_old_at, sort_at, sort_pull, sort_push);
  endfunction

  function automatic logic [CH_W-1:0] remapped(input logic [CH_W-1:0] rank);
    return rank_remap(rank, sort_old_at, sort_up, sort_down, sort_rank);
  endfunction

  // The ranks after a rank, after the move: the rank itself moves, and the
  // set is again every rank above it
  function automatic logic [NC-1:0] after_move(input logic [NC-1:0] after);
    logic [NC-1:0] last;
    logic [NC-1:0] last_moved;
    for (int r = 0; r < NC; r++) begin
      last[r] = ~after[r] & ((r == NC - 1) ? 1'b1 : after[r + 1]);
    end
    last_moved = moved(last);
    return from_lowest(last_moved) & ~last_moved;
  endfunction

  // A settings packet, held for the cycle after it, in which its new
  // settings go into the trimmer's loaded copies of the channel
  typedef struct packed {
    logic [CH_W-1:0] channel;
    logic [5:0]      lcid;
    logic [15:0]     pbr_step;
    logic [19:0]     bucket_size;
    logic [7:0]      poll_pdu;
    logic [19:0]     poll_byte;
  } cfg_held_t;

  cfg_held_t     cfg_held;
  logic [NC-1:0] cfg_held_rank;
  logic          cfg_patch;
  logic          cfg_loose;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_patch     <= 1'b0;
      cfg_held      <= '0;
      cfg_held_rank <= '0;
    end else begin
      cfg_patch <= cfg_applied & cfg_settings;
      if (cfg_applied & cfg_settings) begin
        for (int r = 0; r < NC; r++) begin
          cfg_held_rank[r] <= order[r] == cfg_channel;
        end
        cfg_held.channel     <= cfg_channel;
        cfg_held.lcid        <= cfg_lcid;
        cfg_held.pbr_step    <= cfg_pbr_step;
        cfg_held.bucket_size <= cfg_bucket_size;
        cfg_held.poll_pdu    <= cfg_poll_pdu;
        cfg_held.poll_byte   <= cfg_poll_byte;
      end
    end
  end

  // First-choice pipeline

  // Stage 1: channels that can take part
  logic [NC-1:0] credit_vec;
  logic [NC-1:0] staged_vec;

  // A settings packet's credit bit reaches the context's register two
  // edges after the packet. For a packet that may change it without a
  // reload, it goes into stage 1 and stage 2 an edge after the packet, and
  // stage 3 takes it from stage 2's input, so that the first channel with
  // credit is exact two edges after the packet. The bit goes in at the
  // channel's rank before the packet, and a priority move of the same
  // packet carries it to the new rank with the rest.
  logic cfg_credit_fix;

  assign cfg_credit_fix = cfg_patch & cfg_loose;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_vec <= '0;
      staged_vec <= '0;
    end else begin
      credit_vec <= chan_enable & chan_credit;
      if (cfg_credit_fix) begin
        credit_vec[cfg_held.channel] <= cfg_credit_next;
      end
      staged_vec <= chan_enable & chan_staged;
    end
  end

  // Stage 2: the same, in rank order
  logic [NC-1:0] credit_rank;
  logic [NC-1:0] credit_rank_fix;
  logic [NC-1:0] credit_rank_in;
  logic [NC-1:0] staged_rank;
  logic [NC-1:0] staged_rank_in;
  logic [NC-1:0] credit_rank_next;
  logic [NC-1:0] staged_rank_next;

  assign credit_rank_fix = cfg_credit_fix ? ((credit_rank & ~cfg_held_rank) | (cfg_held_rank & {NC{cfg_credit_next}}))
                         : credit_rank;
  assign credit_rank_in  = moved(credit_rank_fix);
  assign staged_rank_in  = moved(staged_rank);

  always_comb begin
    for (int r = 0; r < NC; r++) begin
      credit_rank_next[r] = (cfg_credit_fix & cfg_held_rank[r]) ? cfg_credit_next : credit_vec[order[r]];
      staged_rank_next[r] = staged_vec[order[r]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_rank <= '0;
      staged_rank <= '0;
    end else begin
      credit_rank <= moved(credit_rank_next);
      staged_rank <= moved(staged_rank_next);
    end
  end

  // Stage 3: first ranks. The first channel with credit and whether it has
  // staged data are kept on their own registers, because the first choice
  // is taken from them whenever that channel is staged. Its inputs are in
  // the ranks after a move of the cycle.
  logic [NC-1:0]   round1_rank;
  logic [NC-1:0]   first_credit_onehot;
  logic [NC-1:0]   snap_round1;
  logic [NC-1:0]   snap_round2;
  logic [CH_W-1:0] first_credit;
  logic            first_credit_valid;
  logic            first_credit_staged;
  logic [CH_W-1:0] first_round1;
  logic [CH_W-1:0] first_round2;
  logic            any_round1;
  logic            any_round2;

  assign round1_rank         = credit_rank_in & staged_rank_in;
  assign first_credit_onehot = lowest(credit_rank_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_round1         <= '0;
      snap_round2         <= '0;
      first_credit        <= '0;
      first_credit_valid  <= 1'b0;
      first_credit_staged <= 1'b0;
      first_round1        <= '0;
      first_round2        <= '0;
      any_round1          <= 1'b0;
      any_round2          <= 1'b0;
    end else begin
      snap_round1         <= round1_rank;
      snap_round2         <= staged_rank_in;
      first_credit        <= encode(first_credit_onehot);
      first_credit_valid  <= credit_rank_in != '0;
      first_credit_staged <= (first_credit_onehot & staged_rank_in) != '0;
      first_round1        <= encode(lowest(round1_rank));
      first_round2        <= encode(lowest(staged_rank_in));
      any_round1          <= round1_rank != '0;
      any_round2          <= staged_rank_in != '0;
    end
  end

  logic [CH_W-1:0] choice_rank;
  logic            choice_round1;
  logic            choice_valid;

  assign choice_round1 = (first_credit_valid & first_credit_staged) | any_round1;
  assign choice_valid  = choice_round1 | any_round2;
  assign choice_rank   = (first_credit_valid & first_credit_staged) ? first_credit
                       : any_round1          ? first_round1
                       : first_round2;

  // Control state

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic       idle;
  logic       start;
  logic       rearm;
  logic [2:0] rearm_wait;
  logic       restart;
  logic       settled;
  logic       settled_last;
  logic       snap_owed;
  logic       cfg_check;
  logic       cfg_quiet;
  logic       cfg_reject;
  logic       armed;
  logic       armed_any;
  logic       cmd_room;
  logic [17:0] remaining;
  logic       end_pending;
  logic       finish_exit;

  // New command
  logic        cmd_new_push;
  logic        cmd_new_end;
  logic [63:0] cmd_new_prefix;
  logic [3:0]  cmd_new_prefix_len;
  logic [10:0] cmd_new_line;
  logic [3:0]  cmd_new_byte;
  logic [13:0] cmd_new_data_len;
  logic [17:0] cmd_new_pad;
  logic [13:0] cut_data_size;

  // Producer and loader

  // Publishes reach the context a cycle after their pulse, and the slots
  // and the visit count them at the same time.
  logic            seen_valid;
  logic [CH_W-1:0] seen_channel;
  logic [13:0]     seen_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid   <= 1'b0;
      seen_channel <= '0;
      seen_length  <= '0;
    end else begin
      seen_valid   <= pub_valid;
      seen_channel <= pub_channel;
      seen_length  <= pub_length;
    end
  end

  // A channel's context as read for a visit
  typedef struct packed {
    logic [CH_W-1:0]  channel;
    logic [CH_W-1:0]  rank;
    logic             round2;
    logic             behind;
    logic             grow;
    logic [5:0]       lcid;
    logic             sn18;
    logic [7:0]       ring_base;
    logic [7:0]       ring_size;
    logic [6:0]       desc_base;
    logic [6:0]       desc_size;
    logic [7:0]       poll_pdu;
    logic [19:0]      poll_byte;
    logic [20:0]      bj;
    logic             bj_capped;
    logic [15:0]      pbr_step;
    logic [19:0]      bucket_size;
    logic [9:0]       staged;
    logic [2:0]       table_count;
    logic [3:0][13:0] table_len;
    logic [13:0]      head_len;
    logic [13:0]      second_len;
    logic [10:0]      line;
    logic [17:0]      sn;
    logic [13:0]      so;
    logic [9:0]       desc_head;
    logic [7:0]       pdu_count;
    logic [19:0]      byte_count;
  } read_t;

  // A read's table with one more length, as a publish adds it to the
  // context's table
  function automatic read_t table_add(input read_t read, input logic [13:0] length);
    read_t added;
    added = read;
    added.table_len[2'(read.desc_head[1:0] + read.table_count[1:0])] = length;
    if (read.table_count == 3'd0) begin
      added.head_len = length;
    end
    if (read.table_count == 3'd1) begin
      added.second_len = length;
    end
    added.table_count = read.table_count + 3'd1;
    return added;
  endfunction

  // A read with a settings packet's new fields and cap, if it is of the
  // packet's channel. Bj stays: packets apply only between grants, and a
  // read made then grows Bj from the cap at the start.
  function automatic read_t settings_patch(input read_t read, input cfg_held_t held, input logic capped);
    read_t patched;
    patched = read;
    if (read.channel == held.channel) begin
      patched.bj_capped   = capped;
      patched.lcid        = held.lcid;
      patched.pbr_step    = held.pbr_step;
      patched.bucket_size = held.bucket_size;
      patched.poll_pdu    = held.poll_pdu;
      patched.poll_byte   = held.poll_byte;
    end
    return patched;
  endfunction

  // A channel to read
  typedef struct packed {
    logic [NC-1:0]   select;
    logic [CH_W-1:0] channel;
    logic [CH_W-1:0] rank;
    logic            round2;
  } next_t;

  logic            prod_round2;
  logic [NC-1:0]   prod_mask;
  logic [NC-1:0]   round2_mask;
  logic [NC-1:0]   armed_round1;
  logic [NC-1:0]   armed_round2;

  // Channels to read, oldest first, and the one the producer found
  logic [1:0]      next_valid;
  next_t [1:0]     next_queue;
  next_t           prod_next;
  logic [CH_W-1:0] next_channel;
  logic            next_round2;
  logic            next_behind;
  next_t           load_next;

  // Read channels, oldest first; the visit enters the oldest
  logic [1:0]      slot_full;
  read_t [1:0]     slot_queue;
  read_t           slot;
  read_t           load_read;

  // Visited channel
  logic            visit;
  logic [CH_W-1:0] visit_channel;
  logic [CH_W-1:0] visit_rank;
  logic            visit_round2;
  logic [1:0]      visit_tag;
  logic [5:0]      visit_lcid;
  logic            visit_sn18;
  logic [7:0]      visit_ring_base;
  logic [7:0]      visit_ring_size;
  logic [6:0]      visit_desc_base;
  logic [6:0]      visit_desc_size;
  logic [7:0]      visit_poll_pdu_last;
  logic            visit_poll_pdu_on;
  logic [19:0]     visit_poll_byte;
  logic [24:0]     visit_bj;
  logic [9:0]      visit_staged;
  logic [9:0]      visit_left;
  logic [10:0]     visit_line;
  logic [17:0]     visit_sn;
  logic [13:0]     visit_so;
  logic [10:0]     visit_data_line;
  logic [3:0]      visit_data_byte;
  logic [9:0]      visit_desc_rel;
  logic [1:0]      visit_head_low;
  logic [7:0]      visit_pdu_count;
  logic [19:0]     visit_byte_count;
  logic [20:0]     visit_poll_room;
  logic [21:0]     visit_poll_limit;
  logic            visit_polled;
  logic [17:0]     visit_polled_sn;
  logic [9:0]      visit_taken;
  logic [15:0]     visit_bytes;

  // Descriptor fetches in flight
  typedef struct packed {
    logic       valid;
    logic [1:0] tag;
    logic [1:0] row;
    logic [3:0] words;
    logic [9:0] to;
  } fetch_t;

  fetch_t          fetch_pipe [3];
  logic            fetch_arrive;
  logic            fetch_return;

  // Decision queue and window
  logic            cur_valid;
  entry_t          cur;
  logic            nxt_valid;
  entry_t          nxt;
  logic [9:0]      head_pos;
  logic [9:0]      read_pos;
  logic [9:0]      known;
  logic [15:0][13:0] window;

  // Channel movement
  logic            take;
  logic            cut;
  logic            stop;
  logic            stay;
  logic            leave;
  logic            promote;
  logic            patch_slot;
  logic            patch_visit;
  logic            switch_in;
  logic            cont_ok;
  logic            cont_in;
  logic            cont_skip;
  logic            nothing_more;
  logic            slot_valid;
  logic            slot_empty;
  logic            slot_drop;
  logic            slot_pop;
  logic            load_go;
  logic            load_ahead;
  logic            ahead_hazard;
  logic            slot_behind;
  logic            next_pop;
  logic            prod_issue;
  logic            prod_turn;
  logic            prod_hold;
  logic            prod_ready;
  logic            prod_push;
  logic            merge_fresh;
  logic            next_head_dead;
  logic [NC-1:0]   prod_onehot;
  logic            visit_empties;
  logic            empties_valid;
  logic [CH_W-1:0] empties_rank;
  logic            pub_visit;
  logic            pub_direct;
  logic [3:0]      pub_direct_slot;
  logic [1:0]      pub_slot;
  logic            pub_load;

  assign slot         = slot_queue[0];

  // The settings packet's channel in the oldest read or in the visit, in
  // the cycle in which its new fields go in. Neither a switch nor a start
  // uses them then.
  assign patch_slot  = cfg_patch & slot_full[0] & (slot_queue[0].channel == cfg_held.channel);
  assign patch_visit = cfg_patch & visit & (visit_channel == cfg_held.channel);
  assign slot_valid   = slot_full[0];
  assign next_channel = next_queue[0].channel;
  assign next_round2  = next_queue[0].round2;

  assign pub_visit   = seen_valid & visit & (seen_channel == visit_channel);
  assign pub_slot[0] = seen_valid & slot_full[0] & (seen_channel == slot_queue[0].channel);
  assign pub_slot[1] = seen_valid & slot_full[1] & (seen_channel == slot_queue[1].channel);
  assign pub_load    = seen_valid & (seen_channel == load_next.channel);

  // A publish that continues a queued read's table goes into it, as the
  // context puts it into its own table
  logic [1:0] pub_table;
  logic       pub_load_table;

  for (genvar i = 0; i < 2; i++) begin : g_pub_table
    assign pub_table[i] = pub_slot[i] & ~slot_queue[i].table_count[2]
                        & (slot_queue[i].staged == {7'd0, slot_queue[i].table_count});
  end

  assign pub_load_table = pub_load & ~load_table_count[2] & (load_staged == {7'd0, load_table_count});

  // A channel is read only after its last commit has applied, and never
  // while an earlier read of it is still on its way to the visit.
  logic next_hazard;
  logic next_same;

  assign next_same   = visit & (next_channel == visit_channel);
  assign next_hazard = next_same
                     | (slot_full[0] & (next_channel == slot_queue[0].channel))
                     | (slot_full[1] & (next_channel == slot_queue[1].channel))
                     | (commit_valid & (next_channel == commit_channel));

  // When the channel that follows the visit in round one is the same
  // channel in round two, the visit goes on instead of leaving and coming
  // back; its round-two entry is taken off the queue. A head entry of a
  // channel emptied in this grant leaves the queue in this same cycle, so
  // the entry behind it is then the one that follows, and both go. Reads
  // made behind the round-two entry may wait in the read queue, as they
  // follow it.
  assign cont_ok = ((next_valid[0] & next_same & next_round2)
                    | (next_head_dead & next_valid[1] & next_queue[1].round2
                       & (next_queue[1].channel == visit_channel)))
                 & ~visit_round2 & slot_behind;

  // Reads go into the queue while it had room at the start of the cycle,
  // or into the room that a pop of a full queue leaves. Such a read moves
  // up a cycle later with its cut head PDU worked out, where it would
  // otherwise go straight to the head and start its visit without a
  // decision. The producer fills its queue as it stood at the start of the
  // cycle, so it does not wait on the decision.
  assign load_go   = next_valid[0] & ~next_head_dead & (~slot_full[1] | slot_pop) & ~next_hazard & ~restart;
  assign next_pop  = load_go | cont_in | (next_head_dead & ~restart);
  assign cont_skip = cont_in & next_head_dead;

  // A read that finds its channel empty is dropped at the head of the queue
  assign slot_empty = slot.staged == '0;
  assign slot_drop  = slot_valid & slot_empty;
  assign slot_pop   = switch_in | slot_drop;

  assign load_select = load_next.select;

  // Producer: the next rank of the current round
  assign prod_onehot = lowest(prod_mask);
  assign prod_issue  = (~prod_ready | prod_push) & (prod_mask != '0) & ~restart & ~prod_hold;
  assign prod_turn   = ~prod_round2 & (prod_mask == '0) & ~restart & ~prod_hold;

  // Channels emptied in this grant
  // Their round-two entries may already be queued. They are passed over
  // without a read, and a grant whose queue holds nothing else ends at once
  // instead of reading them one by one.
  logic [NC-1:0] emptied;
  logic [NC-1:0] emptied_rank;
  logic [NC-1:0] dying;
  logic [NC-1:0] dying_rank;
  logic [1:0]    next_dead;
  logic          prod_dead;
  logic          slot_dead;

  assign dying      = emptied | (visit_empties ? (NC'(1) << visit_channel) : '0);
  assign dying_rank = emptied_rank | (visit_empties ? (NC'(1) << visit_rank) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      emptied      <= '0;
      emptied_rank <= '0;
    end else if (restart | finish_exit) begin
      emptied      <= '0;
      emptied_rank <= '0;
    end else begin
      emptied      <= dying;
      emptied_rank <= moved(dying_rank);
    end
  end

  assign next_head_dead = next_valid[0] & ((next_queue[0].select & emptied) != '0);
  assign next_dead[0]   = ~next_valid[0] | ((next_queue[0].select & dying) != '0);
  assign next_dead[1]   = ~next_valid[1] | ((next_queue[1].select & dying) != '0);
  assign prod_dead      = ~prod_ready | ((prod_next.select & dying) != '0);
  assign slot_dead      = (~slot_full[0] | (slot_queue[0].staged == '0))
                        & (~slot_full[1] | (slot_queue[1].staged == '0));

  assign nothing_more = slot_dead & (next_dead == 2'b11) & prod_dead & prod_round2
                      & ((prod_mask & ~dying_rank) == '0);

  // Between visits nothing is emptied in the cycle, so the registered sets
  // serve, and the end command does not wait on the decision of the cycle.
  logic nothing_left;

  assign nothing_left = (~slot_full[0] | (slot_queue[0].staged == '0))
                      & (~slot_full[1] | (slot_queue[1].staged == '0))
                      & (~next_valid[0] | ((next_queue[0].select & emptied) != '0))
                      & (~next_valid[1] | ((next_queue[1].select & emptied) != '0))
                      & (~prod_ready | ((prod_next.select & emptied) != '0))
                      & prod_round2 & ((prod_mask & ~emptied_rank) == '0);

  // Read ahead
  // While a visit in round one has its own round-two entry at the head of
  // the queue, the entry behind it is read instead. A visit that empties
  // its channel then switches straight into that read, and one that goes
  // on into round two finds it waiting after it, as the order of round two
  // wants. next_behind follows the head a cycle late, so the choice of the
  // read comes from a flop. Such reads go only behind others of their kind
  // and never to an emptied channel.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_behind <= 1'b0;
    end else begin
      next_behind <= next_valid[0] & next_same & next_round2 & ~visit_round2 & ~next_head_dead
                   & ~leave & ~cont_in & ~restart & ~finish_exit;
    end
  end

  assign ahead_hazard = (visit & (next_queue[1].channel == visit_channel))
                      | (slot_full[0] & (next_queue[1].channel == slot_queue[0].channel))
                      | (slot_full[1] & (next_queue[1].channel == slot_queue[1].channel))
                      | (commit_valid & (next_queue[1].channel == commit_channel))
                      | ((next_queue[1].select & emptied) != '0);
  assign slot_behind  = (~slot_full[0] | slot_queue[0].behind) & (~slot_full[1] | slot_queue[1].behind);
  assign load_ahead   = next_behind & next_valid[1] & ~slot_full[1] & slot_behind & ~ahead_hazard & ~restart;
  assign load_next    = next_behind ? next_queue[1] : next_queue[0];

  // Read queue
  always_comb begin
    load_read             = '0;
    load_read.channel     = load_next.channel;
    load_read.rank        = remapped(load_next.rank);
    load_read.round2      = load_next.round2;
    load_read.behind      = next_behind;
    load_read.grow        = state == IDLE;
    load_read.lcid        = load_lcid;
    load_read.sn18        = load_rlc_sn18;
    load_read.ring_base   = load_ring_base;
    load_read.ring_size   = load_ring_size;
    load_read.desc_base   = load_desc_base;
    load_read.desc_size   = load_desc_size;
    load_read.poll_pdu    = load_poll_pdu;
    load_read.poll_byte   = load_poll_byte;
    load_read.bj          = load_bj;
    load_read.bj_capped   = load_bj_capped;
    load_read.pbr_step    = load_pbr_step;
    load_read.bucket_size = load_bucket_size;
    load_read.staged      = load_staged + (pub_load ? 10'd1 : 10'd0);
    load_read.table_count = load_table_count;
    load_read.table_len   = load_table_len;
    load_read.head_len    = load_table_len[load_desc_head[1:0]];
    load_read.second_len  = load_table_len[2'(load_desc_head[1:0] + 2'd1)];
    load_read.line        = load_head_line;
    load_read.sn          = load_head_sn;
    load_read.so          = load_so;
    load_read.desc_head   = load_desc_head;
    load_read.pdu_count   = load_poll_pdu_count;
    load_read.byte_count  = load_poll_byte_count;
    if (pub_load_table) begin
      load_read = table_add(load_read, seen_length);
    end
    // The context registers the new cap an edge after this one
    if (cfg_patch & (load_next.channel == cfg_held.channel)) begin
      load_read.bj_capped = cfg_capped_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full  <= '0;
      slot_queue <= '0;
    end else if (restart | finish_exit) begin
      slot_full <= '0;
    end else begin
      logic    push;
      read_t   oldest;
      read_t   held;
      push = load_go | load_ahead;
      oldest = pub_table[0] ? table_add(slot_queue[0], seen_length) : slot_queue[0];
      oldest.staged = oldest.staged + (pub_slot[0] ? 10'd1 : 10'd0);
      held = pub_table[1] ? table_add(slot_queue[1], seen_length) : slot_queue[1];
      held.staged = held.staged + (pub_slot[1] ? 10'd1 : 10'd0);
      oldest.rank = remapped(oldest.rank);
      held.rank   = remapped(held.rank);
      // Reads pushed from now on find the new settings in the context
      if (cfg_patch) begin
        oldest = settings_patch(oldest, cfg_held, cfg_capped_next);
        held   = settings_patch(held, cfg_held, cfg_capped_next);
      end
      if (slot_pop) begin
        if (slot_full[1]) begin
          slot_queue[0] <= held;
          slot_full[1]  <= push;
          slot_queue[1] <= load_read;
        end else begin
          slot_full[0]  <= push;
          slot_queue[0] <= load_read;
        end
      end else begin
        slot_queue[0] <= oldest;
        slot_queue[1] <= held;
        if (push & slot_full[0]) begin
          slot_full[1]  <= 1'b1;
          slot_queue[1] <= load_read;
        end else if (push) begin
          slot_full[0]  <= 1'b1;
          slot_queue[0] <= load_read;
        end
      end
    end
  end

  // The head of a cut PDU needs a subtraction of so, which is too slow for
  // the switch. It is worked out at every edge for both reads, and a
  // register tells whether the read behind the oldest moved up, so the pop
  // chooses only after the arithmetic. A read that goes straight to the
  // head has its head PDU worked out a cycle after entry, from the window.
  entry_t [1:0] segment_entry;
  entry_t       segment_head;
  logic         segment_moved;
  logic         segment_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_entry <= '0;
      segment_moved <= 1'b0;
      segment_ready <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        segment_entry[i] <= make_entry(slot_queue[i].head_len, slot_queue[i].so, slot_queue[i].sn18);
      end
      segment_moved <= slot_pop & slot_full[1];
      if (slot_pop & slot_full[1]) begin
        segment_ready <= ~restart & ~finish_exit;
      end else if (slot_pop | ~slot_full[0]) begin
        segment_ready <= 1'b0;
      end else begin
        segment_ready <= ~restart & ~finish_exit;
      end
    end
  end

  assign segment_head = segment_moved ? segment_entry[1] : segment_entry[0];

  // Values the visit starts from, worked out from the oldest read
  logic [2:0]  slot_rlc;
  logic [10:0] slot_so_lines;
  logic [10:0] slot_data_line;
  logic [3:0]  slot_data_byte;
  logic [9:0]  slot_fetch_rel;
  logic [20:0] slot_poll_room;
  logic [24:0] slot_bj;
  logic [9:0]  slot_staged;
  logic        slot_segment;
  logic [9:0]  slot_read_pos;
  entry_t      slot_head;
  entry_t      slot_second;
  entry_t      slot_first;
  logic        slot_first_ok;

  assign slot_rlc        = slot.sn18 ? 3'd3 : 3'd2;
  assign slot_so_lines   = 11'(({11'd0, slot_rlc} + {1'b0, slot.so}) >> 4);
  assign slot_data_line  = ring_add(slot.line, slot_so_lines, slot.ring_size);
  assign slot_data_byte  = {1'b0, slot_rlc} + slot.so[3:0];
  assign slot_fetch_rel  = desc_add(slot.desc_head, {7'd0, slot.table_count}, slot.desc_size);
  assign slot_poll_room  = {1'b0, slot.poll_byte} - {1'b0, slot.byte_count};
  assign slot_staged     = slot.staged + (pub_slot[0] ? 10'd1 : 10'd0);
  assign slot_segment    = slot.so != '0;
  assign slot_head       = make_entry(slot.head_len, 14'd0, slot.sn18);
  assign slot_second     = make_entry(slot.second_len, 14'd0, slot.sn18);

  assign slot_read_pos = (slot.table_count > 3'd1) ? 10'd2
                       : slot_segment ? 10'd1
                       : {7'd0, slot.table_count};
  assign slot_first    = (slot_segment & segment_ready) ? segment_head : slot_head;
  assign slot_first_ok = (slot.table_count != '0) & (~slot_segment | segment_ready);

  // Bj grows at the start of a grant; a read made before it grows here
  always_comb begin
    logic signed [21:0] sum;
    sum     = $signed({slot.bj[20], slot.bj}) + $signed({6'd0, slot.pbr_step});
    slot_bj = {{4{slot.bj[20]}}, slot.bj};
    if (slot.grow) begin
      slot_bj = slot.bj_capped ? {5'd0, slot.bucket_size} : {{3{sum[21]}}, sum};
    end
  end

  // Changes of the first-choice snapshot between grants
  // Channels that became staged behind the producer join the order in
  // place, and any other change reloads it. Both are decided a cycle ahead
  // from registers, and the producer holds still in the cycle of the merge.
  logic [NC-1:0] new_round1;
  logic [NC-1:0] new_round2;
  logic [NC-1:0] after_last;
  logic [NC-1:0] after_choice;
  logic          snap_changed;
  logic          snap_merge;
  logic          merge_cond;
  logic          reload_cond;
  logic          reload_due;
  logic          merge_due;
  logic          merge;
  logic [NC-1:0] merge_mask;
  logic [NC-1:0] merge_round1;
  logic [NC-1:0] merge_round2;
  logic          merge_round2_flag;


  assign new_round1   = snap_round1 & ~armed_round1;
  assign new_round2   = snap_round2 & ~armed_round2;
  assign snap_changed = (snap_round1 != armed_round1) | (snap_round2 != armed_round2);
  assign snap_merge   = armed_any
                      & ((armed_round1 & ~snap_round1) == '0)
                      & ((armed_round2 & ~snap_round2) == '0)
                      & (prod_round2 ? ((new_round1 == '0) & ((new_round2 & ~after_last) == '0))
                                     : ((new_round1 & ~after_last) == '0));

  assign merge_cond  = (state == IDLE) & ~rearm & snap_changed & snap_merge & settled & settled_last
                     & ~cfg_applied & ~cfg_reject;
  assign reload_cond = (state == IDLE) & ~cfg_applied & ~cfg_reject & (rearm_wait == '0)
                     & (rearm | (snap_changed & ~snap_merge));

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_due   <= 1'b0;
      merge_due    <= 1'b0;
      merge_mask   <= '0;
      merge_round1 <= '0;
      merge_round2 <= '0;
      merge_round2_flag <= 1'b0;
    end else begin
      reload_due   <= (reload_cond | (merge_due & ~merge_fresh & (state == IDLE))
                       | (reload_due & (cfg_applied | sort_busy)))
                    & ~restart & ~merge;
      merge_due    <= (merge_cond | (merge_due & (cfg_applied | sort_busy))) & ~restart & ~merge;
      if (~(merge_due & (cfg_applied | sort_busy))) begin
        merge_mask   <= moved(prod_round2 ? (new_round2 & after_last) : new_round1);
        merge_round1 <= moved(new_round1);
        merge_round2 <= moved(new_round2);
        merge_round2_flag <= prod_round2;
      end else begin
        merge_mask   <= moved(merge_mask);
        merge_round1 <= moved(merge_round1);
        merge_round2 <= moved(merge_round2);
      end
    end
  end

  // A merge decided while the producer handed out a later rank, or across
  // its turn to round two, becomes a reload in the next cycle.
  assign merge_fresh = ((merge_mask & ~after_last) == '0) & (merge_round2_flag == prod_round2);
  assign restart     = reload_due & (state == IDLE) & ~start & ~sort_busy & ~cfg_applied;
  assign merge       = merge_due & merge_fresh & (state == IDLE) & ~start & ~reload_due & ~sort_busy & ~cfg_applied;
  assign prod_hold   = merge_due;

  // An emptied channel leaves round two a cycle later; if the producer hands
  // it out meanwhile, the read finds it empty and drops it.
  always_ff @(posedge clk) begin
    if (rst) begin
      empties_valid <= 1'b0;
      empties_rank  <= '0;
    end else begin
      empties_valid <= visit_empties;
      empties_rank  <= remapped(visit_rank);
    end
  end

  // The rank search result is turned into a channel before it is
  // registered, with the order of the cycle; a move of the cycle renumbers
  // the rank as it is registered.
  logic [CH_W-1:0] prod_pick_rank;
  logic [CH_W-1:0] prod_pick_channel;

  assign prod_pick_rank    = encode(prod_onehot);
  assign prod_pick_channel = order[prod_pick_rank];
  assign prod_push         = prod_ready & ~next_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_ready <= 1'b0;
      prod_next  <= '0;
    end else if (restart | finish_exit) begin
      prod_ready <= 1'b0;
    end else if (prod_issue) begin
      prod_ready        <= 1'b1;
      prod_next.select  <= NC'(1) << prod_pick_channel;
      prod_next.channel <= prod_pick_channel;
      prod_next.rank    <= remapped(prod_pick_rank);
      prod_next.round2  <= prod_round2;
    end else begin
      if (prod_push) begin
        prod_ready <= 1'b0;
      end
      prod_next.rank <= remapped(prod_next.rank);
    end
  end

  // Producer registers
  // after_last marks the ranks above the one handed out last
  always_comb begin
    for (int r = 0; r < NC; r++) begin
      after_choice[r] = CH_W'(r) > choice_rank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_round2  <= 1'b1;
      prod_mask    <= '0;
      round2_mask  <= '0;
      after_last   <= {NC{1'b1}} << 1;
      armed_round1 <= '0;
      armed_round2 <= '0;
      armed_any    <= 1'b0;
      next_valid   <= '0;
      next_queue   <= '0;
    end else if (restart) begin
      prod_round2          <= ~choice_round1;
      prod_mask            <= (choice_round1 ? snap_round1 : snap_round2) & ~(NC'(1) << choice_rank);
      round2_mask          <= snap_round2;
      after_last           <= after_choice;
      armed_round1         <= snap_round1;
      armed_round2         <= snap_round2;
      armed_any            <= choice_valid;
      next_valid           <= {1'b0, choice_valid};
      next_queue[0].select  <= NC'(1) << order[choice_rank];
      next_queue[0].channel <= order[choice_rank];
      next_queue[0].rank    <= choice_rank;
      next_queue[0].round2  <= ~choice_round1;
    end else if (finish_exit) begin
      next_valid <= '0;
      prod_mask  <= '0;
    end else begin
      logic [NC-1:0] mask;
      logic [NC-1:0] second;
      next_t [1:0]   queued;
      next_t         handed;
      mask   = prod_mask;
      second = round2_mask;
      if (prod_issue) begin
        mask = mask & ~prod_onehot;
      end
      if (merge) begin
        mask   = mask | merge_mask;
        second = second | merge_round2;
      end
      if (empties_valid) begin
        mask   = mask & ~(prod_round2 ? (NC'(1) << empties_rank) : '0);
        second = second & ~(NC'(1) << empties_rank);
      end
      if (prod_turn) begin
        mask = second;
      end
      prod_mask   <= moved(mask);
      round2_mask <= moved(second);
      if (prod_turn) begin
        prod_round2 <= 1'b1;
      end
      if (merge) begin
        armed_round1 <= armed_round1 | merge_round1;
        armed_round2 <= armed_round2 | merge_round2;
      end else begin
        armed_round1 <= moved(armed_round1);
        armed_round2 <= moved(armed_round2);
      end
      after_last <= after_move(prod_issue ? ~((prod_onehot << 1) - NC'(1)) : after_last);

      // Queue of channels to read
      queued[0] = next_queue[0];
      queued[1] = next_queue[1];
      handed    = prod_next;
      queued[0].rank = remapped(queued[0].rank);
      queued[1].rank = remapped(queued[1].rank);
      handed.rank    = remapped(handed.rank);
      next_queue[0] <= queued[0];
      next_queue[1] <= queued[1];
      if (next_pop) begin
        next_queue[0] <= next_valid[1] ? queued[1] : handed;
        next_queue[1] <= handed;
        next_valid[0] <= (next_valid[1] & ~cont_skip & ~load_ahead) | prod_push;
        next_valid[1] <= next_valid[1] & prod_push;
      end else if (load_ahead) begin
        next_valid[1] <= 1'b0;
      end else if (prod_push & next_valid[0]) begin
        next_queue[1] <= handed;
        next_valid[1] <= 1'b1;
      end else if (prod_push) begin
        next_queue[0] <= handed;
        next_valid[0] <= 1'b1;
      end
    end
  end

  // Remaining-byte loop

  // R less the total of the head entry is kept in a register beside R, so a
  // take in a running grant follows from its sign alone, and R only loads
  // values worked out before the decision. The first decision of a grant
  // compares the grant with the head entry.
  logic [17:0] r_in;
  logic [18:0] margin;
  logic        decide;
  logic        fits;
  // The cut's room check stays a net of its own, so that a metal-only
  // change of the cut rule can rewire it on spare cells
  (* keep *) logic cut_fits;
  logic        cut_long;
  logic [17:0] r_take;
  logic        bj_left;
  logic        more;
  logic        filled;

  assign r_in     = idle ? g_bytes : remaining;
  assign decide   = (start | (state == RUN)) & visit & cur_valid & cmd_room;
  assign fits     = idle ? (g_bytes >= {4'd0, cur.total}) : ~margin[18];
  assign cut_fits = r_in >= {15'd0, cur.header} + 18'd3;
  assign cut_long = r_in > 18'd257;
  assign r_take   = idle ? g_bytes - {4'd0, cur.total} : margin[17:0];
  assign bj_left  = $signed(visit_bj) > $signed({11'd0, cur.size});
  assign more     = visit_left > 10'd1;

  // A grant that its takes filled exactly stops in the cycle after the last
  // take. Otherwise it waits to visit the next channel only to stop there,
  // and that read can wait for the channel's round-one commit.
  assign filled = (state == RUN) & ~visit & (remaining == '0) & cmd_room;

  assign take  = decide & fits;
  assign cut   = decide & ~fits & cut_fits;
  assign stop  = (decide & ~fits & ~cut_fits) | ((start | (state == RUN)) & ~visit & nothing_left & cmd_room)
               | filled;
  assign stay  = take & more & (visit_round2 | bj_left | cont_ok);
  assign leave = take & ~stay;

  assign cont_in   = take & more & ~visit_round2 & ~bj_left & cont_ok;
  assign promote   = (state != FINISH) & ~visit & slot_valid & ~slot_empty & ~filled & ~patch_slot;
  assign finish_exit = (state == FINISH) & (~end_pending | cmd_room);
  assign switch_in = (leave & slot_valid & ~slot_empty) | promote;

  assign visit_empties = leave & ~more;

  // A cut leaves R as it was; the end command after it pads nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (take) begin
      remaining <= r_take;
    end else if (start) begin
      remaining <= g_bytes;
    end
  end

  // Polling

  logic        poll_count_due;
  logic        poll_take;
  logic        poll_cut;
  logic        poll;
  logic [21:0] data_signed;
  logic [21:0] r_signed;

  assign data_signed    = {8'd0, cur.data};
  assign r_signed       = {4'd0, r_in};
  assign poll_count_due = visit_poll_pdu_on & (visit_pdu_count >= visit_poll_pdu_last);
  assign poll_take = poll_count_due
                   | ((visit_poll_byte != '0)
                      & ($signed(data_signed) >= $signed({visit_poll_room[20], visit_poll_room})))
                   | (visit_left == 10'd1);
  assign poll_cut  = poll_count_due
                   | ((visit_poll_byte != '0) & (cut_long ? ($signed(r_signed) > $signed(visit_poll_limit))
                                                          : ($signed(r_signed) >= $signed(visit_poll_limit))));
  assign poll      = fits ? poll_take : poll_cut;

  // Visit state after a take

  logic [10:0] after_line;
  logic [17:0] after_sn;
  logic [9:0]  after_desc_rel;
  logic [24:0] after_bj;
  logic [7:0]  after_pdu_count;
  logic [19:0] after_byte_count;
  logic [20:0] after_poll_room;
  logic [21:0] after_poll_limit;
  logic [15:0] after_bytes;
  logic [17:0] after_polled_sn;
  logic [2:0]  rlc_size;

  assign rlc_size         = visit_sn18 ? 3'd3 : 3'd2;
  assign after_line       = ring_add(visit_line, {1'b0, cur.lines}, visit_ring_size);
  assign after_sn         = visit_sn18 ? visit_sn + 18'd1 : {6'd0, visit_sn[11:0] + 12'd1};
  assign after_desc_rel   = desc_next(visit_desc_rel, visit_desc_size);
  assign after_bj         = visit_bj - {11'd0, cur.size};
  assign after_bytes      = visit_bytes + {2'b00, cur.len} - {2'b00, visit_so};
  assign after_polled_sn  = poll_take ? visit_sn : visit_polled_sn;

  always_comb begin
    logic [20:0] count;
    count            = {1'b0, visit_byte_count} + {7'd0, cur.data};
    after_pdu_count  = poll_take ? 8'd0 : ((visit_pdu_count == 8'hFF) ? 8'hFF : visit_pdu_count + 8'd1);
    after_byte_count = poll_take ? 20'd0 : (count[20] ? 20'hFFFFF : count[19:0]);
    after_poll_room  = poll_take ? {1'b0, visit_poll_byte} : visit_poll_room - {7'd0, cur.data};
    after_poll_limit = poll_take ? ({2'b00, visit_poll_byte} + {19'd0, rlc_size} + 22'd2)
                                 : (visit_poll_limit - {8'd0, cur.size} + {19'd0, rlc_size});
  end

  // Decision queue

  logic [15:0] read_slot;
  logic [3:0]  head_index;
  logic        push_ready;
  logic        fix_ready;
  entry_t      push_entry;
  entry_t      fix_entry;

  // A length that is returning from the descriptor RAM in this cycle goes
  // to the decision queue at once, without waiting for the window. Returns
  // come in position order, so the one in flight is the one after known.
  logic        push_bypass;
  logic [13:0] push_len;
  logic [13:0] window_len;
  logic [13:0] return_len;

  // Where read_pos stands against the window, the fetch in flight and a cut
  // head PDU is registered from the next values of those registers, formed
  // for a take and for none, so the queue's choices start from flops.
  // read_slot marks the window slot of read_pos, one-hot.
  logic            read_known;
  logic            read_in_flight;
  logic            read_cut_head;
  logic [9:0]      known_next;
  logic [1:0][9:0] known_if;
  (* keep *) logic [1:0] read_known_if;
  (* keep *) logic [1:0] read_in_flight_if;
  (* keep *) logic [1:0] read_cut_head_if;

  assign known_next  = switch_in ? {7'd0, slot.table_count} : fetch_return ? fetch_pipe[2].to
                     : pub_direct ? known + 10'd1 : known;
  assign known_if[0] = promote ? {7'd0, slot.table_count} : fetch_arrive ? fetch_pipe[2].to
                     : pub_direct ? known + 10'd1 : known;
  assign known_if[1] = switch_if_take ? {7'd0, slot.table_count} : fetch_arrive ? fetch_pipe[2].to
                     : pub_direct ? known + 10'd1 : known;

  for (genvar t = 0; t < 2; t++) begin : g_read_if
    logic [13:0] so_if;

    assign so_if                = ((t == 1) ? switch_if_take : promote) ? slot.so : (t == 1) ? 14'd0 : visit_so;
    assign read_known_if[t]     = known_if[t] > queue_next[t].read_pos;
    assign read_in_flight_if[t] = queue_next[t].read_pos < fetch_pipe[1].to;
    assign read_cut_head_if[t]  = (queue_next[t].read_pos == '0) & (so_if != '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_known     <= 1'b0;
      read_in_flight <= 1'b0;
      read_cut_head  <= 1'b0;
    end else if (take) begin
      read_known     <= read_known_if[1];
      read_in_flight <= read_in_flight_if[1];
      read_cut_head  <= read_cut_head_if[1];
    end else begin
      read_known     <= read_known_if[0];
      read_in_flight <= read_in_flight_if[0];
      read_cut_head  <= read_cut_head_if[0];
    end
  end

  assign head_index  = {2'b00, visit_head_low};
  assign push_bypass = fetch_arrive & ~read_known & read_in_flight;

  always_comb begin
    window_len = '0;
    return_len = '0;
    for (int k = 0; k < 16; k++) begin
      window_len |= window[k] & {14{read_slot[k]}};
      return_len |= drd_words[64*(k%4)+11 +: 14] & {14{read_slot[k]}};
    end
  end

  assign push_len    = push_bypass ? return_len : window_len;
  assign push_ready  = visit & (read_known | push_bypass) & ~read_cut_head;
  assign fix_ready   = visit & ~cur_valid & (head_pos == '0) & (known != '0) & (visit_so != '0);
  assign push_entry  = make_entry(push_len, 14'd0, visit_sn18);
  assign fix_entry   = make_entry(window[head_index], visit_so, visit_sn18);

  // Next state of the queue, for a take and for none. The take chooses
  // last, and the margin follows the new head.
  typedef struct packed {
    logic        cur_valid;
    logic        nxt_valid;
    entry_t      cur;
    entry_t      nxt;
    logic [9:0]  head_pos;
    logic [9:0]  read_pos;
    logic [15:0] read_slot;
  } queue_t;

  queue_t       queue_now;
  queue_t [1:0] queue_next;
  logic         stay_if_take;
  logic         switch_if_take;

  assign stay_if_take   = more & (visit_round2 | bj_left | cont_ok);
  assign switch_if_take = ~stay_if_take & slot_valid & ~slot_empty;

  assign queue_now.cur_valid = cur_valid;
  assign queue_now.nxt_valid = nxt_valid;
  assign queue_now.cur       = cur;
  assign queue_now.nxt       = nxt;
  assign queue_now.head_pos  = head_pos;
  assign queue_now.read_pos  = read_pos;
  assign queue_now.read_slot = read_slot;

  // A new visit loads the queue from the oldest read
  queue_t queue_load;

  always_comb begin
    queue_load           = queue_now;
    queue_load.cur_valid = slot_first_ok;
    queue_load.nxt_valid = slot.table_count > 3'd1;
    queue_load.cur       = slot_first;
    queue_load.nxt       = slot_second;
    queue_load.head_pos  = '0;
    queue_load.read_pos  = slot_read_pos;
    queue_load.read_slot = 16'd1 << ({2'b00, slot.desc_head[1:0]} + slot_read_pos[3:0]);
  end

  // The data of an emptied queue is never read again, as the visit ends with
  // it, so only the valid bits wait on the end of the grant or a reload.
  always_comb begin
    queue_t q;

    // Without a take: a new visit, or a fill of the queue
    q = queue_now;
    if (promote) begin
      q = queue_load;
    end else if (visit) begin
      if (~cur_valid) begin
        if (fix_ready) begin
          q.cur_valid = 1'b1;
          q.cur       = fix_entry;
        end else if (push_ready & ~((head_pos == '0) & (visit_so != '0))) begin
          q.cur_valid = 1'b1;
          q.cur       = push_entry;
          q.read_pos  = read_pos + 10'd1;
          q.read_slot = {read_slot[14:0], read_slot[15]};
        end
      end else if (~nxt_valid & push_ready) begin
        q.nxt_valid = 1'b1;
        q.nxt       = push_entry;
        q.read_pos  = read_pos + 10'd1;
        q.read_slot = {read_slot[14:0], read_slot[15]};
      end
    end
    if (restart | finish_exit) begin
      q.cur_valid = 1'b0;
      q.nxt_valid = 1'b0;
    end
    queue_next[0] = q;

    // With a take: the next visit, or the next entry of this one
    q = queue_now;
    if (switch_if_take) begin
      q = queue_load;
    end else begin
      q.head_pos = head_pos + 10'd1;
      if (nxt_valid) begin
        q.cur       = nxt;
        q.nxt_valid = push_ready;
        q.nxt       = push_entry;
      end else begin
        q.cur_valid = push_ready;
        q.cur       = push_entry;
      end
      if (push_ready) begin
        q.read_pos  = read_pos + 10'd1;
        q.read_slot = {read_slot[14:0], read_slot[15]};
      end
    end
    if (~stay_if_take & ~switch_if_take) begin
      q.cur_valid = 1'b0;
      q.nxt_valid = 1'b0;
    end
    queue_next[1] = q;
  end

  // Margin candidates, each from flops and the grant alone. They are kept
  // as wires so that synthesis does not share one subtractor among them,
  // which would put the take, or the choice between staying and switching,
  // in front of the carry chain.
  logic [13:0]            stay_total;
  (* keep *) logic [18:0] margin_stay;
  (* keep *) logic [18:0] margin_switch;
  (* keep *) logic [18:0] margin_grant_stay;
  (* keep *) logic [18:0] margin_grant_switch;
  (* keep *) logic [18:0] margin_hold;
  (* keep *) logic [18:0] margin_grant;
  logic [18:0]            margin_take;
  logic [18:0]            margin_grant_take;

  assign stay_total          = nxt_valid ? nxt.total : push_entry.total;
  assign margin_stay         = margin - {5'd0, stay_total};
  assign margin_switch       = margin - {5'd0, slot_first.total};
  assign margin_grant_stay   = {1'b0, g_bytes} - {5'd0, cur.total} - {5'd0, stay_total};
  assign margin_grant_switch = {1'b0, g_bytes} - {5'd0, cur.total} - {5'd0, slot_first.total};
  assign margin_hold         = {1'b0, remaining} - {5'd0, queue_next[0].cur.total};
  assign margin_grant        = {1'b0, g_bytes} - {5'd0, queue_next[0].cur.total};
  assign margin_take         = switch_if_take ? margin_switch : margin_stay;
  assign margin_grant_take   = switch_if_take ? margin_grant_switch : margin_grant_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
      cur       <= '0;
      nxt       <= '0;
      head_pos  <= '0;
      read_pos  <= '0;
      read_slot <= 16'd1;
      margin    <= '0;
    end else if (take) begin
      {cur_valid, nxt_valid, cur, nxt, head_pos, read_pos, read_slot} <= queue_next[1];
      margin <= idle ? margin_grant_take : margin_take;
    end else begin
      {cur_valid, nxt_valid, cur, nxt, head_pos, read_pos, read_slot} <= queue_next[0];
      margin <= start ? margin_grant : margin_hold;
    end
  end

  // Visit registers

  logic        cut_done;
  logic        cut_poll;
  logic [13:0] cut_data;
  logic [13:0] cut_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit        <= 1'b0;
      visit_tag    <= '0;
      visit_round2 <= 1'b0;
    end else if (restart | finish_exit) begin
      visit     <= 1'b0;
      visit_tag <= visit_tag + 2'd1;
    end else if (switch_in) begin
      visit        <= 1'b1;
      visit_tag    <= visit_tag + 2'd1;
      visit_round2 <= slot.round2;
    end else if (leave) begin
      visit     <= 1'b0;
      visit_tag <= visit_tag + 2'd1;
    end else if (cont_in) begin
      visit_round2 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_channel       <= '0;
      visit_lcid          <= '0;
      visit_sn18          <= 1'b0;
      visit_ring_base     <= '0;
      visit_ring_size     <= '0;
      visit_desc_base     <= '0;
      visit_desc_size     <= '0;
      visit_poll_pdu_last <= '0;
      visit_poll_pdu_on   <= 1'b0;
      visit_poll_byte     <= '0;
      visit_head_low      <= '0;
      visit_data_line     <= '0;
      visit_data_byte     <= '0;
    end else if (switch_in) begin
      visit_channel       <= slot.channel;
      visit_lcid          <= slot.lcid;
      visit_sn18          <= slot.sn18;
      visit_ring_base     <= slot.ring_base;
      visit_ring_size     <= slot.ring_size;
      visit_desc_base     <= slot.desc_base;
      visit_desc_size     <= slot.desc_size;
      visit_poll_pdu_last <= slot.poll_pdu - 8'd1;
      visit_poll_pdu_on   <= slot.poll_pdu != '0;
      visit_poll_byte     <= slot.poll_byte;
      visit_head_low      <= slot.desc_head[1:0];
      visit_data_line     <= slot_data_line;
      visit_data_byte     <= slot_data_byte;
    end else if (patch_visit) begin
      visit_lcid          <= cfg_held.lcid;
      visit_poll_pdu_last <= cfg_held.poll_pdu - 8'd1;
      visit_poll_pdu_on   <= cfg_held.poll_pdu != '0;
      visit_poll_byte     <= cfg_held.poll_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_rank <= '0;
    end else begin
      visit_rank <= remapped(switch_in ? slot.rank : visit_rank);
    end
  end

  // The visit's Bj and byte-poll room with a settings packet's new fields.
  // Between grants the visit holds them as it entered, grown.
  logic [20:0] patch_poll_room;
  logic [21:0] patch_poll_limit;

  assign patch_poll_room  = {1'b0, cfg_held.poll_byte} - {1'b0, visit_byte_count};
  assign patch_poll_limit = {patch_poll_room[20], patch_poll_room} + {19'd0, rlc_size}
                          + ((visit_so != '0) ? 22'd4 : 22'd2);

  // Running state of the visit
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_bj         <= '0;
      visit_staged     <= '0;
      visit_left       <= '0;
      visit_line       <= '0;
      visit_sn         <= '0;
      visit_so         <= '0;
      visit_desc_rel   <= '0;
      visit_pdu_count  <= '0;
      visit_byte_count <= '0;
      visit_poll_room  <= '0;
      visit_polled     <= 1'b0;
      visit_polled_sn  <= '0;
      visit_taken      <= '0;
      visit_bytes      <= '0;
    end else if (switch_in) begin
      visit_bj         <= slot_bj;
      visit_staged     <= slot_staged;
      visit_left       <= slot_staged;
      visit_line       <= slot.line;
      visit_sn         <= slot.sn;
      visit_so         <= slot.so;
      visit_desc_rel   <= slot.desc_head;
      visit_pdu_count  <= slot.pdu_count;
      visit_byte_count <= slot.byte_count;
      visit_poll_room  <= slot_poll_room;
      visit_polled     <= 1'b0;
      visit_polled_sn  <= '0;
      visit_taken      <= '0;
      visit_bytes      <= '0;
    end else begin
      if (take) begin
        visit_bj         <= after_bj;
        visit_line       <= after_line;
        visit_sn         <= after_sn;
        visit_so         <= '0;
        visit_desc_rel   <= after_desc_rel;
        visit_pdu_count  <= after_pdu_count;
        visit_byte_count <= after_byte_count;
        visit_poll_room  <= after_poll_room;
        visit_polled     <= visit_polled | poll_take;
        visit_polled_sn  <= after_polled_sn;
        visit_taken      <= visit_taken + 10'd1;
        visit_bytes      <= after_bytes;
      end
      if (patch_visit) begin
        visit_bj        <= {{3{cfg_bj_grown[21]}}, cfg_bj_grown};
        visit_poll_room <= patch_poll_room;
      end
      visit_staged <= visit_staged + (pub_visit ? 10'd1 : 10'd0);
      visit_left   <= visit_left - (take ? 10'd1 : 10'd0) + (pub_visit ? 10'd1 : 10'd0);
    end
  end

  // Cut threshold of byte polling, R at which a cut's data reaches the poll
  // limit. A new visit forms it from the oldest read, and takes carry it on.
  logic [21:0] slot_poll_limit;

  assign slot_poll_limit = {slot_poll_room[20], slot_poll_room} + {19'd0, slot_rlc}
                         + (slot_segment ? 22'd4 : 22'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_poll_limit <= '0;
    end else if (switch_in) begin
      visit_poll_limit <= slot_poll_limit;
    end else if (take) begin
      visit_poll_limit <= after_poll_limit;
    end else if (patch_visit) begin
      visit_poll_limit <= patch_poll_limit;
    end
  end

  // A cut ends the grant; its effect on the visit is applied in FINISH
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_done <= 1'b0;
      cut_poll <= 1'b0;
      cut_data <= '0;
      cut_size <= '0;
    end else if (cut) begin
      cut_done <= 1'b1;
      cut_poll <= poll_cut;
      cut_data <= cmd_new_data_len;
      cut_size <= cut_data_size;
    end else if (finish_exit) begin
      cut_done <= 1'b0;
    end
  end

  // Descriptor fetches of the visit

  logic [9:0]  fetch_pos;
  logic [9:0]  fetch_rel;
  logic [9:0]  fetch_end;
  logic [9:0]  fetch_to;
  logic        fetch_whole;
  logic [2:0]  fetch_count;
  logic [2:0]  fetch_room;
  logic [9:0]  fetch_global;
  logic [4:0]  fetch_ahead;
  logic [7:0]  fetch_row_up;
  logic [9:0]  fetch_next_row;
  logic        fetch_issue;

  fetch_t     fetch_new;

  assign fetch_room   = 3'd4 - {1'b0, fetch_rel[1:0]};
  assign fetch_end    = fetch_pos + {7'd0, fetch_room};
  assign fetch_whole  = fetch_end <= visit_staged;
  assign fetch_to     = fetch_whole ? fetch_end : visit_staged;

  // Descriptors in the fetch, at most 4, from the low bits alone
  assign fetch_count  = fetch_whole ? fetch_room : 3'(visit_staged[2:0] - fetch_pos[2:0]);
  assign fetch_global = {visit_desc_base, 3'b000} + fetch_rel;

  // The ring holds whole rows, so the next row either follows or wraps to 0
  assign fetch_row_up   = fetch_rel[9:2] + 8'd1;
  assign fetch_next_row = (fetch_row_up == {visit_desc_size, 1'b0}) ? 10'd0 : {fetch_row_up, 2'b00};
  assign fetch_valid  = visit & (fetch_pos < visit_staged) & ({1'b0, fetch_ahead} + {2'b00, fetch_room} <= 6'd16);
  assign fetch_row    = fetch_global[9:2];
  assign fetch_issue  = fetch_valid & fetch_accept;

  always_comb begin
    logic [3:0] first_word;
    logic [3:0] last_word;
    first_word       = {2'b00, fetch_rel[1:0]};
    last_word        = first_word + {1'b0, fetch_count};
    fetch_new.valid  = fetch_issue;
    fetch_new.tag    = visit_tag;
    fetch_new.row    = 2'(({2'b00, visit_head_low} + fetch_pos[3:0] - first_word) >> 2);
    fetch_new.to     = fetch_to;
    for (int k = 0; k < 4; k++) begin
      fetch_new.words[k] = (4'(k) >= first_word) & (4'(k) < last_word);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pipe[0] <= '0;
      fetch_pipe[1] <= '0;
      fetch_pipe[2] <= '0;
    end else begin
      fetch_pipe[0] <= fetch_new;
      fetch_pipe[1] <= fetch_pipe[0];
      fetch_pipe[2] <= fetch_pipe[1];
    end
  end

  // The queue reads a return only while the visit goes on, so it takes it
  // before the switch is known.
  assign fetch_arrive = fetch_pipe[2].valid & drd_words_valid & visit & (fetch_pipe[2].tag == visit_tag);
  assign fetch_return = fetch_arrive & ~switch_in;

  // Returns of the visit that left last go to the context until the tag
  // moves on again. They carry the tag just before the present one, which
  // no other fetch can carry before that.
  logic handback_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      handback_live <= 1'b0;
    end else begin
      handback_live <= leave_valid | (handback_live & ~(restart | finish_exit | switch_in));
    end
  end

  assign handback_return = fetch_pipe[2].valid & drd_words_valid & handback_live
                         & (fetch_pipe[2].tag + 2'd1 == visit_tag);
  assign handback_words  = fetch_pipe[2].words;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ahead <= '0;
      fetch_pos <= '0;
      fetch_rel <= '0;
    end else if (switch_in) begin
      fetch_ahead <= {2'b00, slot.table_count};
      fetch_pos <= {7'd0, slot.table_count};
      fetch_rel <= slot_fetch_rel;
    end else begin
      fetch_ahead <= fetch_ahead + (fetch_issue ? {2'b00, fetch_count} : {4'd0, pub_direct}) - (stay ? 5'd1 : 5'd0);
      if (fetch_issue) begin
        fetch_pos <= fetch_to;
        fetch_rel <= fetch_whole ? fetch_next_row : {fetch_rel[9:2], fetch_rel[1:0] + fetch_count[1:0]};
      end else if (pub_direct) begin
        fetch_pos <= fetch_pos + 10'd1;
        fetch_rel <= (fetch_rel[1:0] == 2'd3) ? fetch_next_row : {fetch_rel[9:2], fetch_rel[1:0] + 2'd1};
      end
    end
  end

  // A PDU published to the visited channel, when every staged length is
  // already in the window and none is being fetched, has its length taken
  // from the publish. A fetch would return it four cycles later, too late
  // for a queue that decides a 16-byte subPDU every cycle.
  assign pub_direct      = pub_visit & (known == visit_staged) & (fetch_pos == visit_staged) & ~fetch_ahead[4];
  assign pub_direct_slot = {2'b00, visit_head_low} + visit_staged[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      known <= '0;
    end else begin
      known <= known_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else if (switch_in) begin
      window[3:0] <= slot.table_len;
      window[7:4] <= slot.table_len;
    end else if (fetch_return) begin
      for (int k = 0; k < 4; k++) begin
        if (fetch_pipe[2].words[k]) begin
          window[{fetch_pipe[2].row, 2'(k)}] <= drd_words[64*k+24 -: 14];
        end
      end
    end else if (pub_direct) begin
      window[pub_direct_slot] <= seen_length;
    end
  end

  // Grant control

  // Every event sets rearm but a packet that cfg_reject lets through, so
  // rearm alone tells whether the armed choice holds
  assign armed = ~cfg_reject & ~cfg_applied & ~rearm & ~cfg_hold & ~snap_owed & (state == IDLE)
               & (~armed_any | (visit & cur_valid));
  assign start = g_valid & armed & cmd_room;

  assign g_pop       = start;
  assign grant_start = start;
  assign cfg_allow   = (state == IDLE) & ~g_valid & ~commit_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= (state == IDLE) ? ~start : finish_exit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start & (stop | cut | (leave & ~switch_in & nothing_more))) begin
            state <= FINISH;
          end else if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (stop | cut | (leave & ~switch_in & nothing_more)) begin
            state <= FINISH;
          end
        end
        default: begin
          if (~end_pending | cmd_room) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // An end command is still owed after a cut or a final take; a stop
  // sends it in its own cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else if (cut | (leave & ~switch_in & nothing_more)) begin
      end_pending <= 1'b1;
    end else if (stop) begin
      end_pending <= 1'b0;
    end else if ((state == FINISH) & cmd_room) begin
      end_pending <= 1'b0;
    end
  end

  // Packets that leave the armed choice as it is
  // A settings packet for a channel with nothing staged changes no armed
  // set, and a priority move of it renumbers the armed ranks in place. One
  // whose credit bit stays lets the armed grant start in the next cycle,
  // or in the cycle after that when it moves the channel. One that changes
  // the credit moves only the first channel with credit, which the
  // first-choice stages show two edges after the packet; the grant waits
  // for that, as the underrun flag is taken from it.
  // A settings packet for a staged channel that keeps its enable and credit
  // bit leaves the sets as they are; its new fields and cap go into the
  // loaded reads and the visit in the cycle after the packet, and the grant
  // may start in the cycle after that. A priority move of it passes when no
  // other armed channel lies between its old rank and its new one, so that
  // the armed channels keep their order among themselves.
  // A geometry packet applies only to a channel that is disabled and
  // empty, which no armed set or loaded read holds.
  // The checks are registered in the packet's cycle, the context's credit
  // check beside them, and a packet that fails them sets rearm a cycle
  // later.
  logic [NC-1:0]   cfg_between;
  logic            cfg_cross;
  logic            cfg_quiet_now;
  logic            cfg_loose_now;
  logic            cfg_hold;

  assign cfg_between   = ((move_old_from & ~move_new_from) << 1) | (move_new_from & ~move_old_from);
  assign cfg_cross     = ((move_old_at & armed_round2) != '0) & ((cfg_between & armed_round2) != '0);
  assign cfg_quiet_now = ~rearm
                       & (~cfg_settings | ~chan_staged[cfg_channel]
                          | ((cfg_enable == chan_enable[cfg_channel]) & ~cfg_cross));
  // Whether a change of the credit bit may pass: a channel with nothing
  // staged, since the credit bit goes in at the channel's rank in the
  // order; or a geometry packet
  assign cfg_loose_now = ~cfg_settings | ~chan_staged[cfg_channel];

  assign settled    = rearm_wait == '0;
  assign cfg_reject = cfg_check & ~(cfg_quiet & (cfg_credit_same | cfg_loose));

  // The grant waits in the cycle of the new fields when they go into the
  // visit or the oldest read, when the packet changes a credit bit, and in
  // the cycle of a move, whose first-choice stages are exact an edge later
  assign cfg_hold = patch_visit | patch_slot | (cfg_patch & ~cfg_credit_same) | sort_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_check    <= 1'b0;
      cfg_quiet    <= 1'b0;
      cfg_loose    <= 1'b0;
      settled_last <= 1'b0;
    end else begin
      cfg_check    <= cfg_applied;
      cfg_quiet    <= cfg_quiet_now;
      cfg_loose    <= cfg_loose_now;
      settled_last <= settled;
    end
  end

  // Snapshot changes held back
  // A change of the armed sets whose reload or merge a packet or a
  // priority move holds back keeps the grant from starting until it is
  // made, so that a grant sampled late enough to see a new PDU takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_owed <= 1'b0;
    end else begin
      snap_owed <= (state == IDLE) & ~rearm & snap_changed & ~restart & ~merge
                 & ((~reload_cond & ~merge_cond) | snap_owed);
    end
  end

  // Each event waits until its change reaches the first-choice snapshot,
  // and the reload reads the snapshot of the edge after the count ends.
  // The last commit of a grant writes Bj and the staged count an edge after
  // the end, and the context registers the channel's credit from the
  // committed Bj at that same edge. Three stages follow, so the snapshot is
  // exact 4 edges after the end and a wait of 3 serves. Bj grows at the
  // start, an edge before the end at the soonest, so its credit is in by
  // then too.
  // Merges wait one edge more, since they take the snapshot of the cycle
  // in which the count ends. The first-choice registers reset with the
  // context, so a reset waits for nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      rearm      <= 1'b1;
      rearm_wait <= '0;
    end else if (finish_exit) begin
      rearm      <= 1'b1;
      rearm_wait <= 3'd3;
    end else begin
      // A settings packet that passed changes no armed set, so only one
      // that failed waits for its change to reach the snapshot
      if (cfg_patch & cfg_reject) begin
        rearm_wait <= 3'd4;
      end else if (rearm_wait != '0) begin
        rearm_wait <= rearm_wait - 3'd1;
      end
      if (cfg_reject) begin
        rearm <= 1'b1;
      end else if (restart) begin
        rearm <= 1'b0;
      end
    end
  end

  assign grant_done = finish_exit;

  // A grant whose first channel with credit has nothing staged, as the
  // grant's visits see it, so its first visit is not that channel in round
  // one. The latest snapshot can already show a PDU that the armed set has
  // not taken in, and first_credit_staged would then hide the underrun.
  assign underrun = start & first_credit_valid
                  & ~(visit & ~visit_round2 & (visit_rank == first_credit));

  // Hand-off to status

  // A take that leaves the channel hands over the state after that take.
  // A cut or a stop ends the grant, and the visit is handed over in FINISH.
  logic finish_visit;

  assign finish_visit = finish_exit & visit;

  always_comb begin
    logic [20:0] count;
    count                 = {1'b0, visit_byte_count} + {7'd0, cut_data};
    leave_valid           = 1'b0;
    leave_channel         = visit_channel;
    leave_taken           = visit_taken;
    leave_bytes           = visit_bytes;
    leave_head_line       = visit_line;
    leave_head_sn         = visit_sn;
    leave_so              = visit_so;
    leave_desc_head       = visit_desc_rel;
    leave_bj              = visit_bj;
    leave_poll_pdu_count  = visit_pdu_count;
    leave_poll_byte_count = visit_byte_count;
    leave_polled          = visit_polled;
    leave_polled_sn       = visit_polled_sn;
    if (leave) begin
      leave_valid           = 1'b1;
      leave_taken           = visit_taken + 10'd1;
      leave_bytes           = after_bytes;
      leave_head_line       = after_line;
      leave_head_sn         = after_sn;
      leave_so              = '0;
      leave_desc_head       = after_desc_rel;
      leave_bj              = after_bj;
      leave_poll_pdu_count  = after_pdu_count;
      leave_poll_byte_count = after_byte_count;
      leave_polled          = visit_polled | poll_take;
      leave_polled_sn       = after_polled_sn;
    end else if (finish_visit) begin
      leave_valid = 1'b1;
      if (cut_done) begin
        leave_bytes           = visit_bytes + {2'b00, cut_data};
        leave_so              = visit_so + cut_data;
        leave_bj              = visit_bj - {11'd0, cut_size};
        leave_poll_pdu_count  = cut_poll ? 8'd0 : ((visit_pdu_count == 8'hFF) ? 8'hFF : visit_pdu_count + 8'd1);
        leave_poll_byte_count = cut_poll ? 20'd0 : (count[20] ? 20'hFFFFF : count[19:0]);
        leave_polled          = visit_polled | cut_poll;
        leave_polled_sn       = cut_poll ? visit_sn : visit_polled_sn;
      end
    end
  end

  // Lengths that the window holds from the visit's head PDU on, up to five,
  // go with the hand-off, so that the run-ahead table is full again at the
  // commit instead of some ten cycles later, which a grant that follows
  // closely would spend waiting for a fetch. They come from flops and the
  // fetch's return alone, and leave_moved tells status whether a take moved
  // the head one on, so the choice stays out of the remaining-byte loop.
  // Lengths that a fetch returns, or a publish gives, in the cycle of the
  // hand-off go with it too: a grant that ends while the fetch is on its way
  // would otherwise leave the table two short, and a grant that follows on
  // the same channel waits for a fetch after its second take. The return is
  // taken whenever it belongs to the visit, as the window takes it, but
  // without the switch, which the remaining-byte loop decides.
  logic [9:0]        ahead_known;
  logic [9:0]        known_kept;
  logic [15:0][13:0] window_kept;

  assign known_kept = fetch_arrive ? fetch_pipe[2].to : pub_direct ? known + 10'd1 : known;

  always_comb begin
    window_kept = window;
    if (fetch_arrive) begin
      for (int k = 0; k < 4; k++) begin
        if (fetch_pipe[2].words[k]) begin
          window_kept[{fetch_pipe[2].row, 2'(k)}] = drd_words[64*k+24 -: 14];
        end
      end
    end else if (pub_direct) begin
      window_kept[pub_direct_slot] = seen_length;
    end
  end

  assign ahead_known       = known_kept - visit_taken;
  assign leave_moved       = leave;
  assign leave_ahead_count = (ahead_known > 10'd5) ? 3'd5 : ahead_known[2:0];

  for (genvar j = 0; j < 5; j++) begin : g_ahead
    assign leave_ahead_len[j] = window_kept[4'({2'b00, visit_head_low} + visit_taken[3:0] + 4'(j))];
  end

  // Commands

  // Prefix: MAC subheader, RLC header with P and SI, then SO
  always_comb begin
    logic        mac_long;
    logic [15:0] mac_size;
    logic [1:0]  si;
    logic [7:0]  mac0;
    logic [7:0]  rlc0;
    logic [23:0] mac;
    logic [23:0] rlc;
    logic [15:0] offset;
    logic [63:0] bytes;
    logic [17:0] cut_size_wide;

    mac_long      = fits ? cur.long_size : cut_long;
    cut_size_wide = r_in - (cut_long ? 18'd3 : 18'd2);
    cut_data_size = cut_size_wide[13:0];
    mac_size      = fits ? {2'b00, cur.size} : cut_size_wide[15:0];
    si            = {cur.segment, ~fits};
    mac0          = {1'b0, mac_long, visit_lcid};
    mac           = mac_long ? {mac_size[7:0], mac_size[15:8], mac0} : {8'd0, mac_size[7:0], mac0};
    rlc0          = visit_sn18 ? {1'b1, poll, si, 2'b00, visit_sn[17:16]} : {1'b1, poll, si, visit_sn[11:8]};
    rlc           = visit_sn18 ? {visit_sn[7:0], visit_sn[15:8], rlc0} : {8'd0, visit_sn[7:0], rlc0};
    offset        = cur.segment ? {visit_so[7:0], 2'b00, visit_so[13:8]} : 16'd0;
    case ({mac_long, visit_sn18})
      2'b00:   bytes = {16'd0, offset, rlc[15:0], mac[15:0]};
      2'b01:   bytes = {8'd0, offset, rlc, mac[15:0]};
      2'b10:   bytes = {8'd0, offset, rlc[15:0], mac};
      default: bytes = {offset, rlc, mac};
    endcase
    cmd_new_prefix     = bytes;
    cmd_new_prefix_len = (mac_long ? 4'd3 : 4'd2) + {1'b0, rlc_size} + (cur.segment ? 4'd2 : 4'd0);
    cmd_new_data_len   = fits ? cur.data : (cut_data_size - {11'd0, cur.header});
  end

  assign cmd_new_line = cur.segment ? visit_data_line : visit_line;
  assign cmd_new_byte = cur.segment ? visit_data_byte : {1'b0, rlc_size};
  assign cmd_new_end  = stop | (state == FINISH);
  assign cmd_new_pad  = (state != FINISH) ? r_in : cut_done ? 18'd0 : remaining;
  assign cmd_new_push = take | cut | stop | ((state == FINISH) & end_pending & cmd_room);

  // Output register with one more entry behind it. A decision needs the
  // spare entry free, so cmd_ready never reaches back into the loop.
  logic cmd_skid_valid;
  logic cmd_pop;

  typedef struct packed {
    logic             end_cmd;
    logic             first;
    logic [CH_W-1:0]  channel;
    logic [63:0]      prefix;
    logic [3:0]       prefix_len;
    logic [7:0]       ring_base;
    logic [7:0]       ring_size;
    logic [10:0]      line;
    logic [3:0]       first_byte;
    logic [13:0]      data_len;
    logic             release_pdu;
    logic [10:0]      release_lines;
    logic [17:0]      pad;
  } command_t;

  command_t cmd_new;
  command_t cmd_out;
  command_t cmd_skid;

  always_comb begin
    cmd_new               = '0;
    cmd_new.end_cmd       = cmd_new_end;
    cmd_new.first         = start;
    if (cmd_new_end) begin
      cmd_new.pad = cmd_new_pad;
    end else begin
      cmd_new.channel       = visit_channel;
      cmd_new.prefix        = cmd_new_prefix;
      cmd_new.prefix_len    = cmd_new_prefix_len;
      cmd_new.ring_base     = visit_ring_base;
      cmd_new.ring_size     = visit_ring_size;
      cmd_new.line          = cmd_new_line;
      cmd_new.first_byte    = cmd_new_byte;
      cmd_new.data_len      = cmd_new_data_len;
      cmd_new.release_pdu   = fits;
      cmd_new.release_lines = {1'b0, cur.lines};
    end
  end

  assign cmd_room      = ~cmd_skid_valid;
  assign cmd_pop       = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid      <= 1'b0;
      cmd_skid_valid <= 1'b0;
      cmd_out        <= '0;
      cmd_skid       <= '0;
    end else begin
      if (cmd_skid_valid) begin
        if (cmd_pop) begin
          cmd_out        <= cmd_skid;
          cmd_skid_valid <= 1'b0;
        end
      end else if (cmd_new_push) begin
        if (~cmd_valid | cmd_pop) begin
          cmd_out   <= cmd_new;
          cmd_valid <= 1'b1;
        end else begin
          cmd_skid       <= cmd_new;
          cmd_skid_valid <= 1'b1;
        end
      end else if (cmd_pop) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  assign cmd_end           = cmd_out.end_cmd;
  assign cmd_first         = cmd_out.first;
  assign cmd_channel       = cmd_out.channel;
  assign cmd_prefix        = cmd_out.prefix;
  assign cmd_prefix_len    = cmd_out.prefix_len;
  assign cmd_ring_base     = cmd_out.ring_base;
  assign cmd_ring_size     = cmd_out.ring_size;
  assign cmd_line          = cmd_out.line;
  assign cmd_byte          = cmd_out.first_byte;
  assign cmd_data_len      = cmd_out.data_len;
  assign cmd_release       = cmd_out.release_pdu;
  assign cmd_release_lines = cmd_out.release_lines;
  assign cmd_pad           = cmd_out.pad;

endmodule
