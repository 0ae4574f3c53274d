// Grant FIFO against its mutant, both clocks free within their ratio
module mutant_90_miter (
  input  logic        step,
  input  logic        clk_grant,
  input  logic        rst_grant,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        grant_valid,
  input  logic [17:0] grant_bytes,
  input  logic        g_pop
);

  logic        g_valid [2];
  logic [17:0] g_bytes [2];
  logic        gdrop_valid [2];
  logic [15:0] gdrop_count [2];

  ulpa_grant_cdc u_design (
    .clk_grant   (clk_grant),
    .rst_grant   (rst_grant),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .grant_valid (grant_valid),
    .grant_bytes (grant_bytes),
    .g_valid     (g_valid[0]),
    .g_bytes     (g_bytes[0]),
    .g_pop       (g_pop),
    .gdrop_valid (gdrop_valid[0]),
    .gdrop_count (gdrop_count[0])
  );

  ulpa_grant_cdc_mutant u_mutant (
    .clk_grant   (clk_grant),
    .rst_grant   (rst_grant),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .grant_valid (grant_valid),
    .grant_bytes (grant_bytes),
    .g_valid     (g_valid[1]),
    .g_bytes     (g_bytes[1]),
    .g_pop       (g_pop),
    .gdrop_valid (gdrop_valid[1]),
    .gdrop_count (gdrop_count[1])
  );

  // Clock edges. The miter's own flops run on step, which the script maps
  // to the solver's global clock, and each design clock is high for one
  // step at a time.
  logic core_q  = 1'b0;
  logic grant_q = 1'b0;
  logic rst_core_q;
  logic rst_grant_q;
  logic core_edge;
  logic grant_edge;

  always_ff @(posedge step) begin
    core_q      <= clk_core;
    grant_q     <= clk_grant;
    rst_core_q  <= rst_core;
    rst_grant_q <= rst_grant;
  end

  assign core_edge  = clk_core & ~core_q;
  assign grant_edge = clk_grant & ~grant_q;

  always_comb begin
    assume (~(clk_core & core_q));
    assume (~(clk_grant & grant_q));
    assume (clk_core | clk_grant | core_q | grant_q);
  end

  // Clock ratio. clk_grant runs at 1.3563 ns against 1 ns, so every
  // clk_grant period holds one or two clk_core edges and every clk_core
  // period at most one clk_grant edge. Edges of both in one step count as
  // coincident, the core edge closing the grant period.
  logic [1:0] core_edges  = 2'd1;
  logic       grant_edges = 1'b0;

  always_ff @(posedge step) begin
    if (grant_edge) begin
      core_edges <= '0;
    end else if (core_edge) begin
      core_edges <= core_edges + 2'd1;
    end
    if (core_edge) begin
      grant_edges <= 1'b0;
    end else if (grant_edge) begin
      grant_edges <= 1'b1;
    end
  end

  always_comb begin
    if (core_edge) assume (core_edges <= 2'd1);
    if (grant_edge & ~core_edge) assume (core_edges != 2'd0);
    if (grant_edge) assume (~grant_edges);
  end

  // Resets come from the reset synchronizers, so each moves only on an edge
  // of its own clock, and a reset lasts at least 16 cycles of that clock.
  // Both start asserted.
  logic       past_start = 1'b0;
  logic [4:0] core_reset_cycles;
  logic [4:0] grant_reset_cycles;

  always_ff @(posedge step) begin
    past_start <= 1'b1;
    if (~rst_core) begin
      core_reset_cycles <= '0;
    end else if (core_edge & (core_reset_cycles != 5'd16)) begin
      core_reset_cycles <= core_reset_cycles + 5'd1;
    end
    if (~rst_grant) begin
      grant_reset_cycles <= '0;
    end else if (grant_edge & (grant_reset_cycles != 5'd16)) begin
      grant_reset_cycles <= grant_reset_cycles + 5'd1;
    end
  end

  always_comb begin
    if (~past_start) begin
      assume (rst_core & rst_grant);
      assume (core_reset_cycles == '0);
      assume (grant_reset_cycles == '0);
    end else begin
      if (rst_core != rst_core_q) assume (core_edge);
      if (rst_grant != rst_grant_q) assume (grant_edge);
      if (rst_core_q & ~rst_core) assume (core_reset_cycles == 5'd16);
      if (rst_grant_q & ~rst_grant) assume (grant_reset_cycles == 5'd16);
    end
  end

  // Power-up state, the same in both copies
  always_comb begin
    if (~past_start) begin
      assume (u_design.write_count == u_mutant.write_count);
      assume (u_design.write_gray == u_mutant.write_gray);
      assume (u_design.entry[0] == u_mutant.entry[0]);
      assume (u_design.entry[1] == u_mutant.entry[1]);
      assume (u_design.entry[2] == u_mutant.entry[2]);
      assume (u_design.entry[3] == u_mutant.entry[3]);
      assume (u_design.drop_count == u_mutant.drop_count);
      assume (u_design.rst_grant_q == u_mutant.rst_grant_q);
      assume (u_design.flush_request == u_mutant.flush_request);
      assume (u_design.clear_ack == u_mutant.clear_ack);
      assume (u_design.u_request_sync.stage1 == u_mutant.u_request_sync.stage1);
      assume (u_design.u_request_sync.stage2 == u_mutant.u_request_sync.stage2);
      assume (u_design.u_read_sync.stage1 == u_mutant.u_read_sync.stage1);
      assume (u_design.u_read_sync.stage2 == u_mutant.u_read_sync.stage2);
      assume (u_design.u_ack_sync.stage1 == u_mutant.u_ack_sync.stage1);
      assume (u_design.u_ack_sync.stage2 == u_mutant.u_ack_sync.stage2);
      assume (u_design.u_flush_sync.stage1 == u_mutant.u_flush_sync.stage1);
      assume (u_design.u_flush_sync.stage2 == u_mutant.u_flush_sync.stage2);
      assume (u_design.u_write_sync.stage1 == u_mutant.u_write_sync.stage1);
      assume (u_design.u_write_sync.stage2 == u_mutant.u_write_sync.stage2);
      assume (u_design.request_history == u_mutant.request_history);
      assume (u_design.read_blocked == u_mutant.read_blocked);
      assume (u_design.clear_request == u_mutant.clear_request);
      assume (u_design.read_count == u_mutant.read_count);
      assume (u_design.read_gray == u_mutant.read_gray);
      assume (u_design.gdrop_valid == u_mutant.gdrop_valid);
      assume (u_design.gdrop_count == u_mutant.gdrop_count);
    end
  end


`ifndef PORTS_ONLY

  // Invariants for the induction. The copies differ only while the design
  // holds a flush request that the mutant dropped (hold), and in the grant
  // side state that the mutant writes meanwhile (gap), which the clear then
  // erases. The read side stays blocked throughout.
  logic hold;
  logic hold_sync1;
  logic hold_sync2;
  logic gap;

  assign hold       = u_design.flush_request & ~u_mutant.flush_request;
  assign hold_sync1 = u_design.u_flush_sync.stage1 & ~u_mutant.u_flush_sync.stage1;
  assign hold_sync2 = u_design.u_flush_sync.stage2 & ~u_mutant.u_flush_sync.stage2;
  assign gap        = (u_design.write_count != u_mutant.write_count)
                    | (u_design.write_gray != u_mutant.write_gray)
                    | (u_design.entry[0] != u_mutant.entry[0])
                    | (u_design.entry[1] != u_mutant.entry[1])
                    | (u_design.entry[2] != u_mutant.entry[2])
                    | (u_design.entry[3] != u_mutant.entry[3])
                    | (u_design.drop_count != u_mutant.drop_count);

  // Grant edges of the hold, the first included, up to 3
  logic [1:0] hold_age;

  always_ff @(posedge step) begin
    if (~hold) begin
      hold_age <= '0;
    end else if (grant_edge & (hold_age != 2'd3)) begin
      hold_age <= hold_age + 2'd1;
    end
  end

  // Handshake of the design alone. While the request is high, the stages
  // that carry it to the grant side and back hold a run of ones from the
  // request on, and a request rises only once they have drained.
  logic request_sync1;
  logic write_clear;
  logic ack;
  logic ack_sync1;
  logic ack_sync2;

  assign request_sync1 = u_design.u_request_sync.stage1;
  assign write_clear   = u_design.u_request_sync.stage2;
  assign ack           = u_design.clear_ack;
  assign ack_sync1     = u_design.u_ack_sync.stage1;
  assign ack_sync2     = u_design.u_ack_sync.stage2;

  // The handshake flops take no reset and power up at random, so its own
  // invariants hold only from the end of the first 16 core cycles of reset
  logic settled = 1'b0;

  always_ff @(posedge step) begin
    if (core_reset_cycles == 5'd16) settled <= 1'b1;
  end

  always_comb begin
    if (past_start) begin
      if (settled & u_design.clear_request) begin
        assert (~ack_sync2 | ack_sync1);
        assert (~ack_sync1 | ack);
        assert (~ack | write_clear);
        assert (~write_clear | request_sync1);
      end
      // A fallen request drains one stage for every two core cycles at worst
      if (settled & ~u_design.clear_request) begin
        if (u_design.request_history[2:0] == '0) assert (~request_sync1);
        if (u_design.request_history[4:0] == '0) assert (~write_clear);
        if (u_design.request_history[6:0] == '0) assert (~ack);
        if (u_design.request_history[7:0] == '0) assert (~ack_sync1);
        if (u_design.request_history[8:0] == '0) assert (~ack_sync2);
      end

      assert (~u_mutant.flush_request | u_design.flush_request);
      if (u_mutant.flush_request) assert (rst_grant & (grant_reset_cycles < 5'd4));
      assert (~u_mutant.u_flush_sync.stage1 | u_design.u_flush_sync.stage1);
      assert (~u_mutant.u_flush_sync.stage2 | u_design.u_flush_sync.stage2);

      assert (u_design.rst_grant_q == u_mutant.rst_grant_q);
      assert (u_design.clear_ack == u_mutant.clear_ack);
      assert (u_design.u_request_sync.stage1 == u_mutant.u_request_sync.stage1);
      assert (u_design.u_request_sync.stage2 == u_mutant.u_request_sync.stage2);
      assert (u_design.u_read_sync.stage1 == u_mutant.u_read_sync.stage1);
      assert (u_design.u_read_sync.stage2 == u_mutant.u_read_sync.stage2);
      assert (u_design.u_ack_sync.stage1 == u_mutant.u_ack_sync.stage1);
      assert (u_design.u_ack_sync.stage2 == u_mutant.u_ack_sync.stage2);
      assert (u_design.u_write_sync.stage1 == u_mutant.u_write_sync.stage1);
      assert (u_design.u_write_sync.stage2 == u_mutant.u_write_sync.stage2);
      assert (u_design.request_history == u_mutant.request_history);
      assert (u_design.read_blocked == u_mutant.read_blocked);
      assert (u_design.clear_request == u_mutant.clear_request);
      assert (u_design.read_count == u_mutant.read_count);
      assert (u_design.read_gray == u_mutant.read_gray);
      assert (u_design.gdrop_valid == u_mutant.gdrop_valid);
      assert (u_design.gdrop_count == u_mutant.gdrop_count);

      if (hold) begin
        assert (~ack);
        if (hold_age != 2'd3) assert (rst_grant & (grant_reset_cycles < 5'd8));
        if (hold_age == 2'd3) assert (~ack_sync1 & ~ack_sync2);
      end
      if (hold_sync1) assert (~ack_sync1);
      if (hold_sync2) assert (~ack_sync2 & u_design.read_blocked);
      if (gap) begin
        assert (u_design.flush_request & u_design.read_blocked);
        assert (~ack & ~ack_sync1 & ~ack_sync2);
      end
    end
  end

`endif

  // Ports. The trimmer reads g_bytes only in a cycle with g_valid, through
  // its start, so the bytes are compared only then.
  always_comb begin
    if (past_start) begin
      assert (g_valid[0] == g_valid[1]);
      if (g_valid[0]) assert (g_bytes[0] == g_bytes[1]);
      assert (gdrop_valid[0] == gdrop_valid[1]);
      assert (gdrop_count[0] == gdrop_count[1]);
    end
  end

endmodule
