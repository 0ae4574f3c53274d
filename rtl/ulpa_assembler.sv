// MAC PDU assembler. Each trimmer command reads its ring lines, up to two a
// cycle and well ahead of need, into a sixteen-line buffer, and a planner
// lays out one 16-byte beat a cycle from the rest of one command and the
// start of the next, with a short command between them if need be. The
// merge stage rotates line pairs and prefixes into place, and an output
// FIFO that writes through when empty holds the beats against pdu_ready.
// Status beats fill the gaps between MAC PDUs.
module ulpa_assembler #(
  parameter int CH_W = 5
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic            cmd_end,
  input  logic            cmd_first,
  input  logic [CH_W-1:0] cmd_channel,
  input  logic [63:0]     cmd_prefix,
  input  logic [3:0]      cmd_prefix_len,
  input  logic [7:0]      cmd_ring_base,
  input  logic [7:0]      cmd_ring_size,
  input  logic [10:0]     cmd_line,
  input  logic [3:0]      cmd_byte,
  input  logic [13:0]     cmd_data_len,
  input  logic            cmd_release,
  input  logic [10:0]     cmd_release_lines,
  input  logic [17:0]     cmd_pad,

  output logic            rel_valid,
  output logic [CH_W-1:0] rel_channel,
  output logic [10:0]     rel_lines,

  input  logic            st_valid,
  output logic            st_ready,
  input  logic [127:0]    st_data,
  input  logic            st_first,
  input  logic            st_last,

  output logic [1:0]      rd_valid,
  output logic [10:0]     rd_line0,
  output logic [10:0]     rd_line1,
  input  logic [127:0]    rd_data0,
  input  logic [127:0]    rd_data1,
  input  logic [1:0]      rd_data_valid,

  output logic            pdu_valid,
  input  logic            pdu_ready,
  output logic [127:0]    pdu_data,
  output logic            pdu_first,
  output logic            pdu_last,
  output logic [3:0]      pdu_empty,
  output logic            pdu_kind
);

  // Every line read gets the next number of a 12-bit sequence, and its
  // buffer slot is that number mod 16. Sequence numbers are compared mod
  // 4096, which is far more than the lines that can be outstanding.
  localparam int SEQ_W      = 12;
  localparam int BUF_LINES  = 16;
  localparam int CMD_DEPTH  = 8;
  localparam int OUT_DEPTH  = 3;
  localparam int OUT_GROUPS = 8;
  localparam int SEL_GROUPS = OUT_GROUPS + 1;
  localparam int REL_DEPTH  = 8;

  // A command as the planner reads it
  typedef struct packed {
    logic             is_end;
    logic             bare_end;
    logic [63:0]      prefix;
    logic [3:0]       prefix_len;
    logic [17:0]      length;
    logic [5:0]       skew;
    logic [SEQ_W-1:0] first_seq;
    logic [SEQ_W-1:0] end_seq;
    logic             two_lines;
  } command_t;

  // A release waiting for its last line
  typedef struct packed {
    logic [CH_W-1:0]  channel;
    logic [10:0]      lines;
    logic [SEQ_W-1:0] last_seq;
  } release_t;

  // Ring line k lines on (k up to 3). The sum and its wrapped value are
  // formed side by side, and the wrap test is the sign of the second.
  function automatic logic [10:0] ring_ahead(input logic [10:0] line, input logic [7:0] size, input logic [1:0] k);
    logic [11:0] sum;
    logic [11:0] wrapped;
    sum        = {1'b0, line} + 12'(k);
    wrapped    = {1'b0, line} - {1'b0, size, 3'b000} + 12'(k);
    ring_ahead = wrapped[11] ? sum[10:0] : wrapped[10:0];
  endfunction

  function automatic logic [10:0] global_line(input logic [7:0] base, input logic [10:0] line);
    logic [7:0] row;
    row = base + line[10:3];
    global_line = {row, line[2:0]};
  endfunction

  // Thermometer of the byte positions below a count of up to 16
  function automatic logic [15:0] below(input logic [4:0] count);
    for (int k = 0; k < 16; k++) begin
      below[k] = 5'(k) < count;
    end
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] bytes);
    for (int k = 0; k < 16; k++) begin
      byte_mask[8*k +: 8] = {8{bytes[k]}};
    end
  endfunction

  // Sixteen bytes from a pair of lines, from the byte that a one-hot select
  // names on
  function automatic logic [127:0] shift_bytes(input logic [255:0] pair, input logic [15:0] select);
    shift_bytes = '0;
    for (int r = 0; r < 16; r++) begin
      shift_bytes |= pair[8*r +: 128] & {128{select[r]}};
    end
  endfunction

  function automatic logic seq_before(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] mark);
    logic [SEQ_W-1:0] gap;
    gap = mark - seq - 1'b1;
    seq_before = ~gap[SEQ_W-1];
  endfunction

  logic [1:0]       taken_reads;
  logic [SEQ_W-1:0] issued_seq;
  logic [SEQ_W-1:0] oldest_seq;
  logic [SEQ_W-1:0] landed_seq;
  logic [5:0]       merge_seq;
  logic [SEQ_W-1:0] oldest_next;

  // Offered command. Its line count is the upper data length bits plus 0,
  // 1 or 2 from the low bits, so that the incrementers start at the inputs.
  logic [5:0]  cmd_low_span;
  logic [10:0] cmd_lines;
  logic        cmd_two_lines;
  logic [10:0] cmd_second_line;

  assign cmd_low_span    = {2'b00, cmd_byte} + {2'b00, cmd_data_len[3:0]} + 6'd15;
  assign cmd_lines       = (cmd_low_span[5:4] == 2'd0) ? {1'b0, cmd_data_len[13:4]}
                         : (cmd_low_span[5:4] == 2'd1) ? {1'b0, cmd_data_len[13:4]} + 11'd1
                         : {1'b0, cmd_data_len[13:4]} + 11'd2;
  assign cmd_two_lines   = (cmd_data_len[13:5] != '0) | (({1'b0, cmd_data_len[4:0]} + {2'b00, cmd_byte}) > 6'd16);
  assign cmd_second_line = ring_ahead(cmd_line, cmd_ring_size, 2'd1);

  // Read issue
  // The reads go to the banks' input registers in the same cycle, through
  // the write arbitration of staging, so they are decided from flags that
  // were worked out a cycle ahead: whether one, two or more lines of the
  // command are left, and whether the line buffer has room for one or two.
  logic [10:0]      pend_lines;
  logic             pend_any;
  logic             pend_many;
  logic             pend_single;
  logic             credit_one;
  logic             credit_two;
  logic [10:0]      pend_next;
  logic [10:0]      pend_second;
  logic [7:0]       pend_base;
  logic [7:0]       pend_size;
  logic             cmd_room;
  logic             rel_room;
  logic             take;
  logic             take_lines;
  logic             read_pend0;
  logic             read_cmd0;
  logic             read_pend1;
  logic             read_switch1;
  logic             read_cmd1;
  logic [1:0]       issued_pend;
  logic [1:0]       issued_cmd;
  logic [1:0]       issued;

  assign cmd_ready  = ~rst & cmd_room & rel_room & (~pend_any | (pend_single & credit_one));
  assign take       = cmd_valid & cmd_ready;
  assign take_lines = take & ~cmd_end;

  // A taken command's first line goes out in the same cycle, on port 1 if
  // port 0 carries the last pending line and the banks differ
  assign read_pend0   = pend_any & credit_one;
  assign read_cmd0    = ~pend_any & take_lines & credit_one;
  assign read_pend1   = pend_many & credit_two;
  assign read_switch1 = pend_single & take_lines & credit_two & (pend_next[2:0] != cmd_line[2:0]);
  assign read_cmd1    = ~pend_any & take_lines & credit_two & cmd_two_lines;

  assign rd_valid[0] = read_pend0 | read_cmd0;
  assign rd_valid[1] = read_pend1 | read_switch1 | read_cmd1;

  assign rd_line0 = pend_any  ? global_line(pend_base, pend_next)
                  : global_line(cmd_ring_base, cmd_line);
  assign rd_line1 = pend_many ? global_line(pend_base, pend_second)
                  : pend_any  ? global_line(cmd_ring_base, cmd_line)
                  : global_line(cmd_ring_base, cmd_second_line);

  assign issued_pend = {1'b0, read_pend0} + {1'b0, read_pend1};
  assign issued_cmd  = {1'b0, read_cmd0} + {1'b0, read_cmd1 | read_switch1};
  assign issued      = {1'b0, rd_valid[0]} + {1'b0, rd_valid[1]};

  // The lines that a command read in the cycle it was taken are held in
  // taken_reads and taken off pend_lines a cycle later, which keeps the
  // two-line test and a subtraction off the paths from cmd_*. The sequence
  // number of the next read is chosen from its three possible values.
  logic [SEQ_W-1:0] issued_seq_one;
  logic [SEQ_W-1:0] issued_seq_two;

  assign issued_seq_one = issued_seq + SEQ_W'(1);
  assign issued_seq_two = issued_seq + SEQ_W'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_lines  <= '0;
      pend_base   <= '0;
      pend_size   <= '0;
      issued_seq  <= '0;
      taken_reads <= '0;
    end else begin
      issued_seq  <= rd_valid[1] ? issued_seq_two : rd_valid[0] ? issued_seq_one : issued_seq;
      taken_reads <= issued_cmd;
      if (take_lines) begin
        pend_lines <= cmd_lines;
        pend_base  <= cmd_ring_base;
        pend_size  <= cmd_ring_size;
      end else begin
        pend_lines <= pend_lines - 11'(taken_reads) - 11'(issued_pend);
      end
    end
  end

  // Next two lines to read. They are worked out for every number of reads
  // in this cycle, and the reads only choose.
  logic [10:0] cmd_ahead [4];
  logic [10:0] pend_ahead [4];
  logic [10:0] next_line;
  logic [10:0] second_line;

  for (genvar k = 0; k < 4; k++) begin : g_ahead
    assign cmd_ahead[k] = ring_ahead(cmd_line, cmd_ring_size, 2'(k));
  end

  assign pend_ahead[0] = pend_next;
  assign pend_ahead[1] = pend_second;
  assign pend_ahead[2] = ring_ahead(pend_second, pend_size, 2'd1);
  assign pend_ahead[3] = ring_ahead(pend_second, pend_size, 2'd2);

  assign next_line   = take_lines ? cmd_ahead[issued_cmd] : pend_ahead[issued_pend];
  assign second_line = take_lines ? cmd_ahead[2'(issued_cmd + 2'd1)] : pend_ahead[2'(issued_pend + 2'd1)];

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_next   <= '0;
      pend_second <= '0;
    end else begin
      pend_next   <= next_line;
      pend_second <= second_line;
    end
  end

  // Lines left after this cycle, as flags. Each count is compared with
  // every number of reads that it can lose at once, ahead of the reads. A
  // fresh command loses one line for each credit flag, since it reads a
  // second line only when it has one.
  logic [3:0] cmd_lines_above;
  logic [3:0] pend_lines_above;
  logic [3:0] taken_above;
  logic [3:0] left_above;
  logic [1:0] fresh_reads;
  logic [2:0] cmd_low_lines;

  assign cmd_low_lines = {1'b0, cmd_data_len[5:4]} + {1'b0, cmd_low_span[5:4]};

  for (genvar k = 0; k < 4; k++) begin : g_lines_above
    assign cmd_lines_above[k]  = (cmd_data_len[13:6] != '0) | (cmd_low_lines > 3'(k));
    assign pend_lines_above[k] = pend_lines > 11'(taken_reads) + 11'(k);
  end

  assign fresh_reads = {1'b0, credit_one} + {1'b0, credit_two};
  assign taken_above = pend_any ? cmd_lines_above >> read_switch1 : cmd_lines_above >> fresh_reads;
  assign left_above  = take_lines ? taken_above : pend_lines_above >> issued_pend;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_any    <= 1'b0;
      pend_many   <= 1'b0;
      pend_single <= 1'b0;
    end else begin
      pend_any    <= left_above[0];
      pend_many   <= left_above[1];
      pend_single <= left_above[0] & ~left_above[1];
    end
  end

  // Landing in the line buffer. Lines below landed_seq have been captured
  // in the banks, and lines below merge_seq are in the buffer for this
  // cycle's merge. merge_seq is also the number of the line that port 0
  // returns now, since it trails issued_seq by the three read cycles.
  logic [3:0] slot0;
  logic [3:0] slot1;

  logic [SEQ_W-1:0] issued_seq_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_seq_d1 <= '0;
      landed_seq    <= '0;
      merge_seq     <= '0;
    end else begin
      issued_seq_d1 <= issued_seq;
      landed_seq    <= issued_seq_d1;
      merge_seq     <= landed_seq[5:0];
    end
  end

  assign slot0 = merge_seq[3:0];
  assign slot1 = merge_seq[3:0] + 4'd1;

  // Slot {depth, bank}: port 0 and port 1 always land in adjacent banks
  logic [127:0] line_buf [BUF_LINES];
  logic [127:0] bank_write [4];

  for (genvar j = 0; j < 4; j++) begin : g_bank_write
    assign bank_write[j] = (slot0[1:0] == 2'(j)) ? rd_data0 : rd_data1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUF_LINES; i++) begin
      if (rst) begin
        line_buf[i] <= '0;
      end else if ((rd_data_valid[0] & (slot0 == 4'(i))) | (rd_data_valid[1] & (slot1 == 4'(i)))) begin
        line_buf[i] <= bank_write[i % 4];
      end
    end
  end

  // Intake register. The planner's values of a command are worked out here,
  // a cycle after it is taken, which keeps adders off the paths from cmd_*.
  logic             in_valid;
  logic             in_end;
  logic [CH_W-1:0]  in_channel;
  logic [63:0]      in_prefix;
  logic [3:0]       in_prefix_len;
  logic [17:0]      in_length;
  logic [3:0]       in_start;
  logic [10:0]      in_lines;
  logic             in_release;
  logic [10:0]      in_release_lines;
  logic [SEQ_W-1:0] alloc_seq;
  logic [SEQ_W-1:0] alloc_end;
  command_t         cmd_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid         <= 1'b0;
      in_end           <= 1'b0;
      in_channel       <= '0;
      in_prefix        <= '0;
      in_prefix_len    <= '0;
      in_length        <= '0;
      in_start         <= '0;
      in_lines         <= '0;
      in_release       <= 1'b0;
      in_release_lines <= '0;
      alloc_seq        <= '0;
    end else begin
      in_valid         <= take;
      in_end           <= cmd_end;
      in_channel       <= cmd_channel;
      in_prefix        <= cmd_end ? 64'h3F : cmd_prefix;
      in_prefix_len    <= cmd_end ? {3'd0, cmd_pad != '0} : cmd_prefix_len;
      in_length        <= cmd_end ? cmd_pad : 18'(cmd_data_len) + 18'(cmd_prefix_len);
      in_start         <= cmd_byte;
      in_lines         <= cmd_end ? 11'd0 : cmd_lines;
      in_release       <= ~cmd_end & cmd_release;
      in_release_lines <= cmd_release_lines;
      if (in_valid) begin
        alloc_seq <= alloc_end;
      end
    end
  end

  assign alloc_end = alloc_seq + SEQ_W'(in_lines);

  always_comb begin
    cmd_in.is_end     = in_end;
    cmd_in.bare_end   = in_end & (in_length == '0);
    cmd_in.prefix     = in_prefix;
    cmd_in.prefix_len = in_prefix_len;
    cmd_in.length     = in_length;
    cmd_in.skew       = 6'(in_start) - 6'(in_prefix_len);
    cmd_in.first_seq  = alloc_seq;
    cmd_in.end_seq    = alloc_end;
    cmd_in.two_lines  = in_lines > 11'd1;
  end

  // Command FIFO
  command_t   cmd_fifo [CMD_DEPTH];
  command_t   entry0;
  command_t   entry1;
  command_t   entry2;
  logic [2:0] cmd_wp;
  logic [3:0] cmd_count;
  logic [1:0] pop;

  // The planner reads its three entries through one-hot read pointers, one
  // register for each entry, so that no adder or decoder stands in front of
  // the read muxes in the planner's loop
  logic [CMD_DEPTH-1:0] entry_select [3];

  assign cmd_room = (cmd_count + 4'(in_valid)) < 4'(CMD_DEPTH);

  always_comb begin
    entry0 = '0;
    entry1 = '0;
    entry2 = '0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      entry0 |= cmd_fifo[i] & {$bits(command_t){entry_select[0][i]}};
      entry1 |= cmd_fifo[i] & {$bits(command_t){entry_select[1][i]}};
      entry2 |= cmd_fifo[i] & {$bits(command_t){entry_select[2][i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_wp    <= '0;
      cmd_count <= '0;
      for (int k = 0; k < 3; k++) begin
        entry_select[k] <= CMD_DEPTH'(1) << k;
      end
      for (int i = 0; i < CMD_DEPTH; i++) begin
        cmd_fifo[i] <= '0;
      end
    end else begin
      if (in_valid) begin
        cmd_fifo[cmd_wp] <= cmd_in;
        cmd_wp           <= cmd_wp + 3'd1;
      end
      for (int k = 0; k < 3; k++) begin
        entry_select[k] <= CMD_DEPTH'({entry_select[k], entry_select[k]} >> (CMD_DEPTH - 32'(pop)));
      end
      cmd_count <= cmd_count + 4'(in_valid) - 4'(pop);
    end
  end

  // Release FIFO, in command order
  release_t   rel_fifo [REL_DEPTH];
  release_t   rel_head;
  logic [2:0] rel_rp;
  logic [2:0] rel_wp;
  logic [3:0] rel_count;
  logic       rel_push;
  logic       rel_due;

  assign rel_room = (rel_count + 4'(in_valid)) < 4'(REL_DEPTH);
  assign rel_push = in_valid & in_release;
  assign rel_head = rel_fifo[rel_rp];
  assign rel_due  = (rel_count != '0) & seq_before(rel_head.last_seq, landed_seq);

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_rp      <= '0;
      rel_wp      <= '0;
      rel_count   <= '0;
      rel_valid   <= 1'b0;
      rel_channel <= '0;
      rel_lines   <= '0;
      for (int i = 0; i < REL_DEPTH; i++) begin
        rel_fifo[i] <= '0;
      end
    end else begin
      if (rel_push) begin
        rel_fifo[rel_wp].channel  <= in_channel;
        rel_fifo[rel_wp].lines    <= in_release_lines;
        rel_fifo[rel_wp].last_seq <= alloc_end - 1'b1;
        rel_wp                    <= rel_wp + 3'd1;
      end
      if (rel_due) begin
        rel_rp <= rel_rp + 3'd1;
      end
      rel_count   <= rel_count + 4'(rel_push) - 4'(rel_due);
      rel_valid   <= rel_due;
      rel_channel <= rel_head.channel;
      rel_lines   <= rel_head.lines;
    end
  end

  // Head command of the planner. A fresh head is set up in a cycle of its
  // own from the FIFO and the beat position; a head that continues from a
  // beat gets its next values straight from the planner.
  logic             head_ready;
  logic             head_pad;
  logic [17:0]      head_left;
  logic [3:0]       head_prefix_left;
  logic [3:0]       head_data_rot;
  logic [3:0]       head_prefix_rot;
  logic [SEQ_W-1:0] head_low;
  logic [SEQ_W-1:0] head_end_seq;
  logic [3:0]       fill;
  logic             fill_empty;
  logic             starting;
  logic [5:0]       fresh_offset;

  // Planner
  logic [5:0]       head_end;
  logic [5:0]       entry_end;
  logic             fits0;
  logic [4:0]       end0;
  logic [4:0]       prefix_end0;
  logic             has_data0;
  logic [SEQ_W-1:0] head_next_low;
  logic             head_at_end;
  logic [SEQ_W-1:0] need0;
  logic             slot1_on;
  logic [4:0]       start1;
  logic [5:0]       offset1;
  logic [SEQ_W-1:0] low1;
  logic [SEQ_W-1:0] low1_next;
  logic             fits1;
  logic [4:0]       end1;
  logic [4:0]       prefix_end1;
  logic             has_data1;
  logic [SEQ_W-1:0] need1;
  logic             has_data2;
  logic [SEQ_W-1:0] low2_next;
  logic [SEQ_W-1:0] need2;
  logic             need_any;
  logic [SEQ_W-1:0] need_seq;
  logic             case_continue;
  logic             case_end0;
  logic             case_next;
  logic             case_end1;
  logic             case_gather;
  logic             case_full;
  logic             case_close;
  logic             case_spill;
  logic             plan_gather;
  logic             entries_ok;
  logic             out_ok;
  logic             plan_free;
  logic [5:0]       merge_gap;
  logic             merge_go;
  logic             plan_go;
  logic             plan_emit;
  logic             plan_last;
  logic [3:0]       plan_empty;
  logic [2:0]       out_count;
  logic [1:0]       oldest_choice;

  assign fresh_offset = entry0.skew - {2'b00, fill};

  // Byte positions are summed from the registers directly, three at a time,
  // so that no sum waits for another
  assign head_end      = 6'(fill) + 6'(head_left[4:0]);
  assign fits0         = (head_left[17:5] == '0) & (head_end <= 6'd16);
  assign end0          = fits0 ? head_end[4:0] : 5'd16;
  assign prefix_end0   = {1'b0, fill} + {1'b0, head_prefix_left};
  assign has_data0     = ~head_pad & (prefix_end0 < end0);
  assign head_next_low = head_low + 1'b1;
  assign head_at_end   = head_next_low == head_end_seq;
  assign need0         = head_at_end ? head_low : head_next_low;

  // What is left of the head, or of the next command, after this beat
  logic [17:0] head_left_after;
  logic [5:0]  head_prefix_after;
  logic [17:0] entry_left_after;
  logic [5:0]  entry_prefix_after;

  assign head_left_after    = head_left + 18'(fill) - 18'd16;
  assign head_prefix_after  = 6'(head_prefix_left) + 6'(fill) - 6'd16;
  assign entry_left_after   = entry1.length + 18'(fill) + 18'(head_left[4:0]) - 18'd16;
  assign entry_prefix_after = 6'(entry1.prefix_len) + 6'(fill) + 6'(head_left[4:0]) - 6'd16;

  // The next command starts where the head ends. Its values only count
  // while the head fits.
  assign slot1_on    = fits0 & ~head_pad;
  assign start1      = head_end[4:0];
  assign offset1     = entry1.skew - 6'(fill) - 6'(head_left[4:0]);
  assign low1        = entry1.first_seq + {{(SEQ_W-2){offset1[5]}}, offset1[5:4]};
  assign low1_next   = ~offset1[5] ? entry1.first_seq + 1'b1
                     : offset1[4]  ? entry1.first_seq
                     : entry1.first_seq - 1'b1;
  assign entry_end   = 6'(fill) + 6'(head_left[4:0]) + 6'(entry1.length[4:0]);
  assign fits1       = (entry1.length[17:5] == '0) & (entry_end <= 6'd16);
  assign end1        = fits1 ? entry_end[4:0] : 5'd16;
  assign prefix_end1 = 5'(fill) + head_left[4:0] + 5'(entry1.prefix_len);
  assign has_data1   = slot1_on & ~entry1.is_end & (prefix_end1 < end1);
  assign need1       = (~offset1[5] & entry1.two_lines) ? entry1.first_seq + 1'b1 : entry1.first_seq;

  // Newest line that the merge reads. Lines land in order, so the plan
  // register waits for this one alone.
  assign need_any = has_data0 | has_data1 | has_data2;
  assign need_seq = has_data2 ? need2 : has_data1 ? need1 : need0;

  assign case_continue = ~fits0;
  assign case_end0     = fits0 & head_pad;
  assign case_next     = slot1_on & ~fits1;
  assign case_end1     = slot1_on & fits1 & entry1.is_end;
  assign case_gather   = slot1_on & fits1 & ~entry1.is_end & (end1 != 5'd16);
  assign case_full     = slot1_on & fits1 & ~entry1.is_end & (end1 == 5'd16);

  // A beat that ends the last command with data is the last beat when a bare
  // end follows, full or not. Were it gathered, the end would cost a merge
  // and a head set-up, two bubbles behind a short segment at the end.
  assign case_close  = slot1_on & fits1 & ~entry1.is_end & (cmd_count > 4'd2) & entry2.bare_end;
  assign plan_gather = case_gather & ~case_close & ~case_spill;

  // A gather that the command after the next one runs past is a full beat
  // of three commands, emitted at once. That command takes the third slot
  // of the merge and goes on as the head, as entry1 does in case_next. Its
  // sums start from the registers, beside those of the gather.
  logic [5:0]       entry2_end;
  logic [17:0]      spill_left_after;
  logic [5:0]       spill_prefix_after;

  assign entry2_end         = 6'(fill) + 6'(head_left[4:0]) + 6'(entry1.length[4:0]) + 6'(entry2.length[4:0]);
  assign case_spill         = case_gather & (cmd_count > 4'd2) & ~entry2.is_end
                            & ((entry2.length[17:5] != '0) | (entry2_end > 6'd16));
  assign spill_left_after   = entry2.length + 18'(fill) + 18'(head_left[4:0]) + 18'(entry1.length[4:0]) - 18'd16;
  assign spill_prefix_after = 6'(entry2.prefix_len) + 6'(fill) + 6'(head_left[4:0]) + 6'(entry1.length[4:0]) - 6'd16;
  assign has_data2          = case_spill & spill_prefix_after[5];

  // A gather with the command after the next one already queued sets that
  // command up as the head in the same cycle, so the beat costs one merge
  // more and no set-up cycle. Its offset against the gathered bytes is
  // summed from the registers, and its first line is chosen from three sums.
  logic             gather_setup;
  logic [5:0]       offset2;
  logic [SEQ_W-1:0] low2;

  assign gather_setup = plan_gather & (cmd_count > 4'd2);
  assign offset2      = entry2.skew - 6'(fill) - 6'(head_left[4:0]) - 6'(entry1.length[4:0]);
  assign low2         = ~offset2[5] ? entry2.first_seq
                      : offset2[4]  ? entry2.first_seq - 1'b1
                      : entry2.first_seq - 2'd2;
  assign low2_next    = ~offset2[5] ? entry2.first_seq + 1'b1
                      : offset2[4]  ? entry2.first_seq
                      : entry2.first_seq - 1'b1;
  assign need2        = (~offset2[5] & entry2.two_lines) ? entry2.first_seq + 1'b1 : entry2.first_seq;

  // The beat after a command's end is only laid out once the following
  // command is known, because it decides pdu_last
  assign entries_ok = ~slot1_on | ((cmd_count > 4'd1) & (~case_full | (cmd_count > 4'd2)));
  assign out_ok     = out_count < 3'd4;
  assign plan_go    = head_ready & entries_ok & out_ok & plan_free;

  assign plan_emit  = ~plan_gather;
  assign plan_last  = case_end0 | case_end1 | case_close;
  assign plan_empty = case_end0 ? 4'(5'd16 - end0)
                     : (case_end1 | case_close) ? 4'(5'd16 - end1)
                     : 4'd0;

  always_comb begin
    if (case_continue) begin
      pop = 2'd0;
    end else if (case_end0 | case_next) begin
      pop = 2'd1;
    end else if (case_close) begin
      pop = 2'd3;
    end else begin
      pop = 2'd2;
    end
    if (~plan_go) begin
      pop = 2'd0;
    end
  end

  // Oldest line still needed: kept, the head's next line, or the end of
  // the commands that the plan pops
  always_comb begin
    if (~head_ready | ~plan_go) begin
      oldest_choice = 2'd0;
    end else if (case_continue) begin
      oldest_choice = (~head_pad & seq_before(oldest_seq, head_next_low)) ? 2'd1 : 2'd0;
    end else if (case_end0 | case_next) begin
      oldest_choice = 2'd2;
    end else begin
      oldest_choice = 2'd3;
    end
  end

  always_comb begin
    case (oldest_choice)
      2'd0:    oldest_next = oldest_seq;
      2'd1:    oldest_next = head_next_low;
      2'd2:    oldest_next = head_end_seq;
      default: oldest_next = entry1.end_seq;
    endcase
  end

  // Room in the line buffer after this cycle, for each oldest line that the
  // planner may choose. The room is compared and the reads of this cycle
  // are taken off ahead of the choice, which comes last.
  logic [SEQ_W-1:0] room [4];
  logic [1:0]       credit_choice [4];
  logic [1:0]       credit_next;

  assign room[0] = oldest_seq + SEQ_W'(BUF_LINES) - issued_seq;
  assign room[1] = head_low + SEQ_W'(BUF_LINES + 1) - issued_seq;
  assign room[2] = head_end_seq + SEQ_W'(BUF_LINES) - issued_seq;
  assign room[3] = entry1.end_seq + SEQ_W'(BUF_LINES) - issued_seq;

  for (genvar c = 0; c < 4; c++) begin : g_room
    assign credit_choice[c][0] = room[c] > SEQ_W'(issued);
    assign credit_choice[c][1] = room[c] > SEQ_W'(issued) + SEQ_W'(1);
  end

  assign credit_next = credit_choice[oldest_choice];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_one <= 1'b1;
      credit_two <= 1'b1;
    end else begin
      credit_one <= credit_next[0];
      credit_two <= credit_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready       <= 1'b0;
      head_pad         <= 1'b0;
      head_left        <= '0;
      head_prefix_left <= '0;
      head_data_rot    <= '0;
      head_prefix_rot  <= '0;
      head_low         <= '0;
      head_end_seq     <= '0;
      fill             <= '0;
      fill_empty       <= 1'b1;
      starting         <= 1'b1;
    end else if (~head_ready) begin
      if (cmd_count != '0) begin
        head_ready       <= 1'b1;
        head_pad         <= entry0.is_end;
        head_left        <= entry0.length;
        head_prefix_left <= entry0.prefix_len;
        head_data_rot    <= fresh_offset[3:0];
        head_prefix_rot  <= 4'd0 - fill;
        head_low         <= entry0.first_seq + {{(SEQ_W-2){fresh_offset[5]}}, fresh_offset[5:4]};
        head_end_seq     <= entry0.end_seq;
      end
    end else if (plan_go) begin
      head_ready <= case_continue | case_next | gather_setup | case_spill;
      fill       <= plan_gather ? end1[3:0] : 4'd0;
      fill_empty <= ~plan_gather;
      if (plan_emit) begin
        starting <= plan_last;
      end
      if (case_continue) begin
        head_left        <= head_left_after;
        head_prefix_left <= head_prefix_after[5] ? 4'd0 : head_prefix_after[3:0];
        head_low         <= head_next_low;
      end
      if (gather_setup) begin
        head_pad         <= entry2.is_end;
        head_left        <= entry2.length;
        head_prefix_left <= entry2.prefix_len;
        head_data_rot    <= offset2[3:0];
        head_prefix_rot  <= 4'd0 - end1[3:0];
        head_low         <= low2;
        head_end_seq     <= entry2.end_seq;
      end
      if (case_spill) begin
        head_pad         <= 1'b0;
        head_left        <= spill_left_after;
        head_prefix_left <= spill_prefix_after[5] ? 4'd0 : spill_prefix_after[3:0];
        head_data_rot    <= offset2[3:0];
        head_prefix_rot  <= 4'd0 - end1[3:0];
        head_low         <= low2_next;
        head_end_seq     <= entry2.end_seq;
      end
      if (case_next) begin
        head_pad         <= entry1.is_end;
        head_left        <= entry_left_after;
        head_prefix_left <= entry_prefix_after[5] ? 4'd0 : entry_prefix_after[3:0];
        head_data_rot    <= offset1[3:0];
        head_prefix_rot  <= 4'(5'd0 - start1);
        head_low         <= low1_next;
        head_end_seq     <= entry1.end_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_seq <= '0;
    end else begin
      oldest_seq <= oldest_next;
    end
  end

  // Plan register: masks, rotations and buffer selects of one merge. It
  // holds its plan until the newest line that the merge reads has landed.
  // The planner has already freed the plan's older lines by then, which is
  // safe because a freed slot is only refilled by the line sixteen on,
  // read at least six cycles after the line that the plan waits for.
  logic         plan_valid;
  logic         plan_need_any;
  logic [5:0]   plan_need_seq;
  logic         plan_emit_q;
  logic         plan_first_q;
  logic         plan_last_q;
  logic [3:0]   plan_empty_q;
  logic [15:0]  keep_bytes;
  logic [15:0]  prefix_bytes0;
  logic [15:0]  data_bytes0;
  logic [15:0]  prefix_bytes1;
  logic [15:0]  data_bytes1;
  logic [15:0]  prefix_bytes2;
  logic [15:0]  data_bytes2;
  logic [63:0]  prefix0;
  logic [63:0]  prefix1;
  logic [63:0]  prefix2;

  // The window holds lines head_low to head_low + 3. Rotations and buffer
  // slots are kept one-hot, each select flop driving one 128-bit AND, because
  // the merge has no time left for decoders.
  logic [15:0]  prefix_rot0;
  logic [15:0]  prefix_rot1;
  logic [15:0]  data_rot0;
  logic [15:0]  data_rot1;
  logic [15:0]  window_sel [4];
  logic [3:0]   pair1_sel;

  // The third slot reads its two lines from the buffer directly, since
  // they can lie past the window
  logic [15:0]  prefix_rot2;
  logic [15:0]  data_rot2;
  logic [15:0]  pair2_sel [2];

  // Byte masks of the plan. A field of n bytes that starts at byte s covers
  // the thermometer of n shifted up by s, which needs no adder.
  logic [15:0] fill_below;
  logic [15:0] end0_below;
  logic [15:0] end1_below;
  logic [15:0] prefix_place0;
  logic [15:0] prefix_place1;
  logic [15:0] prefix_place2;
  logic [15:0] first2_slot;

  assign fill_below    = below({1'b0, fill});
  assign prefix_place0 = 16'(below({1'b0, head_prefix_left}) << fill);
  assign end0_below    = fits0 ? fill_below | 16'(below(head_left[4:0]) << fill) : 16'hFFFF;
  assign prefix_place1 = 16'(below({1'b0, entry1.prefix_len}) << start1);
  assign end1_below    = fits1 ? end0_below | 16'(below(entry1.length[4:0]) << start1) : 16'hFFFF;
  assign prefix_place2 = 16'(below({1'b0, entry2.prefix_len}) << end1);

  // Buffer slot of the third command's first line, one-hot. The plan
  // register turns it back by the lines that a negative offset reaches.
  assign first2_slot = 16'(1) << entry2.first_seq[3:0];

  // The needed line lies at most 10 lines ahead of merge_seq and at most 16
  // behind it, so six bits of the sequence decide the wait
  assign merge_gap = plan_need_seq - merge_seq;
  assign merge_go  = plan_valid & (~plan_need_any | merge_gap[5]);
  assign plan_free = ~plan_valid | merge_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid    <= 1'b0;
      plan_need_any <= 1'b0;
      plan_need_seq <= '0;
      plan_emit_q   <= 1'b0;
      plan_first_q  <= 1'b0;
      plan_last_q   <= 1'b0;
      plan_empty_q  <= '0;
      keep_bytes    <= '0;
      prefix_bytes0 <= '0;
      data_bytes0   <= '0;
      prefix_bytes1 <= '0;
      data_bytes1   <= '0;
      prefix_bytes2 <= '0;
      data_bytes2   <= '0;
      prefix0       <= '0;
      prefix1       <= '0;
      prefix2       <= '0;
      prefix_rot2   <= 16'd1;
      data_rot2     <= 16'd1;
      pair2_sel[0]  <= 16'd1;
      pair2_sel[1]  <= 16'd2;
      prefix_rot0   <= 16'd1;
      prefix_rot1   <= 16'd1;
      data_rot0     <= 16'd1;
      data_rot1     <= 16'd1;
      pair1_sel     <= 4'd1;
      for (int d = 0; d < 4; d++) begin
        window_sel[d] <= 16'd1 << d;
      end
    end else if (plan_free) begin
      plan_valid    <= plan_go;
      plan_need_any <= need_any;
      plan_need_seq <= need_seq[5:0];
      plan_emit_q   <= plan_emit;
      plan_first_q  <= starting;
      plan_last_q   <= plan_last;
      plan_empty_q  <= plan_empty;
      keep_bytes    <= fill_below;
      prefix_bytes0 <= prefix_place0;
      data_bytes0   <= head_pad ? 16'd0 : end0_below & ~(fill_below | prefix_place0);
      prefix_bytes1 <= slot1_on ? prefix_place1 : 16'd0;
      data_bytes1   <= (slot1_on & ~entry1.is_end) ? end1_below & ~(end0_below | prefix_place1) : 16'd0;
      prefix_bytes2 <= case_spill ? prefix_place2 : 16'd0;
      data_bytes2   <= case_spill ? ~(end1_below | prefix_place2) : 16'd0;
      prefix0       <= entry0.prefix;
      prefix1       <= entry1.prefix;
      prefix2       <= entry2.prefix;
      prefix_rot2   <= 16'd1 << (4'd0 - end1[3:0]);
      data_rot2     <= 16'd1 << offset2[3:0];
      pair2_sel[0]  <= ~offset2[5] ? first2_slot
                     : offset2[4]  ? {first2_slot[0], first2_slot[15:1]}
                     : {first2_slot[1:0], first2_slot[15:2]};
      pair2_sel[1]  <= ~offset2[5] ? {first2_slot[14:0], first2_slot[15]}
                     : offset2[4]  ? first2_slot
                     : {first2_slot[0], first2_slot[15:1]};
      prefix_rot0   <= 16'd1 << head_prefix_rot;
      prefix_rot1   <= 16'd1 << 4'(5'd0 - start1);
      data_rot0     <= 16'd1 << head_data_rot;
      data_rot1     <= 16'd1 << offset1[3:0];
      pair1_sel     <= 4'd1 << 2'(low1[1:0] - head_low[1:0]);
      for (int d = 0; d < 4; d++) begin
        window_sel[d] <= 16'd1 << 4'(head_low[3:0] + 4'(d));
      end
    end
  end

  // Merge
  logic [127:0] window [4];
  logic [255:0] pair0;
  logic [255:0] pair1;
  logic [255:0] pair2;
  logic [127:0] data_rotated0;
  logic [127:0] data_rotated1;
  logic [127:0] data_rotated2;
  logic [255:0] prefix_pair0;
  logic [255:0] prefix_pair1;
  logic [255:0] prefix_pair2;
  logic [127:0] prefix_rotated0;
  logic [127:0] prefix_rotated1;
  logic [127:0] prefix_rotated2;
  logic [127:0] merged;
  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [3:0]   beat_empty;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      window[d] = '0;
      for (int i = 0; i < BUF_LINES; i++) begin
        window[d] |= line_buf[i] & {128{window_sel[d][i]}};
      end
    end
  end

  always_comb begin
    pair1 = '0;
    for (int d = 0; d < 4; d++) begin
      pair1 |= {window[(d + 1) % 4], window[d]} & {256{pair1_sel[d]}};
    end
  end

  always_comb begin
    pair2 = '0;
    for (int i = 0; i < BUF_LINES; i++) begin
      pair2 |= {line_buf[i] & {128{pair2_sel[1][i]}}, line_buf[i] & {128{pair2_sel[0][i]}}};
    end
  end

  assign pair0           = {window[1], window[0]};
  assign data_rotated0   = shift_bytes(pair0, data_rot0);
  assign data_rotated1   = shift_bytes(pair1, data_rot1);
  assign data_rotated2   = shift_bytes(pair2, data_rot2);
  assign prefix_pair0    = {64'd0, prefix0, 64'd0, prefix0};
  assign prefix_pair1    = {64'd0, prefix1, 64'd0, prefix1};
  assign prefix_pair2    = {64'd0, prefix2, 64'd0, prefix2};
  assign prefix_rotated0 = shift_bytes(prefix_pair0, prefix_rot0);
  assign prefix_rotated1 = shift_bytes(prefix_pair1, prefix_rot1);
  assign prefix_rotated2 = shift_bytes(prefix_pair2, prefix_rot2);

  assign merged = (byte_mask(keep_bytes) & beat_data)
                | (byte_mask(prefix_bytes0) & prefix_rotated0)
                | (byte_mask(data_bytes0) & data_rotated0)
                | (byte_mask(prefix_bytes1) & prefix_rotated1)
                | (byte_mask(data_bytes1) & data_rotated1)
                | (byte_mask(prefix_bytes2) & prefix_rotated2)
                | (byte_mask(data_bytes2) & data_rotated2);

  // A beat gathered over two merges stays here until it is complete
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_data  <= '0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_empty <= '0;
    end else begin
      beat_valid <= merge_go & plan_emit_q;
      beat_first <= plan_first_q;
      beat_last  <= plan_last_q;
      beat_empty <= plan_empty_q;
      if (merge_go) begin
        beat_data <= merged;
      end
    end
  end

  // Output FIFO. The output register is its head, and a beat goes straight
  // into it when the storage is empty. pdu_ready only moves the FIFO.
  logic [127:0] store_data [OUT_DEPTH];
  logic         store_first [OUT_DEPTH];
  logic         store_last [OUT_DEPTH];
  logic [3:0]   store_empty [OUT_DEPTH];
  logic [1:0]   store_rp;
  logic [1:0]   store_wp;
  logic [1:0]   store_count;
  logic         out_valid;
  logic         out_free;
  logic         beat_direct;
  logic         store_write;
  logic         store_read;
  logic         status_take;
  logic         out_load;
  logic [1:0]   store_rp_next;
  logic [1:0]   store_count_next;

  // The output register still holds a beat in the first cycle of a reset,
  // so the reset itself masks pdu_valid
  assign pdu_valid   = out_valid & ~rst;
  assign out_free    = ~out_valid | pdu_ready;
  assign beat_direct = beat_valid & (store_count == '0) & out_free;
  assign store_write = beat_valid & ~beat_direct;
  assign store_read  = (store_count != '0) & out_free;
  assign status_take = st_valid & st_ready;
  assign out_load    = store_read | beat_direct | status_take;

  assign out_count = 3'(plan_valid & plan_emit_q) + 3'(beat_valid) + 3'(store_count) + 3'(out_valid);

  assign store_rp_next    = ~store_read ? store_rp : (store_rp == 2'(OUT_DEPTH - 1)) ? 2'd0 : store_rp + 2'd1;
  assign store_count_next = store_count + 2'(store_write) - 2'(store_read);

  // Status beats only between MAC PDUs, with nothing of a MAC PDU held or
  // offered, so they never queue ahead of one
  assign st_ready = ~rst & ~out_valid & (store_count == '0) & ~beat_valid & ~plan_valid
                  & starting & ~in_valid & (cmd_count == '0) & fill_empty & ~cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_rp    <= '0;
      store_wp    <= '0;
      store_count <= '0;
      for (int i = 0; i < OUT_DEPTH; i++) begin
        store_data[i]  <= '0;
        store_first[i] <= 1'b0;
        store_last[i]  <= 1'b0;
        store_empty[i] <= '0;
      end
    end else begin
      // The free slot at store_wp takes every beat, so that pdu_ready only
      // moves the pointers and never reaches the wide write enables
      if (beat_valid) begin
        store_data[store_wp]  <= beat_data;
        store_first[store_wp] <= beat_first;
        store_last[store_wp]  <= beat_last;
        store_empty[store_wp] <= beat_empty;
      end
      if (store_write) begin
        store_wp <= (store_wp == 2'(OUT_DEPTH - 1)) ? 2'd0 : store_wp + 2'd1;
      end
      store_rp    <= store_rp_next;
      store_count <= store_count_next;
    end
  end

  // The next beat, from a copy of the selecting registers for each group of
  // the output register, because their fan-out to all 135 bits would cost
  // more than the choice itself
  logic [1:0]            group_rp [SEL_GROUPS];
  logic [SEL_GROUPS-1:0] group_stored;
  logic [SEL_GROUPS-1:0] group_beat;
  logic [127:0]          next_data;
  logic                  next_first;
  logic                  next_last;
  logic [3:0]            next_empty;
  logic                  next_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < SEL_GROUPS; g++) begin
        group_rp[g] <= '0;
      end
      group_stored <= '0;
      group_beat   <= '0;
    end else begin
      for (int g = 0; g < SEL_GROUPS; g++) begin
        group_rp[g] <= store_rp_next;
      end
      group_stored <= {SEL_GROUPS{store_count_next != '0}};
      group_beat   <= {SEL_GROUPS{merge_go & plan_emit_q}};
    end
  end

  always_comb begin
    for (int g = 0; g < OUT_GROUPS; g++) begin
      if (group_stored[g]) begin
        next_data[16*g +: 16] = store_data[group_rp[g]][16*g +: 16];
      end else if (group_beat[g]) begin
        next_data[16*g +: 16] = beat_data[16*g +: 16];
      end else begin
        next_data[16*g +: 16] = st_data[16*g +: 16];
      end
    end
  end

  always_comb begin
    if (group_stored[OUT_GROUPS]) begin
      next_first = store_first[group_rp[OUT_GROUPS]];
      next_last  = store_last[group_rp[OUT_GROUPS]];
      next_empty = store_last[group_rp[OUT_GROUPS]] ? store_empty[group_rp[OUT_GROUPS]] : 4'd0;
      next_kind  = 1'b0;
    end else if (group_beat[OUT_GROUPS]) begin
      next_first = beat_first;
      next_last  = beat_last;
      next_empty = beat_last ? beat_empty : 4'd0;
      next_kind  = 1'b0;
    end else begin
      next_first = st_first;
      next_last  = st_last;
      next_empty = 4'd0;
      next_kind  = 1'b1;
    end
  end

  // Output register. pdu_ready arrives late and would have to drive all of
  // its 135 flops, so it only drives one select for each group of 16 data
  // bits, next to a copy of out_valid of that group's own.
  logic [SEL_GROUPS-1:0] out_held;
  logic [SEL_GROUPS-1:0] out_move;

  assign out_move = {SEL_GROUPS{pdu_ready}} | ~out_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_held  <= '0;
    end else begin
      out_valid <= out_free ? out_load : 1'b1;
      out_held  <= {SEL_GROUPS{out_free ? out_load : 1'b1}};
    end
  end

  for (genvar g = 0; g < OUT_GROUPS; g++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst) begin
        pdu_data[16*g +: 16] <= '0;
      end else if (out_move[g]) begin
        pdu_data[16*g +: 16] <= next_data[16*g +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pdu_first <= 1'b0;
      pdu_last  <= 1'b0;
      pdu_empty <= '0;
      pdu_kind  <= 1'b0;
    end else if (out_move[OUT_GROUPS]) begin
      pdu_first <= next_first;
      pdu_last  <= next_last;
      pdu_empty <= next_empty;
      pdu_kind  <= next_kind;
    end
  end

endmodule
