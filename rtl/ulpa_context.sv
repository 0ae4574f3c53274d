// Per-channel context. Every channel's settings, ring pointers, credits,
// staged PDU count, buffered bytes, bucket, head PDU state and run-ahead
// table live in flops here. Ingress reads one channel combinationally
// through the view. Its events and the assembler's releases are registered
// and applied a cycle later, and the view shows a pending allocation of its
// own channel, so ingress sees every allocation in the next cycle. Commits
// apply at the next edge. A small engine keeps each channel's run-ahead
// table filled from the descriptor RAM.
module ulpa_context #(
  parameter int NUM_CHANNELS = 32,
  parameter int CH_W         = 5
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Channel settings
  input  logic                          set_valid,
  input  logic [CH_W-1:0]               set_channel,
  input  logic                          set_enable,
  input  logic                          set_pdcp_sn18,
  input  logic                          set_rlc_sn18,
  input  logic [5:0]                    set_lcid,
  input  logic [3:0]                    set_priority,
  input  logic [2:0]                    set_lcg,
  input  logic [15:0]                   set_pbr_step,
  input  logic [19:0]                   set_bucket_size,
  input  logic [7:0]                    set_poll_pdu,
  input  logic [19:0]                   set_poll_byte,

  // Channel geometry
  input  logic                          geo_valid,
  input  logic [CH_W-1:0]               geo_channel,
  input  logic [7:0]                    geo_ring_base,
  input  logic [7:0]                    geo_ring_size,
  input  logic [6:0]                    geo_desc_base,
  input  logic [6:0]                    geo_desc_size,
  input  logic [17:0]                   geo_rlc_sn_next,

  // Ingress view
  input  logic [CH_W-1:0]               view_channel,
  input  logic                          view_allocated,
  output logic                          view_enable,
  output logic                          view_pdcp_sn18,
  output logic                          view_rlc_sn18,
  output logic [7:0]                    view_ring_base,
  output logic [7:0]                    view_ring_size,
  output logic [10:0]                   view_ring_tail,
  output logic [11:0]                   view_free_lines,
  output logic [6:0]                    view_desc_base,
  output logic [6:0]                    view_desc_size,
  output logic [9:0]                    view_desc_tail,
  output logic [10:0]                   view_free_descs,
  output logic [17:0]                   view_rlc_sn,

  // Ingress events
  input  logic                          alloc_valid,
  input  logic [CH_W-1:0]               alloc_channel,
  input  logic [10:0]                   alloc_lines,
  input  logic                          drop_valid,
  input  logic [CH_W-1:0]               drop_channel,
  input  logic [10:0]                   drop_lines,
  input  logic                          pub_valid,
  input  logic [CH_W-1:0]               pub_channel,
  input  logic [13:0]                   pub_length,

  // Releases from the assembler
  input  logic                          rel_valid,
  input  logic [CH_W-1:0]               rel_channel,
  input  logic [10:0]                   rel_lines,

  // Channel vectors for the trimmer
  output logic [NUM_CHANNELS-1:0]       chan_enable,
  output logic [NUM_CHANNELS-1:0]       chan_staged,
  output logic [NUM_CHANNELS-1:0]       chan_credit,
  output logic [NUM_CHANNELS-1:0][3:0]  chan_priority,
  output logic                          set_credit_same,
  output logic                          set_capped_next,
  output logic                          set_credit_next,
  output logic [21:0]                   set_bj_grown,
  input  logic                          grant_start,

  // Channel load for the trimmer
  input  logic [NUM_CHANNELS-1:0]       load_select,
  output logic [5:0]                    load_lcid,
  output logic                          load_rlc_sn18,
  output logic [7:0]                    load_ring_base,
  output logic [7:0]                    load_ring_size,
  output logic [6:0]                    load_desc_base,
  output logic [6:0]                    load_desc_size,
  output logic [7:0]                    load_poll_pdu,
  output logic [19:0]                   load_poll_byte,
  output logic [20:0]                   load_bj,
  output logic                          load_bj_capped,
  output logic [15:0]                   load_pbr_step,
  output logic [19:0]                   load_bucket_size,
  output logic [9:0]                    load_staged,
  output logic [2:0]                    load_table_count,
  output logic [3:0][13:0]              load_table_len,
  output logic [10:0]                   load_head_line,
  output logic [17:0]                   load_head_sn,
  output logic [13:0]                   load_so,
  output logic [9:0]                    load_desc_head,
  output logic [7:0]                    load_poll_pdu_count,
  output logic [19:0]                   load_poll_byte_count,

  // Commits from ulpa_status
  input  logic                          commit_valid,
  input  logic [NUM_CHANNELS-1:0]       commit_select,
  input  logic [9:0]                    commit_taken,
  input  logic [15:0]                   commit_bytes,
  input  logic [10:0]                   commit_head_line,
  input  logic [17:0]                   commit_head_sn,
  input  logic [13:0]                   commit_so,
  input  logic [9:0]                    commit_desc_head,
  input  logic [24:0]                   commit_bj,
  input  logic [7:0]                    commit_poll_pdu_count,
  input  logic [19:0]                   commit_poll_byte_count,
  input  logic                          commit_polled,
  input  logic [17:0]                   commit_polled_sn,
  input  logic                          commit_moved,
  input  logic [2:0]                    commit_ahead_count,
  input  logic [4:0][13:0]              commit_ahead_len,

  // Descriptor fetches of the trimmer, and the returns of a visit that
  // has left
  input  logic                          fetch_valid,
  input  logic [7:0]                    fetch_row,
  output logic                          fetch_accept,
  input  logic                          leave_valid,
  input  logic [CH_W-1:0]               leave_channel,
  input  logic                          handback_return,
  input  logic [3:0]                    handback_words,

  // Descriptor read port
  output logic                          drd_valid,
  output logic [7:0]                    drd_row,
  input  logic                          drd_accept,
  input  logic [255:0]                  drd_words,
  input  logic                          drd_words_valid,

  // Fields for status packets
  output logic [7:0][15:0]              lcg_bytes,
  output logic [NUM_CHANNELS-1:0][15:0] chan_released_lines,
  output logic [NUM_CHANNELS-1:0][15:0] chan_released_descs,
  output logic [NUM_CHANNELS-1:0][11:0] chan_drops,
  output logic [NUM_CHANNELS-1:0][17:0] chan_polled_sn
);

  localparam int NC = NUM_CHANNELS;

  // Per-channel state
  logic [NC-1:0]        enable;
  logic [NC-1:0]        pdcp_sn18;
  logic [NC-1:0]        rlc_sn18;
  logic [NC-1:0][5:0]   lcid;
  logic [NC-1:0][3:0]   lc_priority;
  logic [NC-1:0][2:0]   lcg;
  logic [NC-1:0][15:0]  pbr_step;
  logic [NC-1:0][19:0]  bucket_size;
  logic [NC-1:0][7:0]   poll_pdu;
  logic [NC-1:0][19:0]  poll_byte;
  logic [NC-1:0][7:0]   ring_base;
  logic [NC-1:0][7:0]   ring_size;
  logic [NC-1:0][6:0]   desc_base;
  logic [NC-1:0][6:0]   desc_size;

  logic [NC-1:0][20:0]  bj;
  logic [NC-1:0][10:0]  ring_tail;
  logic [NC-1:0][9:0]   desc_tail;
  logic [NC-1:0][11:0]  free_lines;
  logic [NC-1:0][10:0]  free_descs;
  logic [NC-1:0][15:0]  released_lines;
  logic [NC-1:0][15:0]  released_descs;
  logic [NC-1:0][11:0]  drops;
  logic [NC-1:0][17:0]  rlc_sn;
  logic [NC-1:0][9:0]   staged;
  logic [NC-1:0][15:0]  buffered;
  logic [NC-1:0][3:0][13:0] table_len;
  logic [NC-1:0][2:0]   table_count;
  logic [NC-1:0][10:0]  head_line;
  logic [NC-1:0][17:0]  head_sn;
  logic [NC-1:0][13:0]  so;
  logic [NC-1:0][9:0]   desc_head;
  logic [NC-1:0][7:0]   poll_pdu_count;
  logic [NC-1:0][19:0]  poll_byte_count;
  logic [NC-1:0][17:0]  polled_sn;

  logic [NC-1:0]        empty;
  logic [NC-1:0][20:0]  bj_grown;

  // Channel selects
  logic [NC-1:0] view_sel;
  logic [NC-1:0] commit_sel;
  logic [NC-1:0] load_sel;
  logic [NC-1:0] set_sel;
  logic [NC-1:0] geo_sel;
  logic [NC-1:0] table_sel;

  logic [CH_W-1:0] table_channel;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      view_sel[c]   = view_channel == CH_W'(c);
      commit_sel[c] = commit_select[c];
      load_sel[c]   = load_select[c];
      set_sel[c]    = set_valid & (set_channel == CH_W'(c));
      geo_sel[c]    = geo_valid & (geo_channel == CH_W'(c));
      table_sel[c]  = table_channel == CH_W'(c);
    end
  end

  // Event registers
  // Allocations, drops, publishes and releases are applied one cycle after
  // their pulse. Ingress raises its valids late in the cycle, so they are
  // registered alone and the channel decode is registered beside them; the
  // reads of the channel's fields take the decode alone.
  // The trimmer follows publishes with the same delay.
  logic            alloc_seen;
  logic            drop_seen;
  logic            rel_seen;
  logic [NC-1:0]   alloc_match;
  logic [NC-1:0]   drop_match;
  logic [NC-1:0]   rel_match;
  logic [NC-1:0]   alloc_sel;
  logic [NC-1:0]   drop_sel;
  logic [NC-1:0]   rel_sel;
  logic [NC-1:0]   pub_sel;
  logic            pub_seen;
  logic [CH_W-1:0] pub_seen_channel;
  logic [10:0]     alloc_step;
  logic [10:0]     drop_step;
  logic [10:0]     rel_step;
  logic [13:0]     pub_step;
  logic            alloc_rel_match;
  logic            drop_rel_match;
  logic            alloc_rel_same;
  logic            drop_rel_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_seen       <= 1'b0;
      drop_seen        <= 1'b0;
      rel_seen         <= 1'b0;
      alloc_match      <= '0;
      drop_match       <= '0;
      rel_match        <= '0;
      pub_sel          <= '0;
      pub_seen         <= 1'b0;
      pub_seen_channel <= '0;
      alloc_step       <= '0;
      drop_step        <= '0;
      rel_step         <= '0;
      pub_step         <= '0;
      alloc_rel_match  <= 1'b0;
      drop_rel_match   <= 1'b0;
    end else begin
      alloc_seen       <= alloc_valid;
      drop_seen        <= drop_valid;
      rel_seen         <= rel_valid;
      pub_seen         <= pub_valid;
      pub_seen_channel <= pub_channel;
      for (int c = 0; c < NC; c++) begin
        alloc_match[c] <= alloc_channel == CH_W'(c);
        drop_match[c]  <= drop_channel == CH_W'(c);
        rel_match[c]   <= rel_channel == CH_W'(c);
        pub_sel[c]     <= pub_valid & (pub_channel == CH_W'(c));
      end
      alloc_step       <= alloc_lines;
      drop_step        <= drop_lines;
      rel_step         <= rel_lines;
      pub_step         <= pub_length;
      alloc_rel_match  <= alloc_channel == rel_channel;
      drop_rel_match   <= drop_channel == rel_channel;
    end
  end

  assign alloc_sel      = alloc_match & {NC{alloc_seen}};
  assign drop_sel       = drop_match & {NC{drop_seen}};
  assign rel_sel        = rel_match & {NC{rel_seen}};
  assign alloc_rel_same = alloc_rel_match & alloc_seen & rel_seen;
  assign drop_rel_same  = drop_rel_match & drop_seen & rel_seen;

  // Ring arithmetic
  function automatic logic [10:0] ring_add(input logic [10:0] position, input logic [10:0] step,
                                           input logic [11:0] size);
    logic [12:0] sum;
    logic [12:0] over;
    sum  = {2'b00, position} + {2'b00, step};
    over = sum - {1'b0, size};
    ring_add = over[12] ? sum[10:0] : over[10:0];
  endfunction

  function automatic logic [9:0] desc_add(input logic [9:0] index, input logic [9:0] step,
                                          input logic [10:0] size);
    logic [11:0] sum;
    logic [11:0] over;
    sum  = {2'b00, index} + {2'b00, step};
    over = sum - {1'b0, size};
    desc_add = over[11] ? sum[9:0] : over[9:0];
  endfunction

  // The descriptor after index, which is in the ring: it wraps only where
  // the sum meets the size, so an equality stands in for the subtraction
  function automatic logic [9:0] desc_next(input logic [9:0] index, input logic [6:0] size);
    logic [10:0] sum;
    sum       = {1'b0, index} + 11'd1;
    desc_next = (sum == {1'b0, size, 3'b000}) ? 10'd0 : sum[9:0];
  endfunction

  // Emptiness and the grown bucket
  // Whether Bj would reach the bucket size and whether the grown Bj is
  // positive are registered every cycle. Bj changes only by commits, which
  // end at least a few cycles before the next grant starts. A commit's
  // channel takes its credit bit from the committed Bj at the commit's own
  // edge, so that the trimmer's first-choice snapshot is exact an edge
  // sooner after a grant.
  logic [NC-1:0] bj_capped;
  logic [NC-1:0] credit;
  logic          commit_credit;

  for (genvar c = 0; c < NC; c++) begin : g_derived
    logic signed [21:0] sum;
    logic signed [22:0] excess;
    logic signed [21:0] reach;

    assign empty[c] = (free_lines[c] == {1'b0, ring_size[c], 3'b000})
                    & (free_descs[c] == {1'b0, desc_size[c], 3'b000});

    assign sum    = $signed({bj[c][20], bj[c]}) + $signed({6'b000000, pbr_step[c]});
    // Bj + pbr > bucket and Bj + pbr > 0, each as the sign of one sum
    assign excess = $signed({{2{bj[c][20]}}, bj[c]}) + $signed({7'd0, pbr_step[c]}) + $signed(~{3'd0, bucket_size[c]});
    assign reach  = $signed({bj[c][20], bj[c]}) + $signed({6'b000000, pbr_step[c]}) - 22'sd1;

    assign bj_grown[c] = ~enable[c]   ? bj[c]
                       : bj_capped[c] ? {1'b0, bucket_size[c]}
                       : sum[20:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        bj_capped[c] <= 1'b0;
        credit[c]    <= 1'b0;
      end else begin
        bj_capped[c] <= ~excess[22];
        if (commit_sel[c]) begin
          credit[c] <= commit_credit;
        end else begin
          credit[c] <= ~excess[22] ? (bucket_size[c] != '0) : ~reach[21];
        end
      end
    end
  end

  assign chan_credit = credit;

  assign chan_enable   = enable;
  assign chan_priority = lc_priority;
  assign chan_drops    = drops;
  assign chan_polled_sn      = polled_sn;
  assign chan_released_lines = released_lines;
  assign chan_released_descs = released_descs;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      chan_staged[c] = staged[c] != '0;
    end
  end

  // Ingress view
  // An allocation of the viewed channel shows in the next cycle's view. Its
  // tails and RLC SN come from the view registered in the allocation's
  // cycle, since ingress allocates the channel that it views. Free counts
  // come from the channel's own counters less the allocation that ingress
  // flags, so they hold every release that the status packet has counted.
  logic        view_pending;
  logic [10:0] view_ring_tail_old;
  logic [11:0] view_free_lines_old;
  logic [9:0]  view_desc_tail_old;
  logic [10:0] view_free_descs_old;
  logic [17:0] view_rlc_sn_old;
  logic [10:0]     seen_ring_tail;
  logic [9:0]      seen_desc_tail;
  logic [17:0]     seen_rlc_sn;
  logic [7:0]      seen_ring_size;
  logic [6:0]      seen_desc_size;
  logic            seen_sn18;
  logic [CH_W-1:0] seen_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_ring_tail  <= '0;
      seen_desc_tail  <= '0;
      seen_rlc_sn     <= '0;
      seen_ring_size  <= '0;
      seen_desc_size  <= '0;
      seen_sn18       <= 1'b0;
      seen_channel    <= '0;
    end else begin
      seen_ring_tail  <= view_ring_tail;
      seen_desc_tail  <= view_desc_tail;
      seen_rlc_sn     <= view_rlc_sn;
      seen_ring_size  <= view_ring_size;
      seen_desc_size  <= view_desc_size;
      seen_sn18       <= view_rlc_sn18;
      seen_channel    <= view_channel;
    end
  end

  assign view_pending    = alloc_seen & (view_channel == seen_channel);
  assign view_ring_tail  = view_pending ? ring_add(seen_ring_tail, alloc_step, {1'b0, seen_ring_size, 3'b000})
                         : view_ring_tail_old;
  assign view_free_lines = view_allocated ? view_free_lines_old - {1'b0, alloc_step} : view_free_lines_old;
  assign view_desc_tail  = view_pending ? desc_next(seen_desc_tail, seen_desc_size) : view_desc_tail_old;
  assign view_free_descs = view_allocated ? view_free_descs_old - 11'd1 : view_free_descs_old;
  assign view_rlc_sn     = ~view_pending ? view_rlc_sn_old
                         : seen_sn18     ? seen_rlc_sn + 18'd1
                         : {6'd0, seen_rlc_sn[11:0] + 12'd1};

  always_comb begin
    view_enable     = 1'b0;
    view_pdcp_sn18  = 1'b0;
    view_rlc_sn18   = 1'b0;
    view_ring_base  = '0;
    view_ring_size  = '0;
    view_ring_tail_old  = '0;
    view_free_lines_old = '0;
    view_desc_base  = '0;
    view_desc_size  = '0;
    view_desc_tail_old  = '0;
    view_free_descs_old = '0;
    view_rlc_sn_old     = '0;
    for (int c = 0; c < NC; c++) begin
      view_enable     |= view_sel[c] & enable[c];
      view_pdcp_sn18  |= view_sel[c] & pdcp_sn18[c];
      view_rlc_sn18   |= view_sel[c] & rlc_sn18[c];
      view_ring_base  |= ring_base[c] & {8{view_sel[c]}};
      view_ring_size  |= ring_size[c] & {8{view_sel[c]}};
      view_ring_tail_old  |= ring_tail[c] & {11{view_sel[c]}};
      view_free_lines_old |= free_lines[c] & {12{view_sel[c]}};
      view_desc_base  |= desc_base[c] & {7{view_sel[c]}};
      view_desc_size  |= desc_size[c] & {7{view_sel[c]}};
      view_desc_tail_old  |= desc_tail[c] & {10{view_sel[c]}};
      view_free_descs_old |= free_descs[c] & {11{view_sel[c]}};
      view_rlc_sn_old     |= rlc_sn[c] & {18{view_sel[c]}};
    end
  end

  // Allocation
  logic [10:0] alloc_tail;
  logic [9:0]  alloc_desc_tail;
  logic [7:0]  alloc_ring_size;
  logic [6:0]  alloc_desc_size;
  logic [17:0] alloc_sn;
  logic        alloc_sn18;
  logic [10:0] alloc_tail_next;
  logic [9:0]  alloc_desc_tail_next;
  logic [17:0] alloc_sn_next;

  always_comb begin
    alloc_tail      = '0;
    alloc_desc_tail = '0;
    alloc_ring_size = '0;
    alloc_desc_size = '0;
    alloc_sn        = '0;
    alloc_sn18      = 1'b0;
    for (int c = 0; c < NC; c++) begin
      alloc_tail      |= ring_tail[c] & {11{alloc_match[c]}};
      alloc_desc_tail |= desc_tail[c] & {10{alloc_match[c]}};
      alloc_ring_size |= ring_size[c] & {8{alloc_match[c]}};
      alloc_desc_size |= desc_size[c] & {7{alloc_match[c]}};
      alloc_sn        |= rlc_sn[c] & {18{alloc_match[c]}};
      alloc_sn18      |= alloc_match[c] & rlc_sn18[c];
    end
  end

  assign alloc_tail_next      = ring_add(alloc_tail, alloc_step, {1'b0, alloc_ring_size, 3'b000});
  assign alloc_desc_tail_next = desc_next(alloc_desc_tail, alloc_desc_size);
  assign alloc_sn_next        = alloc_sn18 ? alloc_sn + 18'd1 : {6'd0, alloc_sn[11:0] + 12'd1};

  // Free lines and descriptors: allocation takes, release gives back
  logic [11:0] alloc_free_lines;
  logic [10:0] alloc_free_descs;
  logic [11:0] rel_free_lines;
  logic [10:0] rel_free_descs;
  logic [11:0] alloc_free_lines_next;
  logic [10:0] alloc_free_descs_next;
  logic [11:0] rel_free_lines_next;
  logic [10:0] rel_free_descs_next;

  always_comb begin
    alloc_free_lines = '0;
    alloc_free_descs = '0;
    rel_free_lines   = '0;
    rel_free_descs   = '0;
    for (int c = 0; c < NC; c++) begin
      alloc_free_lines |= free_lines[c] & {12{alloc_match[c]}};
      alloc_free_descs |= free_descs[c] & {11{alloc_match[c]}};
      rel_free_lines   |= free_lines[c] & {12{rel_match[c]}};
      rel_free_descs   |= free_descs[c] & {11{rel_match[c]}};
    end
  end

  assign alloc_free_lines_next = alloc_free_lines - {1'b0, alloc_step}
                               + (alloc_rel_same ? {1'b0, rel_step} : 12'd0);
  assign alloc_free_descs_next = alloc_free_descs - 11'd1 + (alloc_rel_same ? 11'd1 : 11'd0);
  assign rel_free_lines_next   = rel_free_lines + {1'b0, rel_step};
  assign rel_free_descs_next   = rel_free_descs + 11'd1;

  // Released totals: a drop counts as allocated and released at once
  logic [15:0] drop_released_lines;
  logic [15:0] drop_released_descs;
  logic [11:0] drop_count;
  logic [15:0] rel_released_lines;
  logic [15:0] rel_released_descs;
  logic [15:0] drop_released_lines_next;
  logic [15:0] drop_released_descs_next;
  logic [15:0] rel_released_lines_next;
  logic [15:0] rel_released_descs_next;

  always_comb begin
    drop_released_lines = '0;
    drop_released_descs = '0;
    drop_count          = '0;
    rel_released_lines  = '0;
    rel_released_descs  = '0;
    for (int c = 0; c < NC; c++) begin
      drop_released_lines |= released_lines[c] & {16{drop_match[c]}};
      drop_released_descs |= released_descs[c] & {16{drop_match[c]}};
      drop_count          |= drops[c] & {12{drop_match[c]}};
      rel_released_lines  |= released_lines[c] & {16{rel_match[c]}};
      rel_released_descs  |= released_descs[c] & {16{rel_match[c]}};
    end
  end

  assign drop_released_lines_next = drop_released_lines + {5'd0, drop_step}
                                  + (drop_rel_same ? {5'd0, rel_step} : 16'd0);
  assign drop_released_descs_next = drop_released_descs + (drop_rel_same ? 16'd2 : 16'd1);
  assign rel_released_lines_next  = rel_released_lines + {5'd0, rel_step};
  assign rel_released_descs_next  = rel_released_descs + 16'd1;

  // Staged PDUs and buffered bytes: publish adds, commit takes
  logic [9:0]  pub_staged;
  logic [15:0] pub_buffered;
  logic [2:0]  pub_table_count;
  logic [1:0]  pub_head_low;
  logic [9:0]  commit_staged;
  logic [15:0] commit_buffered;
  logic [2:0]  commit_table_count;
  logic        pub_commit_same;
  logic [9:0]  pub_staged_next;
  logic [15:0] pub_buffered_next;
  logic [9:0]  commit_staged_next;
  logic [15:0] commit_buffered_next;
  logic [2:0]  commit_table_count_next;

  always_comb begin
    pub_staged         = '0;
    pub_buffered       = '0;
    pub_table_count    = '0;
    pub_head_low       = '0;
    commit_staged      = '0;
    commit_buffered    = '0;
    commit_table_count = '0;
    for (int c = 0; c < NC; c++) begin
      pub_staged         |= staged[c] & {10{pub_sel[c]}};
      pub_buffered       |= buffered[c] & {16{pub_sel[c]}};
      pub_table_count    |= table_count[c] & {3{pub_sel[c]}};
      pub_head_low       |= desc_head[c][1:0] & {2{pub_sel[c]}};
      commit_staged      |= staged[c] & {10{commit_sel[c]}};
      commit_buffered    |= buffered[c] & {16{commit_sel[c]}};
      commit_table_count |= table_count[c] & {3{commit_sel[c]}};
    end
  end

  assign pub_commit_same      = (pub_sel & commit_sel) != '0;
  assign pub_staged_next      = pub_staged + 10'd1 - (pub_commit_same ? commit_taken : 10'd0);
  assign pub_buffered_next    = pub_buffered + {2'b00, pub_step}
                              - (pub_commit_same ? commit_bytes : 16'd0);
  assign commit_staged_next   = commit_staged - commit_taken;
  assign commit_buffered_next = commit_buffered - commit_bytes;
  assign commit_table_count_next = (commit_taken >= 10'(commit_table_count)) ? 3'd0
                                 : commit_table_count - commit_taken[2:0];

  // The trimmer's lengths from the new head on replace the table when they
  // reach further. They come in position order from the visit's head, one
  // on when a take moved it, and go to the slots of their descriptors.
  logic             commit_ahead;
  logic [2:0]       commit_ahead_known;
  logic [2:0]       commit_ahead_table;
  logic [3:0][13:0] commit_ahead_slot;

  assign commit_ahead_known = (commit_moved & (commit_ahead_count != '0)) ? commit_ahead_count - 3'd1
                            : commit_ahead_count;
  assign commit_ahead_table = (commit_ahead_known > 3'd4) ? 3'd4 : commit_ahead_known;
  assign commit_ahead       = commit_ahead_table > commit_table_count_next;

  for (genvar k = 0; k < 4; k++) begin : g_commit_ahead
    logic [1:0] position;

    assign position             = 2'(k) - commit_desc_head[1:0];
    assign commit_ahead_slot[k] = commit_moved ? commit_ahead_len[3'(position) + 3'd1] : commit_ahead_len[3'(position)];
  end

  // Buffered bytes per LCG
  // Every change of a channel's buffered bytes goes to its group's total at
  // the same edge, so the status beat carries the sums of that cycle. A
  // settings packet that moves a channel to another group moves its bytes a
  // cycle later, as read in the cycle of the packet, and a publish of that
  // cycle counts in the new group.
  logic [19:0]       lcg_total [8];
  logic [2:0]        pub_lcg;
  logic [2:0]        commit_lcg;
  logic [2:0]        set_lcg_old;
  logic [15:0]       set_buffered;
  logic              lcg_move;
  logic              move_valid;
  logic [2:0]        move_from;
  logic [2:0]        move_to;
  logic [15:0]       move_bytes;

  always_comb begin
    pub_lcg      = '0;
    commit_lcg   = '0;
    set_lcg_old  = '0;
    set_buffered = '0;
    for (int c = 0; c < NC; c++) begin
      pub_lcg      |= lcg[c] & {3{pub_sel[c]}};
      commit_lcg   |= lcg[c] & {3{commit_sel[c]}};
      set_lcg_old  |= lcg[c] & {3{set_sel[c]}};
      set_buffered |= buffered[c] & {16{set_sel[c]}};
    end
    if (pub_seen & set_valid & (pub_seen_channel == set_channel)) begin
      pub_lcg = set_lcg;
    end
  end

  assign lcg_move = set_valid & (set_lcg != set_lcg_old);

  always_ff @(posedge clk) begin
    if (rst) begin
      move_valid <= 1'b0;
      move_from  <= '0;
      move_to    <= '0;
      move_bytes <= '0;
    end else begin
      move_valid <= lcg_move;
      move_from  <= set_lcg_old;
      move_to    <= set_lcg;
      move_bytes <= set_buffered;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 8; g++) begin
        lcg_total[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        lcg_total[g] <= lcg_total[g]
                      + (((pub_sel != '0) & (pub_lcg == 3'(g))) ? {6'd0, pub_step} : 20'd0)
                      - (((commit_sel != '0) & (commit_lcg == 3'(g))) ? {4'd0, commit_bytes} : 20'd0)
                      + ((move_valid & (move_to == 3'(g))) ? {4'd0, move_bytes} : 20'd0)
                      - ((move_valid & (move_from == 3'(g))) ? {4'd0, move_bytes} : 20'd0);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      lcg_bytes[g] = (lcg_total[g][19:16] != '0) ? 16'hFFFF : lcg_total[g][15:0];
    end
  end

  // A publish goes straight into the table when every staged PDU is already
  // in it and no table fetch is queued or in flight for the channel, so the
  // table is only ever filled in descriptor order.
  logic       table_busy;
  logic       bypass;
  logic [1:0] bypass_slot;

  assign bypass      = (pub_sel != '0) & (pub_staged == {7'd0, pub_table_count}) & ~pub_table_count[2]
                     & ~(table_busy & ((pub_sel & table_sel) != '0)) & ~pub_commit_same;
  assign bypass_slot = pub_head_low + pub_table_count[1:0];

  // Run-ahead table fetches
  // One fetch at a time serves the channels in turn. Its request is prepared
  // in two stages from the channel's state, so a commit to the channel in
  // the two cycles before holds the issue back. Commits made while the fetch
  // is in flight are counted, and the returned words land in the slots of
  // the PDUs that are still staged. A return that meets a commit to its
  // channel is dropped, and the channel is fetched again.
  logic [NC-1:0] table_need;
  logic [NC-1:0] table_need_q;
  logic [NC-1:0] table_after;
  logic [NC-1:0] table_above;
  logic [NC-1:0] table_pick;
  logic [NC-1:0] table_pick_q;
  logic          table_pick_valid;
  logic          table_req;
  logic          table_go;
  logic          table_issue;
  logic          table_fresh;
  logic [1:0]    table_calm;
  logic          table_commit_hit;
  logic [2:0]    table_pipe;
  logic [1:0]    table_head_low;
  logic [2:0]    table_from;
  logic [2:0]    table_to;
  logic [2:0]    table_committed;
  logic [9:0]    table_staged_live;
  logic [2:0]    table_count_live;
  logic [9:0]    table_head_live;
  logic [6:0]    table_base_live;
  logic [6:0]    table_size_live;
  logic [9:0]    table_rel;
  logic [9:0]    table_global;
  logic [2:0]    table_row_room;
  logic [2:0]    table_end;
  logic          table_wanted;
  logic [7:0]    table_row_q;
  logic [1:0]    table_head_low_q;
  logic [2:0]    table_count_q;
  logic [2:0]    table_end_q;
  logic          table_wanted_q;
  logic          table_return;
  logic [2:0]    table_commit_now;
  logic [2:0]    table_count_return;
  logic [3:0]    table_fill;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      table_need[c] = ~table_count[c][2] & (staged[c] > {7'd0, table_count[c]})
                    & ~(table_busy & table_sel[c]);
    end
  end

  // Round-robin pick: the first needing channel above the last one served
  always_comb begin
    logic [NC-1:0] above;
    logic [NC-1:0] all;
    above = table_need_q & table_after;
    all   = table_need_q;
    table_pick = (above != '0) ? (above & ~(above - 1'b1)) : (all & ~(all - 1'b1));
  end

  assign table_above = ~(table_pick_q | (table_pick_q - 1'b1));
  assign table_go    = ~table_busy & table_pick_valid;

  // Count of the table channel, 0 in reset as table_count_live takes it
  logic [2:0] table_count_now;

  always_comb begin
    table_count_now = '0;
    for (int c = 0; c < NC; c++) begin
      if (table_sel[c] & ~rst) begin
        table_count_now = table_count[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_staged_live <= '0;
      table_count_live  <= '0;
      table_head_live   <= '0;
      table_base_live   <= '0;
      table_size_live   <= '0;
    end else begin
      table_staged_live <= '0;
      table_count_live  <= table_count_now;
      table_head_live   <= '0;
      table_base_live   <= '0;
      table_size_live   <= '0;
      for (int c = 0; c < NC; c++) begin
        if (table_sel[c]) begin
          table_staged_live <= staged[c];
          table_head_live   <= desc_head[c];
          table_base_live   <= desc_base[c];
          table_size_live   <= desc_size[c];
        end
      end
    end
  end

  // Row of the first PDU beyond the table, and how far the row reaches
  assign table_rel      = desc_add(table_head_live, {7'd0, table_count_live}, {1'b0, table_size_live, 3'b000});
  assign table_global   = {table_base_live, 3'b000} + table_rel;
  assign table_row_room = 3'd4 - {1'b0, table_rel[1:0]};
  assign table_wanted   = ~table_count_live[2] & (table_staged_live > {7'd0, table_count_live});

  always_comb begin
    logic [3:0] reach;
    reach = {1'b0, table_count_live} + {1'b0, table_row_room};
    table_end = reach[2:0];
    if (reach > 4'd4) begin
      table_end = 3'd4;
    end
    if (table_staged_live < 10'(table_end)) begin
      table_end = table_staged_live[2:0];
    end
  end

  assign table_commit_hit = (commit_sel & table_sel) != '0;
  assign table_issue      = table_req & table_wanted_q & table_fresh & ~fetch_valid & drd_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_need_q     <= '0;
      table_pick_q     <= '0;
      table_pick_valid <= 1'b0;
      table_row_q      <= '0;
      table_head_low_q <= '0;
      table_count_q    <= '0;
      table_end_q      <= '0;
      table_wanted_q   <= 1'b0;
      table_calm       <= '0;
      table_fresh      <= 1'b0;
    end else begin
      table_need_q     <= table_need;
      table_pick_q     <= table_pick;
      table_pick_valid <= ~table_busy & ~table_go & (table_need_q != '0);
      table_row_q      <= table_global[9:2];
      table_head_low_q <= table_head_live[1:0];
      table_count_q    <= table_count_live;
      table_end_q      <= table_end;
      table_wanted_q   <= table_wanted;
      table_calm       <= {table_calm[0], table_req & ~table_go & ~table_commit_hit};
      table_fresh      <= table_req & ~table_go & ~table_commit_hit & (table_calm == 2'b11);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy    <= 1'b0;
      table_req     <= 1'b0;
      table_channel <= '0;
      table_after   <= '0;
    end else if (table_go) begin
      table_busy  <= 1'b1;
      table_req   <= 1'b1;
      table_after <= table_above;
      for (int c = 0; c < NC; c++) begin
        if (table_pick_q[c]) begin
          table_channel <= CH_W'(c);
        end
      end
    end else if (leave_valid & ~table_busy) begin
      table_channel <= leave_channel;
    end else if (table_req & table_fresh & ~table_wanted_q) begin
      table_busy <= 1'b0;
      table_req  <= 1'b0;
    end else if (table_issue) begin
      table_req <= 1'b0;
    end else if (table_pipe[2]) begin
      table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pipe <= '0;
    end else begin
      table_pipe <= {table_pipe[1:0], table_issue};
    end
  end

  // Position range [from, to) of the fetch, counted from the head at issue
  assign table_commit_now = ~table_commit_hit ? 3'd0
                          : (commit_taken >= 10'd4) ? 3'd4
                          : commit_taken[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_head_low  <= '0;
      table_from      <= '0;
      table_to        <= '0;
      table_committed <= '0;
    end else if (table_issue) begin
      table_head_low  <= table_head_low_q;
      table_from      <= table_count_q;
      table_to        <= table_end_q;
      table_committed <= table_commit_now;
    end else if (table_busy & table_commit_hit) begin
      table_committed <= ({1'b0, table_committed} + {1'b0, table_commit_now} > 4'd4) ? 3'd4
                       : table_committed + table_commit_now;
    end
  end

  // Returned row. A hand-back during the fetch may already have set a
  // larger count, which the return keeps.
  logic       fetch_return;
  logic [2:0] fetch_count_fetched;
  logic [2:0] fetch_count_return;
  logic [3:0] fetch_fill;

  assign fetch_return        = table_pipe[2] & drd_words_valid & ~table_commit_hit;
  assign fetch_count_fetched = (table_to > table_committed) ? table_to - table_committed : 3'd0;
  assign fetch_count_return  = (table_count_now > fetch_count_fetched) ? table_count_now : fetch_count_fetched;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] offset;
      logic [2:0] position;
      offset        = 2'(k) - table_head_low;
      position      = {1'b0, offset};
      fetch_fill[k] = (position >= table_from) & (position >= table_committed) & (position < table_to);
    end
  end

  // Rows of a visit that has left
  // The trimmer's fetches still in flight when a visit hands its channel
  // back return up to three cycles later. While the table engine is idle it
  // points at that channel, and the returns go into the slots that the
  // hand-back left open, from the new head on and in descriptor order, so
  // the table grows by what they bring. A return of the commit's own cycle
  // joins the commit.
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
      position             = 2'(k) - commit_desc_head[1:0];
      handback_open_now[k] = commit_valid ? ({1'b0, position} >= commit_ahead_table) : handback_open[k];
    end
  end

  assign handback_fill      = handback_words & handback_open_now;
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

  // Descriptor read port: the trimmer's fetches come first
  assign drd_valid    = fetch_valid | (table_req & table_wanted_q & table_fresh);
  assign drd_row      = fetch_valid ? fetch_row : table_row_q;
  assign fetch_accept = drd_accept;

  // Channel load for the trimmer
  always_comb begin
    load_lcid            = '0;
    load_rlc_sn18        = 1'b0;
    load_ring_base       = '0;
    load_ring_size       = '0;
    load_desc_base       = '0;
    load_desc_size       = '0;
    load_poll_pdu        = '0;
    load_poll_byte       = '0;
    load_bj              = '0;
    load_bj_capped       = 1'b0;
    load_pbr_step        = '0;
    load_bucket_size     = '0;
    load_staged          = '0;
    load_table_count     = '0;
    load_table_len       = '0;
    load_head_line       = '0;
    load_head_sn         = '0;
    load_so              = '0;
    load_desc_head       = '0;
    load_poll_pdu_count  = '0;
    load_poll_byte_count = '0;
    for (int c = 0; c < NC; c++) begin
      load_lcid            |= lcid[c] & {6{load_sel[c]}};
      load_rlc_sn18        |= rlc_sn18[c] & load_sel[c];
      load_ring_base       |= ring_base[c] & {8{load_sel[c]}};
      load_ring_size       |= ring_size[c] & {8{load_sel[c]}};
      load_desc_base       |= desc_base[c] & {7{load_sel[c]}};
      load_desc_size       |= desc_size[c] & {7{load_sel[c]}};
      load_poll_pdu        |= poll_pdu[c] & {8{load_sel[c]}};
      load_poll_byte       |= poll_byte[c] & {20{load_sel[c]}};
      load_bj              |= bj[c] & {21{load_sel[c]}};
      load_bj_capped       |= bj_capped[c] & load_sel[c];
      load_pbr_step        |= pbr_step[c] & {16{load_sel[c]}};
      load_bucket_size     |= bucket_size[c] & {20{load_sel[c]}};
      load_staged          |= staged[c] & {10{load_sel[c]}};
      load_table_count     |= table_count[c] & {3{load_sel[c]}};
      load_table_len       |= table_len[c] & {56{load_sel[c]}};
      load_head_line       |= head_line[c] & {11{load_sel[c]}};
      load_head_sn         |= head_sn[c] & {18{load_sel[c]}};
      load_so              |= so[c] & {14{load_sel[c]}};
      load_desc_head       |= desc_head[c] & {10{load_sel[c]}};
      load_poll_pdu_count  |= poll_pdu_count[c] & {8{load_sel[c]}};
      load_poll_byte_count |= poll_byte_count[c] & {20{load_sel[c]}};
    end
  end

  // A settings packet's credit bit and cap, before and after it
  // The trimmer lets a grant start in the cycle after a packet that changes
  // nothing it has armed, and takes a new cap into its loaded reads.
  logic [20:0]        set_bj;
  logic               set_enable_old;
  logic               set_credit_old;
  logic signed [22:0] set_excess;
  logic signed [21:0] set_reach;
  logic               set_credit_new;

  always_comb begin
    set_bj         = '0;
    set_enable_old = 1'b0;
    set_credit_old = 1'b0;
    for (int c = 0; c < NC; c++) begin
      set_bj         |= bj[c] & {21{set_channel == CH_W'(c)}};
      set_enable_old |= enable[c] & (set_channel == CH_W'(c));
      set_credit_old |= credit[c] & (set_channel == CH_W'(c));
    end
  end

  assign set_excess     = $signed({{2{set_bj[20]}}, set_bj}) + $signed({7'd0, set_pbr_step})
                        + $signed(~{3'd0, set_bucket_size});
  assign set_reach      = $signed({set_bj[20], set_bj}) + $signed({6'd0, set_pbr_step}) - 22'sd1;
  assign set_credit_new = ~set_excess[22] ? (set_bucket_size != '0) : ~set_reach[21];

  // The credit bit, the cap and the grown Bj after the packet, for the
  // trimmer's copies of the channel: its first-choice stage takes the
  // credit bit an edge before the context's own register has it, and its
  // loaded reads of the channel take the new settings and cap in place.
  // set_credit_same compares the credit bit alone.
  logic signed [21:0] set_sum;

  assign set_sum = $signed({set_bj[20], set_bj}) + $signed({6'd0, set_pbr_step});

  always_ff @(posedge clk) begin
    if (rst) begin
      set_credit_same <= 1'b0;
      set_capped_next <= 1'b0;
      set_credit_next <= 1'b0;
      set_bj_grown    <= '0;
    end else begin
      set_credit_same <= (set_enable & set_credit_new) == (set_enable_old & set_credit_old);
      set_capped_next <= ~set_excess[22];
      set_credit_next <= set_enable & set_credit_new;
      set_bj_grown    <= ~set_excess[22] ? {2'b00, set_bucket_size} : set_sum;
    end
  end

  // The bucket never falls below -2^20
  logic [20:0] bj_floor;

  assign bj_floor = ($signed(commit_bj) < -25'sd1048576) ? 21'h100000 : commit_bj[20:0];

  // Credit bit of the committed Bj
  logic [15:0]        commit_pbr_step;
  logic [19:0]        commit_bucket_size;
  logic signed [22:0] commit_excess;
  logic signed [21:0] commit_reach;

  always_comb begin
    commit_pbr_step    = '0;
    commit_bucket_size = '0;
    for (int c = 0; c < NC; c++) begin
      commit_pbr_step    |= pbr_step[c] & {16{commit_sel[c]}};
      commit_bucket_size |= bucket_size[c] & {20{commit_sel[c]}};
    end
  end

  assign commit_excess = $signed({{2{bj_floor[20]}}, bj_floor}) + $signed({7'd0, commit_pbr_step})
                       + $signed(~{3'd0, commit_bucket_size});
  assign commit_reach  = $signed({bj_floor[20], bj_floor}) + $signed({6'd0, commit_pbr_step}) - 22'sd1;
  assign commit_credit = ~commit_excess[22] ? (commit_bucket_size != '0) : ~commit_reach[21];

  // Geometry packets
  // A packet is judged in the cycle of its pulse and applied at the next
  // edge from registers, so that the emptiness compare does not reach the
  // loads of a whole channel. A disabled, empty channel sees no other change
  // in between, and the next packet applies two edges later at the soonest.
  logic [NC-1:0] geo_apply;
  logic [7:0]    geo_ring_base_q;
  logic [7:0]    geo_ring_size_q;
  logic [6:0]    geo_desc_base_q;
  logic [6:0]    geo_desc_size_q;
  logic [17:0]   geo_rlc_sn_next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      geo_apply         <= '0;
      geo_ring_base_q   <= '0;
      geo_ring_size_q   <= '0;
      geo_desc_base_q   <= '0;
      geo_desc_size_q   <= '0;
      geo_rlc_sn_next_q <= '0;
    end else begin
      geo_apply         <= geo_sel & ~enable & empty;
      geo_ring_base_q   <= geo_ring_base;
      geo_ring_size_q   <= geo_ring_size;
      geo_desc_base_q   <= geo_desc_base;
      geo_desc_size_q   <= geo_desc_size;
      geo_rlc_sn_next_q <= geo_rlc_sn_next;
    end
  end

  // Channel registers
  // Each channel takes its reset through a register of its own, which cuts
  // the reset net into small trees. The channel's registers hold their reset
  // values from the first reset edge on, and nothing reaches them in the
  // first cycle after the reset, so the edge of delay does not show.
  for (genvar c = 0; c < NC; c++) begin : g_channel
    logic channel_rst;
    logic set_clk;
    logic geo_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        channel_rst <= 1'b1;
      end else begin
        channel_rst <= 1'b0;
      end
    end

    // Settings and geometry change rarely, so each group has its own gate.
    // The reset opens every gate.
    ulpa_clock_gate u_set_gate (
      .clk     (clk),
      .enable  (set_sel[c] | channel_rst),
      .scan_en (scan_en),
      .gclk    (set_clk)
    );

    ulpa_clock_gate u_geo_gate (
      .clk     (clk),
      .enable  (geo_apply[c] | channel_rst),
      .scan_en (scan_en),
      .gclk    (geo_clk)
    );

    // Settings
    logic        enable_q;
    logic        pdcp_sn18_q;
    logic        rlc_sn18_q;
    logic [5:0]  lcid_q;
    logic [3:0]  priority_q;
    logic [2:0]  lcg_q;
    logic [15:0] pbr_step_q;
    logic [19:0] bucket_size_q;
    logic [7:0]  poll_pdu_q;
    logic [19:0] poll_byte_q;

    always_ff @(posedge set_clk) begin
      if (channel_rst) begin
        enable_q      <= 1'b0;
        pdcp_sn18_q   <= 1'b0;
        rlc_sn18_q    <= 1'b0;
        lcid_q        <= '0;
        priority_q    <= '0;
        lcg_q         <= '0;
        pbr_step_q    <= '0;
        bucket_size_q <= '0;
        poll_pdu_q    <= '0;
        poll_byte_q   <= '0;
      end else if (set_sel[c]) begin
        enable_q      <= set_enable;
        lcid_q        <= set_lcid;
        priority_q    <= set_priority;
        lcg_q         <= set_lcg;
        pbr_step_q    <= set_pbr_step;
        bucket_size_q <= set_bucket_size;
        poll_pdu_q    <= set_poll_pdu;
        poll_byte_q   <= set_poll_byte;
        if (empty[c]) begin
          pdcp_sn18_q <= set_pdcp_sn18;
          rlc_sn18_q  <= set_rlc_sn18;
        end
      end
    end

    assign enable[c]      = enable_q;
    assign pdcp_sn18[c]   = pdcp_sn18_q;
    assign rlc_sn18[c]    = rlc_sn18_q;
    assign lcid[c]        = lcid_q;
    assign lc_priority[c] = priority_q;
    assign lcg[c]         = lcg_q;
    assign pbr_step[c]    = pbr_step_q;
    assign bucket_size[c] = bucket_size_q;
    assign poll_pdu[c]    = poll_pdu_q;
    assign poll_byte[c]   = poll_byte_q;

    // Geometry
    logic [7:0] ring_base_q;
    logic [7:0] ring_size_q;
    logic [6:0] desc_base_q;
    logic [6:0] desc_size_q;

    always_ff @(posedge geo_clk) begin
      if (channel_rst) begin
        ring_base_q <= '0;
        ring_size_q <= '0;
        desc_base_q <= '0;
        desc_size_q <= '0;
      end else if (geo_apply[c]) begin
        ring_base_q <= geo_ring_base_q;
        ring_size_q <= geo_ring_size_q;
        desc_base_q <= geo_desc_base_q;
        desc_size_q <= geo_desc_size_q;
      end
    end

    assign ring_base[c] = ring_base_q;
    assign ring_size[c] = ring_size_q;
    assign desc_base[c] = desc_base_q;
    assign desc_size[c] = desc_size_q;

    // Allocation side
    always_ff @(posedge clk) begin
      if (channel_rst) begin
        ring_tail[c] <= '0;
        desc_tail[c] <= '0;
        rlc_sn[c]    <= '0;
      end else if (geo_apply[c]) begin
        ring_tail[c] <= '0;
        desc_tail[c] <= '0;
        rlc_sn[c]    <= rlc_sn18[c] ? geo_rlc_sn_next_q : {6'd0, geo_rlc_sn_next_q[11:0]};
      end else if (alloc_sel[c]) begin
        ring_tail[c] <= alloc_tail_next;
        desc_tail[c] <= alloc_desc_tail_next;
        rlc_sn[c]    <= alloc_sn_next;
      end
    end

    always_ff @(posedge clk) begin
      if (channel_rst) begin
        free_lines[c] <= '0;
        free_descs[c] <= '0;
      end else if (geo_apply[c]) begin
        free_lines[c] <= {1'b0, geo_ring_size_q, 3'b000};
        free_descs[c] <= {1'b0, geo_desc_size_q, 3'b000};
      end else if (alloc_sel[c]) begin
        free_lines[c] <= alloc_free_lines_next;
        free_descs[c] <= alloc_free_descs_next;
      end else if (rel_sel[c]) begin
        free_lines[c] <= rel_free_lines_next;
        free_descs[c] <= rel_free_descs_next;
      end
    end

    // Running totals
    always_ff @(posedge clk) begin
      if (channel_rst) begin
        released_lines[c] <= '0;
        released_descs[c] <= '0;
      end else if (drop_sel[c]) begin
        released_lines[c] <= drop_released_lines_next;
        released_descs[c] <= drop_released_descs_next;
      end else if (rel_sel[c]) begin
        released_lines[c] <= rel_released_lines_next;
        released_descs[c] <= rel_released_descs_next;
      end
    end

    always_ff @(posedge clk) begin
      if (channel_rst) begin
        drops[c] <= '0;
      end else if (drop_sel[c]) begin
        drops[c] <= drop_count + 12'd1;
      end
    end

    // Staged PDUs and buffered bytes
    always_ff @(posedge clk) begin
      if (channel_rst) begin
        staged[c] <= '0;
      end else if (geo_apply[c]) begin
        staged[c] <= '0;
      end else if (pub_sel[c]) begin
        staged[c] <= pub_staged_next;
      end else if (commit_sel[c]) begin
        staged[c] <= commit_staged_next;
      end
    end

    always_ff @(posedge clk) begin
      if (channel_rst) begin
        buffered[c] <= '0;
      end else if (geo_apply[c]) begin
        buffered[c] <= '0;
      end else if (pub_sel[c]) begin
        buffered[c] <= pub_buffered_next;
      end else if (commit_sel[c]) begin
        buffered[c] <= commit_buffered_next;
      end
    end

    // Run-ahead table
    logic table_hit;

    assign table_hit = table_return & table_sel[c];

    always_ff @(posedge clk) begin
      if (channel_rst) begin
        table_count[c] <= '0;
      end else if (geo_apply[c]) begin
        table_count[c] <= '0;
      end else if (table_hit) begin
        table_count[c] <= table_count_return;
      end else if (commit_sel[c]) begin
        table_count[c] <= commit_ahead ? commit_ahead_table : commit_table_count_next;
      end else if (bypass & pub_sel[c]) begin
        table_count[c] <= table_count[c] + 3'd1;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (channel_rst) begin
          table_len[c][k] <= '0;
        end else if (table_hit & table_fill[k]) begin
          table_len[c][k] <= drd_words[64*k+24:64*k+11];
        end else if (commit_sel[c] & commit_ahead) begin
          table_len[c][k] <= commit_ahead_slot[k];
        end else if (bypass & pub_sel[c] & (bypass_slot == 2'(k))) begin
          table_len[c][k] <= pub_step;
        end
      end
    end

    // Head PDU, bucket and polling: the trimmer's commits
    always_ff @(posedge clk) begin
      if (channel_rst) begin
        head_line[c]       <= '0;
        head_sn[c]         <= '0;
        so[c]              <= '0;
        desc_head[c]       <= '0;
        poll_pdu_count[c]  <= '0;
        poll_byte_count[c] <= '0;
      end else if (geo_apply[c]) begin
        head_line[c]       <= '0;
        head_sn[c]         <= rlc_sn18[c] ? geo_rlc_sn_next_q : {6'd0, geo_rlc_sn_next_q[11:0]};
        so[c]              <= '0;
        desc_head[c]       <= '0;
        poll_pdu_count[c]  <= '0;
        poll_byte_count[c] <= '0;
      end else if (commit_sel[c]) begin
        head_line[c]       <= commit_head_line;
        head_sn[c]         <= commit_head_sn;
        so[c]              <= commit_so;
        desc_head[c]       <= commit_desc_head;
        poll_pdu_count[c]  <= commit_poll_pdu_count;
        poll_byte_count[c] <= commit_poll_byte_count;
      end
    end

    always_ff @(posedge clk) begin
      if (channel_rst) begin
        polled_sn[c] <= '0;
      end else if (commit_sel[c] & commit_polled) begin
        polled_sn[c] <= commit_polled_sn;
      end
    end

    always_ff @(posedge clk) begin
      if (channel_rst) begin
        bj[c] <= '0;
      end else if (commit_sel[c]) begin
        bj[c] <= bj_floor;
      end else if (grant_start) begin
        bj[c] <= bj_grown[c];
      end
    end
  end

endmodule
