// Ingress takes SDU beats together with their keystream beats and XORs them
// into the pin register. The channel view of an SDU's first beat is
// registered from the pin register, and the SDU is judged a cycle later in
// the beat register, where admitted beats get their RLC and PDCP headers and
// are shifted behind them into 16-byte lines for a two-line write queue. A PDU
// is published, with its descriptor written, in the cycle after staging took
// its last line.
module ulpa_ingress #(
  parameter int NUM_CHANNELS = 32
) (
  input  logic         clk,
  input  logic         rst,

  // SDU and configuration stream
  input  logic         sdu_valid,
  output logic         sdu_ready,
  input  logic [127:0] sdu_data,
  input  logic         sdu_first,
  input  logic         sdu_last,
  input  logic [3:0]   sdu_empty,
  input  logic         sdu_kind,
  input  logic [4:0]   sdu_channel,
  input  logic [13:0]  sdu_length,
  input  logic [17:0]  sdu_pdcp_sn,

  // Keystream
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,
  input  logic         ks_first,

  // Configuration packets
  output logic         cfg_valid,
  output logic [4:0]   cfg_channel,
  output logic [127:0] cfg_data,
  input  logic         cfg_ready,

  // Channel view
  output logic [4:0]   view_channel,
  output logic         view_allocated,
  input  logic         view_enable,
  input  logic         view_pdcp_sn18,
  input  logic         view_rlc_sn18,
  input  logic [7:0]   view_ring_base,
  input  logic [7:0]   view_ring_size,
  input  logic [10:0]  view_ring_tail,
  input  logic [11:0]  view_free_lines,
  input  logic [6:0]   view_desc_base,
  input  logic [6:0]   view_desc_size,
  input  logic [9:0]   view_desc_tail,
  input  logic [10:0]  view_free_descs,
  input  logic [17:0]  view_rlc_sn,

  // Events for the context
  output logic         alloc_valid,
  output logic [4:0]   alloc_channel,
  output logic [10:0]  alloc_lines,
  output logic         drop_valid,
  output logic [4:0]   drop_channel,
  output logic [10:0]  drop_lines,
  output logic         pub_valid,
  output logic [4:0]   pub_channel,
  output logic [13:0]  pub_length,
  output logic [10:0]  pub_line,
  output logic [17:0]  pub_rlc_sn,

  // Staging write
  output logic         wr_valid,
  output logic [10:0]  wr_line,
  output logic [127:0] wr_data,
  input  logic         wr_accept,

  // Descriptor write
  output logic         dwr_valid,
  output logic [9:0]   dwr_index,
  output logic [63:0]  dwr_word
);

  localparam int          CH_W       = 5;
  localparam logic [13:0] MAX_LENGTH = 14'd9000;

  // Ring arithmetic, as the context does it
  function automatic logic [10:0] ring_add(input logic [10:0] position, input logic [10:0] step,
                                           input logic [11:0] size);
    logic [12:0] sum;
    logic [12:0] over;
    sum      = {2'b00, position} + {2'b00, step};
    over     = sum - {1'b0, size};
    ring_add = over[12] ? sum[10:0] : over[10:0];
  endfunction

  function automatic logic [9:0] desc_add(input logic [9:0] index, input logic [9:0] step,
                                          input logic [10:0] size);
    logic [11:0] sum;
    logic [11:0] over;
    sum      = {2'b00, index} + {2'b00, step};
    over     = sum - {1'b0, size};
    desc_add = over[11] ? sum[9:0] : over[9:0];
  endfunction

  // Pairing
  // The readies are one choice and one gate from the pins, because the port
  // budgets leave about 120 ps between the streams. ks_first reaches neither
  // ready: while the keystream is being dropped after a reset, a beat is
  // looked at for a cycle and dropped in the next one only if it has no first
  // marker. A sender keeps a beat unchanged while its valid stays high. Each
  // product of open_q with a discard state is a flop of its own, so that only
  // the reset joins them in the cycle.
  logic open_q;
  logic sdu_discard_q;
  logic ks_discard_q;
  logic sdu_alone_q;
  logic ks_drop_q;
  logic sdu_paired_q;
  logic ks_paired_q;
  logic config_beat;
  logic sdu_discard;
  logic sdu_take;
  logic ks_take;
  logic beat_take;
  logic open_now;
  logic sdu_alone_now;
  logic ks_drop_now;
  logic sdu_paired_now;
  logic ks_paired_now;
  logic sdu_pair_choice;
  logic sdu_alone_choice;
  logic ks_seen;

  assign open_now       = open_q & ~rst;
  assign sdu_alone_now  = sdu_alone_q & ~rst;
  assign ks_drop_now    = ks_drop_q & ~rst;
  assign sdu_paired_now = sdu_paired_q & ~rst;
  assign ks_paired_now  = ks_paired_q & ~rst;

  assign sdu_pair_choice  = sdu_first ? ks_paired_now & ~sdu_kind : sdu_paired_now & ks_paired_now;
  assign sdu_alone_choice = sdu_first ? open_now & sdu_kind : sdu_alone_now;

  assign sdu_ready = ks_valid & ks_paired_now | sdu_alone_choice;
  assign ks_ready  = ks_drop_now | sdu_valid & sdu_pair_choice;

  assign config_beat = sdu_first & sdu_kind;
  assign sdu_discard = sdu_discard_q & ~sdu_first;
  assign sdu_take    = sdu_valid & sdu_ready;
  assign ks_take     = ks_valid & ks_ready;
  assign beat_take   = sdu_take & ~sdu_discard;

  // After a reset each stream is dropped up to its own first marker
  logic sdu_discard_next;
  logic ks_discard_next;
  logic open_next;

  assign ks_seen          = ks_valid & ~ks_take;
  assign sdu_discard_next = sdu_discard_q & ~(sdu_take & sdu_first);
  assign ks_discard_next  = ks_discard_q & ~(ks_seen & ks_first);

  // The pins reach open_q only through beat_take and the configuration
  // beat, as the last choice
  logic open_taken;
  logic open_held;

  assign open_next = beat_take ? open_taken : open_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q        <= 1'b1;
      sdu_discard_q <= 1'b1;
      ks_discard_q  <= 1'b1;
      sdu_alone_q   <= 1'b1;
      ks_drop_q     <= 1'b0;
      sdu_paired_q  <= 1'b0;
      ks_paired_q   <= 1'b0;
    end else begin
      open_q        <= open_next;
      sdu_discard_q <= sdu_discard_next;
      ks_discard_q  <= ks_discard_next;
      sdu_alone_q   <= open_next & sdu_discard_next;
      ks_drop_q     <= open_next & ks_discard_next & ks_seen & ~ks_first;
      sdu_paired_q  <= open_next & ~sdu_discard_next;
      ks_paired_q   <= open_next & ~ks_discard_next;
    end
  end

  // Pin register
  logic            p0_valid;
  logic            p0_config;
  logic            p0_first;
  logic            p0_last;
  logic [127:0]    p0_data;
  logic [CH_W-1:0] p0_channel;
  logic [13:0]     p0_length;
  logic [17:0]     p0_pdcp_sn;
  logic            config_sent;
  logic            p0_free;
  logic            p0_advance;

  // The pin register loads in every open cycle, taken beat or not, because
  // open_q promises that its old content has left. This keeps the pins' own
  // valid and ready out of the enable of its 170 flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      p0_config  <= 1'b0;
      p0_first   <= 1'b0;
      p0_last    <= 1'b0;
      p0_data    <= '0;
      p0_channel <= '0;
      p0_length  <= '0;
      p0_pdcp_sn <= '0;
    end else if (open_q) begin
      p0_config  <= config_beat;
      p0_first   <= sdu_first;
      p0_last    <= sdu_last;
      p0_data    <= sdu_data ^ (ks_data & {128{~config_beat}});
      p0_channel <= sdu_channel;
      p0_length  <= sdu_length;
      p0_pdcp_sn <= sdu_pdcp_sn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
    end else if (beat_take) begin
      p0_valid <= 1'b1;
    end else if (p0_free) begin
      p0_valid <= 1'b0;
    end
  end

  // Configuration hand-over. The packet stays in the pin register until the
  // configuration unit is ready again after taking it, because that unit
  // holds a packet until it may apply it, and no later SDU may be judged first.
  assign cfg_valid   = p0_valid & p0_config & ~config_sent;
  assign cfg_channel = p0_channel;
  assign cfg_data    = p0_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_sent <= 1'b0;
    end else if (cfg_valid & cfg_ready) begin
      config_sent <= 1'b1;
    end else if (cfg_ready) begin
      config_sent <= 1'b0;
    end
  end

  // Registered view
  // The view of the pin register's channel is registered in every cycle and
  // judged in the next. The context may not show an allocation of this
  // cycle or the one before, so tails and RLC SN of that channel are then
  // taken from our own sums after it. The context also shifts a view that
  // stays on one channel by an allocation of another, so such a view is not
  // taken and the registered one is kept. Free counts are always taken from
  // the context, less an allocation of this cycle. The context takes off the
  // one before when we flag it, and its counters hold every release, which
  // own sums carried from SDU to SDU would miss.
  logic            seen_enable;
  logic            seen_pdcp_sn18;
  logic            seen_rlc_sn18;
  logic [7:0]      seen_ring_base;
  logic [7:0]      seen_ring_size;
  logic [6:0]      seen_desc_base;
  logic [6:0]      seen_desc_size;
  logic [10:0]     seen_ring_tail;
  logic [11:0]     seen_free_lines;
  logic [9:0]      seen_desc_tail;
  logic [10:0]     seen_free_descs;
  logic [17:0]     seen_rlc_sn;
  logic [10:0]     after_ring_tail;
  logic [11:0]     after_free_lines;
  logic [9:0]      after_desc_tail;
  logic [10:0]     after_free_descs;
  logic [17:0]     after_rlc_sn;
  logic [10:0]     after_ring_tail_q;
  logic [9:0]      after_desc_tail_q;
  logic [17:0]     after_rlc_sn_q;
  logic            alloc_q;
  logic [CH_W-1:0] alloc_channel_q;
  logic [CH_W-1:0] view_channel_q;
  logic            view_own;
  logic            view_late;
  logic            view_kept;

  assign view_channel   = p0_channel;
  assign view_allocated = view_late;

  assign view_own  = alloc_valid & (alloc_channel == p0_channel);
  assign view_late = alloc_q & (alloc_channel_q == p0_channel);
  assign view_kept = alloc_q & (view_channel_q == p0_channel);

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_enable     <= 1'b0;
      seen_pdcp_sn18  <= 1'b0;
      seen_rlc_sn18   <= 1'b0;
      seen_ring_base  <= '0;
      seen_ring_size  <= '0;
      seen_desc_base  <= '0;
      seen_desc_size  <= '0;
      seen_ring_tail  <= '0;
      seen_free_lines <= '0;
      seen_desc_tail  <= '0;
      seen_free_descs <= '0;
      seen_rlc_sn     <= '0;
    end else begin
      seen_enable    <= view_enable;
      seen_pdcp_sn18 <= view_pdcp_sn18;
      seen_rlc_sn18  <= view_rlc_sn18;
      seen_ring_base <= view_ring_base;
      seen_ring_size <= view_ring_size;
      seen_desc_base <= view_desc_base;
      seen_desc_size <= view_desc_size;
      if (view_own) begin
        seen_ring_tail  <= after_ring_tail;
        seen_desc_tail  <= after_desc_tail;
        seen_rlc_sn     <= after_rlc_sn;
      end else if (view_late) begin
        seen_ring_tail  <= after_ring_tail_q;
        seen_desc_tail  <= after_desc_tail_q;
        seen_rlc_sn     <= after_rlc_sn_q;
      end else if (~view_kept) begin
        seen_ring_tail  <= view_ring_tail;
        seen_desc_tail  <= view_desc_tail;
        seen_rlc_sn     <= view_rlc_sn;
      end
      seen_free_lines <= view_own ? after_free_lines : view_free_lines;
      seen_free_descs <= view_own ? after_free_descs : view_free_descs;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_ring_tail_q  <= '0;
      after_desc_tail_q  <= '0;
      after_rlc_sn_q     <= '0;
      alloc_q            <= 1'b0;
      alloc_channel_q    <= '0;
      view_channel_q     <= '0;
    end else begin
      after_ring_tail_q  <= after_ring_tail;
      after_desc_tail_q  <= after_desc_tail;
      after_rlc_sn_q     <= after_rlc_sn;
      alloc_q            <= alloc_valid;
      alloc_channel_q    <= alloc_channel;
      view_channel_q     <= p0_channel;
    end
  end

  // First-beat values of the beat register, from the length alone
  logic [10:0]     p0_lines_short;
  logic [10:0]     p0_lines_long;
  logic [2:0]      p0_tail_over;
  logic            p0_length_ok;
  logic            p0_channel_ok;
  logic [1:0]      view_header_extra;
  logic            view_extra_line;

  assign p0_lines_short  = {1'b0, p0_length[13:4]} + 11'd1;
  assign p0_lines_long   = {1'b0, p0_length[13:4]} + 11'd2;
  assign p0_length_ok    = (p0_length != 14'd0) & (p0_length <= MAX_LENGTH);
  assign p0_channel_ok   = 32'(p0_channel) < NUM_CHANNELS;

  // Bit e: the length's last bytes and a header of 4 + e bytes pass 16
  assign p0_tail_over[0] = p0_length[3:0] > 4'd12;
  assign p0_tail_over[1] = p0_length[3:0] > 4'd11;
  assign p0_tail_over[2] = p0_length[3:0] > 4'd10;

  // The extra line of the first beat entering the beat register, for open_q
  assign view_header_extra = {1'b0, view_rlc_sn18} + {1'b0, view_pdcp_sn18};
  assign view_extra_line   = (p0_length[3:0] == 4'd0) | (view_header_extra[1] ? p0_tail_over[2] : p0_tail_over[view_header_extra[0]]);

  // Beat register
  logic            p1_valid;
  logic            p1_judge;
  logic            p1_last;
  logic            p1_extra_phase;
  logic [127:0]    p1_data;
  logic [CH_W-1:0] p1_channel;
  logic [13:0]     p1_length;
  logic [17:0]     p1_pdcp_sn;
  logic [10:0]     p1_lines_short;
  logic [10:0]     p1_lines_long;
  logic [2:0]      p1_tail_over;
  logic            p1_low_zero;
  logic            p1_length_ok;
  logic            p1_channel_ok;
  logic            line_pending;
  logic            queue_room;
  logic            push;
  logic            p1_done;
  logic            p1_free;
  logic            sdu_drop;
  logic            sdu_extra;

  assign line_pending = p1_last & sdu_extra & ~p1_extra_phase;
  assign push         = p1_valid & ~sdu_drop & queue_room;
  assign p1_done      = p1_valid & (sdu_drop | queue_room & ~line_pending);
  assign p1_free      = ~p1_valid | p1_done;
  assign p0_advance   = p0_valid & ~p0_config & p1_free;
  assign p0_free      = ~p0_valid | p0_advance | config_sent & cfg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid       <= 1'b0;
      p1_judge       <= 1'b0;
      p1_last        <= 1'b0;
      p1_extra_phase <= 1'b0;
    end else begin
      p1_judge <= p0_advance & p0_first;
      if (p0_advance) begin
        p1_valid       <= 1'b1;
        p1_last        <= p0_last;
        p1_extra_phase <= 1'b0;
      end else if (p1_done) begin
        p1_valid       <= 1'b0;
        p1_extra_phase <= 1'b0;
      end else if (push & line_pending) begin
        p1_extra_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_data <= '0;
    end else if (p0_advance) begin
      p1_data <= p0_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_channel     <= '0;
      p1_length      <= '0;
      p1_pdcp_sn     <= '0;
      p1_lines_short <= '0;
      p1_lines_long  <= '0;
      p1_tail_over   <= '0;
      p1_low_zero    <= 1'b0;
      p1_length_ok   <= 1'b0;
      p1_channel_ok  <= 1'b0;
    end else if (p0_advance & p0_first) begin
      p1_channel     <= p0_channel;
      p1_length      <= p0_length;
      p1_pdcp_sn     <= p0_pdcp_sn;
      p1_lines_short <= p0_lines_short;
      p1_lines_long  <= p0_lines_long;
      p1_tail_over   <= p0_tail_over;
      p1_low_zero    <= p0_length[3:0] == 4'd0;
      p1_length_ok   <= p0_length_ok;
      p1_channel_ok  <= p0_channel_ok;
    end
  end

  // Judgment, in the first cycle of a first beat in the beat register.
  // Both line counts come from the length alone, so the channel's SN sizes
  // only pick one, and every sum with them is formed for both.
  logic [1:0]  header_extra;
  logic        tail_over;
  logic        extra_line;
  logic [10:0] lines;
  logic [12:0] room_short;
  logic [12:0] room_long;
  logic        lines_fit;
  logic        admit;

  assign header_extra = {1'b0, seen_rlc_sn18} + {1'b0, seen_pdcp_sn18};
  assign tail_over    = header_extra[1] ? p1_tail_over[2] : p1_tail_over[header_extra[0]];
  assign extra_line   = p1_low_zero | tail_over;
  assign lines        = tail_over ? p1_lines_long : p1_lines_short;
  assign room_short   = {1'b0, view_free_lines} - {2'b00, p1_lines_short};
  assign room_long    = {1'b0, view_free_lines} - {2'b00, p1_lines_long};
  assign lines_fit    = tail_over ? ({1'b0, p1_lines_short} < seen_free_lines) : ({1'b0, p1_lines_short} <= seen_free_lines);
  assign admit        = p1_channel_ok & seen_enable & p1_length_ok & lines_fit & (seen_free_descs != 11'd0);

  assign alloc_valid   = p1_judge & admit;
  assign alloc_channel = p1_channel;
  assign alloc_lines   = lines;
  assign drop_valid    = p1_judge & p1_channel_ok & ~admit;
  assign drop_channel  = p1_channel;
  assign drop_lines    = lines;

  // Channel state after this SDU's allocation
  assign after_ring_tail  = tail_over ? ring_add(seen_ring_tail, p1_lines_long, {1'b0, seen_ring_size, 3'b000})
                          : ring_add(seen_ring_tail, p1_lines_short, {1'b0, seen_ring_size, 3'b000});
  assign after_free_lines = tail_over ? room_long[11:0] : room_short[11:0];
  assign after_desc_tail  = desc_add(seen_desc_tail, 10'd1, {1'b0, seen_desc_size, 3'b000});
  assign after_free_descs = view_free_descs - 11'd1;
  assign after_rlc_sn     = seen_rlc_sn18 ? seen_rlc_sn + 18'd1 : {6'd0, seen_rlc_sn[11:0] + 12'd1};

  // Header bytes, byte 0 in the low bits
  logic [23:0] rlc_header;
  logic [23:0] pdcp_header;
  logic [47:0] header;
  logic [17:0] pdcp_sn;

  always_comb begin
    if (seen_rlc_sn18)
      rlc_header = {seen_rlc_sn[7:0], seen_rlc_sn[15:8], 6'b100000, seen_rlc_sn[17:16]};
    else
      rlc_header = {8'h00, seen_rlc_sn[7:0], 4'b1000, seen_rlc_sn[11:8]};
  end

  always_comb begin
    if (seen_pdcp_sn18)
      pdcp_header = {p1_pdcp_sn[7:0], p1_pdcp_sn[15:8], 6'b100000, p1_pdcp_sn[17:16]};
    else
      pdcp_header = {8'h00, p1_pdcp_sn[7:0], 4'b1000, p1_pdcp_sn[11:8]};
  end

  assign header  = seen_rlc_sn18 ? {pdcp_header, rlc_header} : {8'h00, pdcp_header, rlc_header[15:0]};
  assign pdcp_sn = seen_pdcp_sn18 ? p1_pdcp_sn : {6'd0, p1_pdcp_sn[11:0]};

  // PDU length, with the sums formed ahead of the header size
  logic [13:0] pdu_length;

  always_comb begin
    case (header_extra)
      2'd0:    pdu_length = p1_length + 14'd4;
      2'd1:    pdu_length = p1_length + 14'd5;
      default: pdu_length = p1_length + 14'd6;
    endcase
  end

  // SDU state. The judging cycle uses the new values directly, and the
  // registers keep them for the SDU's later beats.
  logic            sdu_drop_q;
  logic            sdu_extra_q;
  logic [1:0]      sdu_header_extra_q;
  logic [7:0]      sdu_ring_base_q;
  logic [7:0]      sdu_ring_size_q;
  logic [9:0]      sdu_desc_index_q;
  logic [60:0]     sdu_word_q;
  logic [1:0]      sdu_header_extra;
  logic [7:0]      sdu_ring_base;
  logic [7:0]      sdu_ring_size;
  logic [9:0]      sdu_desc_index;
  logic [60:0]     sdu_word;

  assign sdu_drop         = p1_judge ? ~admit : sdu_drop_q;
  assign sdu_extra        = p1_judge ? extra_line : sdu_extra_q;
  assign sdu_header_extra = p1_judge ? header_extra : sdu_header_extra_q;
  assign sdu_ring_base    = p1_judge ? seen_ring_base : sdu_ring_base_q;
  assign sdu_ring_size    = p1_judge ? seen_ring_size : sdu_ring_size_q;
  assign sdu_desc_index   = p1_judge ? {seen_desc_base, 3'b000} + seen_desc_tail : sdu_desc_index_q;
  assign sdu_word         = p1_judge ? {seen_rlc_sn, pdcp_sn, pdu_length, seen_ring_tail} : sdu_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sdu_drop_q         <= 1'b1;
      sdu_extra_q        <= 1'b0;
      sdu_header_extra_q <= '0;
      sdu_ring_base_q    <= '0;
      sdu_ring_size_q    <= '0;
      sdu_desc_index_q   <= '0;
      sdu_word_q         <= '0;
    end else begin
      sdu_drop_q         <= sdu_drop;
      sdu_extra_q        <= sdu_extra;
      sdu_header_extra_q <= sdu_header_extra;
      sdu_ring_base_q    <= sdu_ring_base;
      sdu_ring_size_q    <= sdu_ring_size;
      sdu_desc_index_q   <= sdu_desc_index;
      sdu_word_q         <= sdu_word;
    end
  end

  // Header shift. The front bytes are the headers for a first line and the
  // top of the previous beat for every other line.
  logic [47:0]  front_q;
  logic [47:0]  front;
  logic [47:0]  tail;
  logic [127:0] line_data;

  assign front = p1_judge ? header : front_q;

  always_comb begin
    line_data[31:0] = front[31:0];
    case (sdu_header_extra)
      2'd0: begin
        line_data[47:32]  = p1_data[15:0];
        line_data[127:48] = p1_data[95:16];
      end
      2'd1: begin
        line_data[39:32]  = front[39:32];
        line_data[47:40]  = p1_data[7:0];
        line_data[127:48] = p1_data[87:8];
      end
      default: begin
        line_data[47:32]  = front[47:32];
        line_data[127:48] = p1_data[79:0];
      end
    endcase
  end

  always_comb begin
    case (sdu_header_extra)
      2'd0:    tail = {p1_data[127:112], p1_data[127:96]};
      2'd1:    tail = {p1_data[127:120], p1_data[127:88]};
      default: tail = p1_data[127:80];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_q <= '0;
    end else if (push & ~p1_extra_phase) begin
      front_q <= tail;
    end else begin
      front_q <= front;
    end
  end

  // Ring position of the next line
  logic [10:0] line_q;
  logic [10:0] global_line_q;
  logic [10:0] line;
  logic [10:0] global_line;
  logic [10:0] line_next;
  logic        line_wrap;

  assign line        = p1_judge ? seen_ring_tail : line_q;
  assign global_line = p1_judge ? {seen_ring_base, 3'b000} + seen_ring_tail : global_line_q;
  assign line_next   = line + 11'd1;
  assign line_wrap   = line_next == {sdu_ring_size, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      line_q        <= '0;
      global_line_q <= '0;
    end else if (push & line_wrap) begin
      line_q        <= '0;
      global_line_q <= {sdu_ring_base, 3'b000};
    end else if (push) begin
      line_q        <= line_next;
      global_line_q <= global_line + 11'd1;
    end else begin
      line_q        <= line;
      global_line_q <= global_line;
    end
  end

  // Write queue
  logic [1:0]      queue_count;
  logic            queue_head;
  logic            queue_tail;
  logic            pop;
  logic [127:0]    queue_data [2];
  logic [10:0]     queue_line [2];
  logic            queue_last [2];
  logic [CH_W-1:0] queue_channel [2];
  logic [9:0]      queue_desc_index [2];
  logic [60:0]     queue_word [2];

  assign queue_room = queue_count != 2'd2;
  assign wr_valid   = queue_count != 2'd0;
  assign wr_line    = queue_line[queue_head];
  assign wr_data    = queue_data[queue_head];
  assign pop        = wr_valid & wr_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (pop)
        queue_head <= ~queue_head;
      if (push)
        queue_tail <= ~queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        queue_data[i]       <= '0;
        queue_line[i]       <= '0;
        queue_last[i]       <= 1'b0;
        queue_channel[i]    <= '0;
        queue_desc_index[i] <= '0;
        queue_word[i]       <= '0;
      end
    end else if (push) begin
      queue_data[queue_tail]       <= line_data;
      queue_line[queue_tail]       <= global_line;
      queue_last[queue_tail]       <= p1_last & (~sdu_extra | p1_extra_phase);
      queue_channel[queue_tail]    <= p1_channel;
      queue_desc_index[queue_tail] <= sdu_desc_index;
      queue_word[queue_tail]       <= sdu_word;
    end
  end

  // Publish in the cycle after staging takes the last line
  logic head_last;

  assign head_last = wr_valid & queue_last[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      pub_valid <= 1'b0;
    end else begin
      pub_valid <= pop & head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pub_channel <= '0;
      dwr_index   <= '0;
      dwr_word    <= '0;
    end else if (head_last) begin
      pub_channel <= queue_channel[queue_head];
      dwr_index   <= queue_desc_index[queue_head];
      dwr_word    <= {3'b000, queue_word[queue_head]};
    end
  end

  assign dwr_valid  = pub_valid;
  assign pub_line   = dwr_word[10:0];
  assign pub_length = dwr_word[24:11];
  assign pub_rlc_sn = dwr_word[60:43];

  // Readiness for the next cycle. The pin register must be free in any cycle
  // in which open_q is high, so we work out the next state of both stages.
  // A first beat is counted as one that writes, which only costs a cycle
  // when the queue is full.
  logic [1:0] queue_count_next;
  logic       p0_held;
  logic       p0_config_next;
  logic       p1_valid_next;
  logic       p1_drop_next;
  logic       p1_last_next;
  logic       p1_phase_next;
  logic       extra_next;
  logic       p1_done_next;
  logic       p1_free_next;

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};
  assign p0_held          = p0_valid & ~p0_free;
  assign p0_config_next   = open_q ? config_beat : p0_config;
  assign p1_valid_next    = p0_advance | p1_valid & ~p1_done;
  assign p1_drop_next     = p0_advance ? ~p0_first & sdu_drop : sdu_drop;
  assign p1_last_next     = p0_advance ? p0_last : p1_last;
  assign p1_phase_next    = ~p0_advance & (p1_extra_phase | push & line_pending);
  assign extra_next       = p0_advance & p0_first ? view_extra_line : sdu_extra;
  assign p1_done_next     = p1_drop_next | (queue_count_next != 2'd2) & ~(p1_last_next & extra_next & ~p1_phase_next);
  assign p1_free_next     = ~p1_valid_next | p1_done_next;
  assign open_taken       = ~config_beat & p1_free_next;
  assign open_held        = ~p0_held | ~p0_config_next & p1_free_next;

endmodule
