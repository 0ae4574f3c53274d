// Ingress takes SDU beats together with their keystream beats, XORs them into
// the pin register and judges each SDU at its first beat against the channel's
// free lines and descriptors. An admitted SDU gets its RLC and PDCP headers and
// is shifted behind them into 16-byte lines, which wait in a two-line queue
// for the staging write port. A PDU is published, with its descriptor written,
// in the cycle after staging took its last line.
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

  // Pairing
  logic            open_q;
  logic            sdu_discard_q;
  logic            ks_discard_q;
  logic            ready_open;
  logic            config_beat;
  logic            sdu_discard;
  logic            ks_discard;
  logic            sdu_take;
  logic            ks_take;
  logic            beat_take;

  assign ready_open  = open_q & ~rst;
  assign config_beat = sdu_first & sdu_kind;
  assign sdu_discard = sdu_discard_q & ~sdu_first;
  assign ks_discard  = ks_discard_q & ~ks_first;
  assign sdu_ready   = ready_open & (sdu_discard | config_beat | ks_valid & ~ks_discard);
  assign ks_ready    = ready_open & (ks_discard | sdu_valid & ~sdu_discard & ~config_beat);
  assign sdu_take    = sdu_valid & sdu_ready;
  assign ks_take     = ks_valid & ks_ready;
  assign beat_take   = sdu_take & ~sdu_discard;

  // After a reset each stream is dropped up to its own first marker
  always_ff @(posedge clk) begin
    if (rst) begin
      sdu_discard_q <= 1'b1;
      ks_discard_q  <= 1'b1;
    end else begin
      if (sdu_take & sdu_first)
        sdu_discard_q <= 1'b0;
      if (ks_take & ks_first)
        ks_discard_q <= 1'b0;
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

  // Channel view and header size
  logic [1:0]  header_extra;
  logic [2:0]  header_size;

  assign view_channel = p0_channel;
  assign header_extra = {1'b0, view_rlc_sn18} + {1'b0, view_pdcp_sn18};
  assign header_size  = 3'd4 + {1'b0, header_extra};

  // Line count and admission. Both line counts come from the length alone, so
  // the channel's SN sizes only pick one.
  logic [10:0] lines_short;
  logic [10:0] lines_long;
  logic        tail_over;
  logic        extra_line;
  logic [10:0] lines;
  logic        length_ok;
  logic        channel_ok;
  logic        room;
  logic        admit;
  logic        judge;

  assign lines_short = {1'b0, p0_length[13:4]} + 11'd1;
  assign lines_long  = {1'b0, p0_length[13:4]} + 11'd2;
  assign tail_over   = {1'b0, p0_length[3:0]} + {2'b00, header_size} > 5'd16;
  assign extra_line  = (p0_length[3:0] == 4'd0) | tail_over;
  assign lines       = tail_over ? lines_long : lines_short;
  assign length_ok   = (p0_length != 14'd0) & (p0_length <= MAX_LENGTH);
  assign channel_ok  = 32'(p0_channel) < NUM_CHANNELS;
  assign room        = ({1'b0, lines} <= view_free_lines) & (view_free_descs != 11'd0);
  assign admit       = channel_ok & view_enable & length_ok & room;
  assign judge       = p0_advance & p0_first;

  assign alloc_valid   = judge & admit;
  assign alloc_channel = p0_channel;
  assign alloc_lines   = lines;
  assign drop_valid    = judge & channel_ok & ~admit;
  assign drop_channel  = p0_channel;
  assign drop_lines    = lines;

  // Header bytes, byte 0 in the low bits
  logic [23:0] rlc_header;
  logic [23:0] pdcp_header;
  logic [47:0] header;
  logic [17:0] pdcp_sn;

  always_comb begin
    if (view_rlc_sn18)
      rlc_header = {view_rlc_sn[7:0], view_rlc_sn[15:8], 6'b100000, view_rlc_sn[17:16]};
    else
      rlc_header = {8'h00, view_rlc_sn[7:0], 4'b1000, view_rlc_sn[11:8]};
  end

  always_comb begin
    if (view_pdcp_sn18)
      pdcp_header = {p0_pdcp_sn[7:0], p0_pdcp_sn[15:8], 6'b100000, p0_pdcp_sn[17:16]};
    else
      pdcp_header = {8'h00, p0_pdcp_sn[7:0], 4'b1000, p0_pdcp_sn[11:8]};
  end

  assign header  = view_rlc_sn18 ? {pdcp_header, rlc_header} : {8'h00, pdcp_header, rlc_header[15:0]};
  assign pdcp_sn = view_pdcp_sn18 ? p0_pdcp_sn : {6'd0, p0_pdcp_sn[11:0]};

  // PDU length, with the sums formed ahead of the header size
  logic [13:0] pdu_length;

  always_comb begin
    case (header_extra)
      2'd0:    pdu_length = p0_length + 14'd4;
      2'd1:    pdu_length = p0_length + 14'd5;
      default: pdu_length = p0_length + 14'd6;
    endcase
  end

  // SDU state, loaded when the first beat is judged
  logic            sdu_drop_q;
  logic            sdu_extra_q;
  logic [1:0]      sdu_header_extra_q;
  logic [7:0]      sdu_ring_base_q;
  logic [7:0]      sdu_ring_size_q;
  logic [CH_W-1:0] sdu_channel_q;
  logic [9:0]      sdu_desc_index_q;
  logic [60:0]     sdu_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sdu_drop_q         <= 1'b1;
      sdu_extra_q        <= 1'b0;
      sdu_header_extra_q <= '0;
      sdu_ring_base_q    <= '0;
      sdu_ring_size_q    <= '0;
      sdu_channel_q      <= '0;
      sdu_desc_index_q   <= '0;
      sdu_word_q         <= '0;
    end else if (judge) begin
      sdu_drop_q         <= ~admit;
      sdu_extra_q        <= extra_line;
      sdu_header_extra_q <= header_extra;
      sdu_ring_base_q    <= view_ring_base;
      sdu_ring_size_q    <= view_ring_size;
      sdu_channel_q      <= p0_channel;
      sdu_desc_index_q   <= {view_desc_base, 3'b000} + view_desc_tail;
      sdu_word_q         <= {view_rlc_sn, pdcp_sn, pdu_length, view_ring_tail};
    end
  end

  // Beat register
  logic            p1_valid;
  logic            p1_drop;
  logic            p1_last;
  logic            p1_extra_phase;
  logic [127:0]    p1_data;
  logic            line_pending;
  logic            queue_room;
  logic            push;
  logic            p1_done;
  logic            p1_free;

  assign line_pending = p1_last & sdu_extra_q & ~p1_extra_phase;
  assign push         = p1_valid & ~p1_drop & queue_room;
  assign p1_done      = p1_valid & (p1_drop | queue_room & ~line_pending);
  assign p1_free      = ~p1_valid | p1_done;
  assign p0_advance   = p0_valid & ~p0_config & p1_free;
  assign p0_free      = ~p0_valid | p0_advance | config_sent & cfg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid       <= 1'b0;
      p1_drop        <= 1'b1;
      p1_last        <= 1'b0;
      p1_extra_phase <= 1'b0;
    end else if (p0_advance) begin
      p1_valid       <= 1'b1;
      p1_drop        <= p0_first ? ~admit : sdu_drop_q;
      p1_last        <= p0_last;
      p1_extra_phase <= 1'b0;
    end else if (p1_done) begin
      p1_valid       <= 1'b0;
      p1_extra_phase <= 1'b0;
    end else if (push & line_pending) begin
      p1_extra_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_data <= '0;
    end else if (p0_advance) begin
      p1_data <= p0_data;
    end
  end

  // Header shift. The front bytes are the headers for a first line and the
  // top of the previous beat for every other line.
  logic [47:0]  front_q;
  logic [47:0]  tail;
  logic [127:0] line_data;

  always_comb begin
    line_data[31:0] = front_q[31:0];
    case (sdu_header_extra_q)
      2'd0: begin
        line_data[47:32]  = p1_data[15:0];
        line_data[127:48] = p1_data[95:16];
      end
      2'd1: begin
        line_data[39:32]  = front_q[39:32];
        line_data[47:40]  = p1_data[7:0];
        line_data[127:48] = p1_data[87:8];
      end
      default: begin
        line_data[47:32]  = front_q[47:32];
        line_data[127:48] = p1_data[79:0];
      end
    endcase
  end

  always_comb begin
    case (sdu_header_extra_q)
      2'd0:    tail = {p1_data[127:112], p1_data[127:96]};
      2'd1:    tail = {p1_data[127:120], p1_data[127:88]};
      default: tail = p1_data[127:80];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_q <= '0;
    end else if (judge) begin
      front_q <= header;
    end else if (push & ~p1_extra_phase) begin
      front_q <= tail;
    end
  end

  // Ring position of the next line
  logic [10:0] line_q;
  logic [10:0] global_line_q;
  logic [10:0] line_next;
  logic        line_wrap;

  assign line_next = line_q + 11'd1;
  assign line_wrap = line_next == {sdu_ring_size_q, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      line_q        <= '0;
      global_line_q <= '0;
    end else if (judge) begin
      line_q        <= view_ring_tail;
      global_line_q <= {view_ring_base, 3'b000} + view_ring_tail;
    end else if (push & line_wrap) begin
      line_q        <= '0;
      global_line_q <= {sdu_ring_base_q, 3'b000};
    end else if (push) begin
      line_q        <= line_next;
      global_line_q <= global_line_q + 11'd1;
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
      queue_line[queue_tail]       <= global_line_q;
      queue_last[queue_tail]       <= p1_last & (~sdu_extra_q | p1_extra_phase);
      queue_channel[queue_tail]    <= sdu_channel_q;
      queue_desc_index[queue_tail] <= sdu_desc_index_q;
      queue_word[queue_tail]       <= sdu_word_q;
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
  // A dropped first beat is counted as one that writes, which only costs a
  // cycle when the queue is full.
  logic [1:0] queue_count_next;
  logic       p0_valid_next;
  logic       p0_config_next;
  logic       p1_valid_next;
  logic       p1_drop_next;
  logic       p1_last_next;
  logic       p1_phase_next;
  logic       extra_next;
  logic       p1_done_next;

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};
  assign p0_valid_next    = beat_take | p0_valid & ~p0_free;
  assign p0_config_next   = open_q ? config_beat : p0_config;
  assign p1_valid_next    = p0_advance | p1_valid & ~p1_done;
  assign p1_drop_next     = p0_advance ? ~p0_first & sdu_drop_q : p1_drop;
  assign p1_last_next     = p0_advance ? p0_last : p1_last;
  assign p1_phase_next    = ~p0_advance & (p1_extra_phase | push & line_pending);
  assign extra_next       = judge ? extra_line : sdu_extra_q;
  assign p1_done_next     = p1_drop_next | (queue_count_next != 2'd2) & ~(p1_last_next & extra_next & ~p1_phase_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b1;
    end else begin
      open_q <= ~p0_valid_next | ~p0_config_next & (~p1_valid_next | p1_done_next);
    end
  end

endmodule
