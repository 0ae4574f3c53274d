// A plan of the head command's data alone never waits for its line, on one assembler
module head_wait #(
  parameter int CH_W = 5
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            cmd_valid,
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
  input  logic            st_valid,
  input  logic [127:0]    st_data,
  input  logic            st_first,
  input  logic            st_last,
  input  logic [127:0]    rd_data0,
  input  logic [127:0]    rd_data1,
  input  logic            pdu_ready
);

  logic            cmd_ready;
  logic            rel_valid;
  logic [CH_W-1:0] rel_channel;
  logic [10:0]     rel_lines;
  logic            st_ready;
  logic [1:0]      rd_valid;
  logic [10:0]     rd_line0;
  logic [10:0]     rd_line1;
  logic [1:0]      rd_data_valid;
  logic            pdu_valid;
  logic [127:0]    pdu_data;
  logic            pdu_first;
  logic            pdu_last;
  logic [3:0]      pdu_empty;
  logic            pdu_kind;

  ulpa_assembler #(.CH_W(CH_W)) u_design (
    .clk (clk), .rst (rst),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_end (cmd_end),
    .cmd_first (cmd_first), .cmd_channel (cmd_channel), .cmd_prefix (cmd_prefix),
    .cmd_prefix_len (cmd_prefix_len), .cmd_ring_base (cmd_ring_base),
    .cmd_ring_size (cmd_ring_size), .cmd_line (cmd_line), .cmd_byte (cmd_byte),
    .cmd_data_len (cmd_data_len), .cmd_release (cmd_release),
    .cmd_release_lines (cmd_release_lines), .cmd_pad (cmd_pad),
    .rel_valid (rel_valid), .rel_channel (rel_channel), .rel_lines (rel_lines),
    .st_valid (st_valid), .st_ready (st_ready), .st_data (st_data),
    .st_first (st_first), .st_last (st_last),
    .rd_valid (rd_valid), .rd_line0 (rd_line0), .rd_line1 (rd_line1),
    .rd_data0 (rd_data0), .rd_data1 (rd_data1), .rd_data_valid (rd_data_valid),
    .pdu_valid (pdu_valid), .pdu_ready (pdu_ready), .pdu_data (pdu_data),
    .pdu_first (pdu_first), .pdu_last (pdu_last), .pdu_empty (pdu_empty),
    .pdu_kind (pdu_kind)
  );

  // Staging returns a read three cycles after it is presented
  logic [1:0] read_d1;
  logic [1:0] read_d2;
  logic [1:0] read_d3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= '0;
      read_d2 <= '0;
      read_d3 <= '0;
    end else begin
      read_d1 <= rd_valid;
      read_d2 <= read_d1;
      read_d3 <= read_d2;
    end
  end

  assign rd_data_valid = read_d3;

  // Commands as the miter of 0 takes them
  always_comb begin
    if (cmd_valid & ~cmd_end) begin
      assume (cmd_data_len != '0);
      assume ((cmd_prefix_len >= 4'd4) & (cmd_prefix_len <= 4'd8));
      assume (cmd_ring_size != '0);
      assume ({1'b0, cmd_line} < {cmd_ring_size, 3'b000});
      assume ({2'b00, cmd_data_len} + 16'(cmd_byte) <= {1'b0, cmd_ring_size, 7'd0});
    end
  end

  // Start in reset
  logic past_reset = 1'b0;

  always_ff @(posedge clk) past_reset <= 1'b1;

  always_comb if (~past_reset) assume (rst);

  // Plan of the head command's data alone, as it enters the plan register
  logic head_only;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_only <= 1'b0;
    end else if (u_design.plan_free) begin
      head_only <= u_design.has_data0 & ~u_design.has_data1 & ~u_design.has_data2;
    end
  end

  // Command FIFO from its read pointer on. The entry layout repeats the
  // assembler's command_t.
  typedef struct packed {
    logic        is_end;
    logic        bare_end;
    logic [63:0] prefix;
    logic [3:0]  prefix_len;
    logic [17:0] length;
    logic [5:0]  skew;
    logic [11:0] first_seq;
    logic [11:0] end_seq;
    logic        two_lines;
  } command_t;

  logic [2:0]  read_ptr;
  logic [11:0] total_alloc;
  logic [10:0] pending;
  logic [11:0] room;

  always_comb begin
    read_ptr = '0;
    for (int i = 0; i < 8; i++) begin
      if (u_design.entry_select[0][i]) begin
        read_ptr = 3'(i);
      end
    end
  end

  function automatic command_t fifo_at(input int k);
    fifo_at = command_t'(u_design.cmd_fifo[3'(read_ptr + 3'(k))]);
  endfunction

  assign total_alloc = u_design.alloc_seq + (u_design.in_valid ? 12'(u_design.in_lines) : 12'd0);
  assign pending     = u_design.pend_lines - 11'(u_design.taken_reads);
  assign room        = u_design.oldest_seq + 12'd16 - u_design.issued_seq;

  always_comb begin
    if (past_reset & ~rst) begin
      if (u_design.plan_valid & head_only) head_wait: assert (u_design.merge_gap[5]);

`ifndef PROPERTY_ONLY
      // Read pipeline, room and pending lines
      assert ((read_d1 != 2'b10) & (read_d2 != 2'b10) & (read_d3 != 2'b10));
      assert (12'(u_design.issued_seq - u_design.issued_seq_d1) == 12'(read_d1[0]) + 12'(read_d1[1]));
      assert (12'(u_design.issued_seq_d1 - u_design.landed_seq) == 12'(read_d2[0]) + 12'(read_d2[1]));
      assert (6'(u_design.landed_seq[5:0] - u_design.merge_seq) == 6'(read_d3[0]) + 6'(read_d3[1]));
      assert (room <= 12'd24);
      assert (u_design.credit_one == (room > 12'd0));
      assert (u_design.credit_two == (room > 12'd1));
      assert (12'(total_alloc - u_design.issued_seq) == 12'(pending));
      assert (u_design.pend_any == (pending != '0));
      assert (u_design.pend_many == (pending > 11'd1));
      assert (u_design.pend_single == (pending == 11'd1));

      // Command FIFO
      assert ((u_design.entry_select[0] != '0) & ((u_design.entry_select[0] & (u_design.entry_select[0] - 8'd1)) == '0));
      assert (u_design.entry_select[1] == {u_design.entry_select[0][6:0], u_design.entry_select[0][7]});
      assert (u_design.entry_select[2] == {u_design.entry_select[0][5:0], u_design.entry_select[0][7:6]});
      assert (u_design.cmd_count <= 4'd8);
      assert (u_design.cmd_wp == 3'(read_ptr + 3'(u_design.cmd_count)));
      for (int k = 0; k < 7; k++) begin
        if (4'(k + 1) < u_design.cmd_count) assert (fifo_at(k).end_seq == fifo_at(k + 1).first_seq);
      end
      for (int k = 0; k < 8; k++) begin
        if (4'(k) < u_design.cmd_count) begin
          if (fifo_at(k).is_end) assert (fifo_at(k).end_seq == fifo_at(k).first_seq);
          assert (fifo_at(k).two_lines == (12'(fifo_at(k).end_seq - fifo_at(k).first_seq) > 12'd1));
          assert (12'(fifo_at(k).end_seq - fifo_at(k).first_seq) <= 12'd1026);
        end
      end

      // Only the newest command has lines left to read, and the oldest
      // line kept lies within the head command
      if (u_design.cmd_count != '0) begin
        assert (fifo_at(32'(u_design.cmd_count) - 1).end_seq == u_design.alloc_seq);
        assert (12'(u_design.issued_seq - u_design.entry0.first_seq)
                <= 12'(u_design.entry0.end_seq - u_design.entry0.first_seq) + 12'd16);
        assert (12'(total_alloc - u_design.entry0.first_seq) >= 12'(u_design.issued_seq - u_design.entry0.first_seq));
        for (int k = 1; k < 8; k++) begin
          if (4'(k) < u_design.cmd_count) begin
            assert (12'(fifo_at(k).first_seq - u_design.entry0.first_seq)
                    <= 12'(u_design.issued_seq - u_design.entry0.first_seq));
          end
        end
        assert (12'(u_design.oldest_seq - u_design.entry0.first_seq)
                <= 12'(u_design.entry0.end_seq - u_design.entry0.first_seq));
      end else begin
        assert (~u_design.head_ready);
      end
      if (u_design.in_valid) begin
        assert (12'(u_design.issued_seq - u_design.alloc_seq) <= 12'(u_design.in_lines));
        if (u_design.cmd_count == '0) assert (u_design.oldest_seq == u_design.alloc_seq);
      end else if (u_design.cmd_count != '0) begin
        assert (12'(u_design.issued_seq - fifo_at(32'(u_design.cmd_count) - 1).first_seq)
                <= 12'(u_design.alloc_seq - fifo_at(32'(u_design.cmd_count) - 1).first_seq));
      end else begin
        assert (u_design.issued_seq == u_design.alloc_seq);
        assert (u_design.oldest_seq == u_design.alloc_seq);
      end

      // Head against the FIFO's first entry
      if (u_design.head_ready & ~u_design.head_pad) begin
        assert (12'(u_design.head_low - u_design.entry0.first_seq + 12'd2)
                <= 12'(u_design.entry0.end_seq - u_design.entry0.first_seq + 12'd2));
        assert (12'(u_design.oldest_seq - u_design.head_low + 12'd1) <= 12'd3);
      end
      if (u_design.head_ready) begin
        assert (u_design.head_end_seq == u_design.entry0.end_seq);
        assert (u_design.head_pad == u_design.entry0.is_end);
      end
`endif
    end
  end

endmodule
