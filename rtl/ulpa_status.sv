// Status unit. It applies the trimmer's commits to the context at the edge
// after each hand-off, and sends status packets: one for every trimmed grant
// and one for every status request, where a request that finds a packet
// still waiting for its first beat is merged into it. Every field is read
// from the context when its beat is offered.
module ulpa_status #(
  parameter int NUM_CHANNELS = 32,
  parameter int CH_W         = 5
) (
  input  logic                          clk,
  input  logic                          rst,

  // Packet triggers
  input  logic                          grant_done,
  input  logic                          status_request,
  input  logic                          underrun,

  // Grant drops from the grant crossing
  input  logic                          gdrop_valid,
  input  logic [15:0]                   gdrop_count,

  // Hand-off from the trimmer when it leaves a channel
  input  logic                          leave_valid,
  input  logic [CH_W-1:0]               leave_channel,
  input  logic [9:0]                    leave_taken,
  input  logic [15:0]                   leave_bytes,
  input  logic [10:0]                   leave_head_line,
  input  logic [17:0]                   leave_head_sn,
  input  logic [13:0]                   leave_so,
  input  logic [9:0]                    leave_desc_head,
  input  logic [24:0]                   leave_bj,
  input  logic [7:0]                    leave_poll_pdu_count,
  input  logic [19:0]                   leave_poll_byte_count,
  input  logic                          leave_polled,
  input  logic [17:0]                   leave_polled_sn,
  input  logic                          leave_moved,
  input  logic [2:0]                    leave_ahead_count,
  input  logic [4:0][13:0]              leave_ahead_len,

  // Commits to the context
  output logic                          commit_valid,
  output logic [CH_W-1:0]               commit_channel,
  output logic [NUM_CHANNELS-1:0]       commit_select,
  output logic [9:0]                    commit_taken,
  output logic [15:0]                   commit_bytes,
  output logic [10:0]                   commit_head_line,
  output logic [17:0]                   commit_head_sn,
  output logic [13:0]                   commit_so,
  output logic [9:0]                    commit_desc_head,
  output logic [24:0]                   commit_bj,
  output logic [7:0]                    commit_poll_pdu_count,
  output logic [19:0]                   commit_poll_byte_count,
  output logic                          commit_polled,
  output logic [17:0]                   commit_polled_sn,
  output logic                          commit_moved,
  output logic [2:0]                    commit_ahead_count,
  output logic [4:0][13:0]              commit_ahead_len,

  // Channel fields
  input  logic [7:0][15:0]              lcg_bytes,
  input  logic [NUM_CHANNELS-1:0][15:0] chan_released_lines,
  input  logic [NUM_CHANNELS-1:0][15:0] chan_released_descs,
  input  logic [NUM_CHANNELS-1:0][11:0] chan_drops,
  input  logic [NUM_CHANNELS-1:0][17:0] chan_polled_sn,

  // Status beats to the assembler
  output logic                          st_valid,
  input  logic                          st_ready,
  output logic [127:0]                  st_data,
  output logic                          st_first,
  output logic                          st_last
);

  localparam int NC     = NUM_CHANNELS;
  localparam int PAIRS  = NC / 2;
  localparam int BEATS  = PAIRS + 2;
  localparam int BEAT_W = $clog2(BEATS);

  // Commit stage
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid  <= 1'b0;
      commit_select <= '0;
    end else begin
      commit_valid <= leave_valid;
      for (int c = 0; c < NC; c++) begin
        commit_select[c] <= leave_valid & (leave_channel == CH_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_channel         <= '0;
      commit_taken           <= '0;
      commit_bytes           <= '0;
      commit_head_line       <= '0;
      commit_head_sn         <= '0;
      commit_so              <= '0;
      commit_desc_head       <= '0;
      commit_bj              <= '0;
      commit_poll_pdu_count  <= '0;
      commit_poll_byte_count <= '0;
      commit_polled          <= 1'b0;
      commit_polled_sn       <= '0;
    end else if (leave_valid) begin
      commit_channel         <= leave_channel;
      commit_taken           <= leave_taken;
      commit_bytes           <= leave_bytes;
      commit_head_line       <= leave_head_line;
      commit_head_sn         <= leave_head_sn;
      commit_so              <= leave_so;
      commit_desc_head       <= leave_desc_head;
      commit_bj              <= leave_bj;
      commit_poll_pdu_count  <= leave_poll_pdu_count;
      commit_poll_byte_count <= leave_poll_byte_count;
      commit_polled          <= leave_polled;
      commit_polled_sn       <= leave_polled_sn;
    end
  end

  // The run-ahead lengths are read only in the cycle of the commit, so they
  // load in every cycle and leave_valid, which comes late, does not enable them
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_moved       <= 1'b0;
      commit_ahead_count <= '0;
      commit_ahead_len   <= '0;
    end else begin
      commit_moved       <= leave_moved;
      commit_ahead_count <= leave_ahead_count;
      commit_ahead_len   <= leave_ahead_len;
    end
  end

  // Global counters
  logic [15:0] grant_drops;
  logic [15:0] sequence_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_drops <= '0;
    end else if (gdrop_valid) begin
      grant_drops <= grant_drops + gdrop_count;
    end
  end

  // Packet sequencing
  // Packets owed count those triggered whose first beat has not gone. A
  // packet past its first beat runs to its last before the next one starts.
  logic              running;
  logic [15:0]       owed;
  logic [15:0]       owed_kept;
  logic [15:0]       owed_sent;
  logic [BEAT_W-1:0] beat;
  logic              beat_taken;
  logic              first_taken;

  assign st_valid    = running | (owed != '0);
  assign st_first    = beat == '0;
  assign st_last     = beat == BEAT_W'(BEATS - 1);
  assign beat_taken  = st_valid & st_ready;
  assign first_taken = beat_taken & ~running;

  // Count without and with a first beat taken; the beat chooses last, as
  // st_ready comes late. A first beat needs owed above 0, so a trigger in
  // its cycle keeps the count.
  always_comb begin
    if (grant_done) begin
      owed_kept = (owed == 16'hFFFF) ? owed : owed + 16'd1;
    end else if (status_request & (owed == '0)) begin
      owed_kept = 16'd1;
    end else begin
      owed_kept = owed;
    end
    owed_sent = (grant_done | (status_request & (owed == 16'd1))) ? owed : owed - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= 1'b0;
      owed            <= '0;
      beat            <= '0;
      sequence_number <= '0;
    end else begin
      if (beat_taken) begin
        if (st_last) begin
          beat            <= '0;
          running         <= 1'b0;
          sequence_number <= sequence_number + 1'b1;
        end else begin
          beat    <= beat + 1'b1;
          running <= 1'b1;
        end
      end

      owed <= first_taken ? owed_sent : owed_kept;
    end
  end

  // Staging underrun, cleared as beat 1 is taken. An underrun in that
  // same cycle stays for the next packet.
  logic underrun_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_flag <= 1'b0;
    end else if (underrun) begin
      underrun_flag <= 1'b1;
    end else if (beat_taken & (beat == BEAT_W'(1))) begin
      underrun_flag <= 1'b0;
    end
  end

  // Beat contents
  logic [BEAT_W-1:0] pair;
  logic [63:0]       pair_low;
  logic [63:0]       pair_high;

  assign pair = beat - BEAT_W'(2);

  always_comb begin
    pair_low  = '0;
    pair_high = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair == BEAT_W'(p)) begin
        pair_low  = {2'b00, chan_polled_sn[2*p], chan_drops[2*p],
                     chan_released_descs[2*p], chan_released_lines[2*p]};
        pair_high = {2'b00, chan_polled_sn[2*p+1], chan_drops[2*p+1],
                     chan_released_descs[2*p+1], chan_released_lines[2*p+1]};
      end
    end
  end

  always_comb begin
    if (beat == '0) begin
      st_data = lcg_bytes;
    end else if (beat == BEAT_W'(1)) begin
      st_data = {95'd0, underrun_flag, sequence_number, grant_drops};
    end else begin
      st_data = {pair_high, pair_low};
    end
  end

endmodule
