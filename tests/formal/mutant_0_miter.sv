// Assembler against its mutant, with the staging RAM's read timing
module mutant_0_miter #(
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

  logic            cmd_ready [2];
  logic            rel_valid [2];
  logic [CH_W-1:0] rel_channel [2];
  logic [10:0]     rel_lines [2];
  logic            st_ready [2];
  logic [1:0]      rd_valid [2];
  logic [10:0]     rd_line0 [2];
  logic [10:0]     rd_line1 [2];
  logic [1:0]      rd_data_valid;
  logic            pdu_valid [2];
  logic [127:0]    pdu_data [2];
  logic            pdu_first [2];
  logic            pdu_last [2];
  logic [3:0]      pdu_empty [2];
  logic            pdu_kind [2];

  ulpa_assembler #(.CH_W(CH_W)) u_design (
    .clk (clk), .rst (rst),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready[0]), .cmd_end (cmd_end),
    .cmd_first (cmd_first), .cmd_channel (cmd_channel), .cmd_prefix (cmd_prefix),
    .cmd_prefix_len (cmd_prefix_len), .cmd_ring_base (cmd_ring_base),
    .cmd_ring_size (cmd_ring_size), .cmd_line (cmd_line), .cmd_byte (cmd_byte),
    .cmd_data_len (cmd_data_len), .cmd_release (cmd_release),
    .cmd_release_lines (cmd_release_lines), .cmd_pad (cmd_pad),
    .rel_valid (rel_valid[0]), .rel_channel (rel_channel[0]), .rel_lines (rel_lines[0]),
    .st_valid (st_valid), .st_ready (st_ready[0]), .st_data (st_data),
    .st_first (st_first), .st_last (st_last),
    .rd_valid (rd_valid[0]), .rd_line0 (rd_line0[0]), .rd_line1 (rd_line1[0]),
    .rd_data0 (rd_data0), .rd_data1 (rd_data1), .rd_data_valid (rd_data_valid),
    .pdu_valid (pdu_valid[0]), .pdu_ready (pdu_ready), .pdu_data (pdu_data[0]),
    .pdu_first (pdu_first[0]), .pdu_last (pdu_last[0]), .pdu_empty (pdu_empty[0]),
    .pdu_kind (pdu_kind[0])
  );

  ulpa_assembler_mutant #(.CH_W(CH_W)) u_mutant (
    .clk (clk), .rst (rst),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready[1]), .cmd_end (cmd_end),
    .cmd_first (cmd_first), .cmd_channel (cmd_channel), .cmd_prefix (cmd_prefix),
    .cmd_prefix_len (cmd_prefix_len), .cmd_ring_base (cmd_ring_base),
    .cmd_ring_size (cmd_ring_size), .cmd_line (cmd_line), .cmd_byte (cmd_byte),
    .cmd_data_len (cmd_data_len), .cmd_release (cmd_release),
    .cmd_release_lines (cmd_release_lines), .cmd_pad (cmd_pad),
    .rel_valid (rel_valid[1]), .rel_channel (rel_channel[1]), .rel_lines (rel_lines[1]),
    .st_valid (st_valid), .st_ready (st_ready[1]), .st_data (st_data),
    .st_first (st_first), .st_last (st_last),
    .rd_valid (rd_valid[1]), .rd_line0 (rd_line0[1]), .rd_line1 (rd_line1[1]),
    .rd_data0 (rd_data0), .rd_data1 (rd_data1), .rd_data_valid (rd_data_valid),
    .pdu_valid (pdu_valid[1]), .pdu_ready (pdu_ready), .pdu_data (pdu_data[1]),
    .pdu_first (pdu_first[1]), .pdu_last (pdu_last[1]), .pdu_empty (pdu_empty[1]),
    .pdu_kind (pdu_kind[1])
  );

  // Staging returns a read three cycles after it is presented, from its
  // own valid pipeline; the data itself is left free
  logic [1:0] read_d1;
  logic [1:0] read_d2;
  logic [1:0] read_d3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= '0;
      read_d2 <= '0;
      read_d3 <= '0;
    end else begin
      read_d1 <= rd_valid[0];
      read_d2 <= read_d1;
      read_d3 <= read_d2;
    end
  end

  assign rd_data_valid = read_d3;

  // Commands as the trimmer forms them: a subPDU has 1 or more data bytes
  // and a prefix of 4 to 8 bytes, and its lines lie in a ring of 1 row or
  // more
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

`ifndef PORTS_ONLY

  // Invariants for the induction. The copies differ only in
  // plan_need_any, which the mutant leaves low for a plan whose newest line
  // belongs to the head command; that line has always landed already.
  logic plan_head_only;

  assign plan_head_only = u_design.plan_valid & u_design.plan_need_any & ~u_mutant.plan_need_any;

  always_comb begin
    if (past_reset) begin
`include "mutant_0_state.svh"
      assert (~u_mutant.plan_need_any | u_design.plan_need_any);
      if (~rst & plan_head_only) assert (u_design.merge_gap[5]);
    end
  end

`endif

  // Ports
  always_comb begin
    if (past_reset) begin
      assert (cmd_ready[0] == cmd_ready[1]);
      assert (rel_valid[0] == rel_valid[1]);
      assert (rel_channel[0] == rel_channel[1]);
      assert (rel_lines[0] == rel_lines[1]);
      assert (st_ready[0] == st_ready[1]);
      assert (rd_valid[0] == rd_valid[1]);
      assert (rd_line0[0] == rd_line0[1]);
      assert (rd_line1[0] == rd_line1[1]);
      assert (pdu_valid[0] == pdu_valid[1]);
      assert (pdu_data[0] == pdu_data[1]);
      assert (pdu_first[0] == pdu_first[1]);
      assert (pdu_last[0] == pdu_last[1]);
      assert (pdu_empty[0] == pdu_empty[1]);
      assert (pdu_kind[0] == pdu_kind[1]);
    end
  end

endmodule
