// Grant FIFO from clk_grant to clk_core, four entries of {mark, value} with
// Gray pointers. The grant pins write an entry and step the write pointer in
// the same edge, and the core side shows the oldest entry as soon as the
// synchronized pointer covers it. Grants dropped on a full FIFO are counted on
// the grant side and the count follows as a marked entry, which the core side
// takes by itself at the head. A new count waits until no marked entry is left
// in the FIFO, so the four entries hold grants and at most one count.
//
// Reset sequence. Neither domain's reset moves a pointer by itself. Both go to
// 0 in one four-phase handshake, which the core side starts after its own
// reset or when a grant reset asks for it.
//   1. The read side is blocked. Out of reset, it raises clear_request once
//      clear_ack is low and clear_request has been low for 12 core cycles.
//   2. While the grant side sees the request, its write pointer, entries, drop
//      count and copy of the read pointer stay at 0 and it takes no grant.
//      clear_ack rises with the first such edge.
//   3. On clear_ack the read pointer goes to 0, the request falls and the read
//      side unblocks.
//   4. The grant side takes grants again once it sees the request low.
// A core reset can drop the request before its acknowledge arrives. The 12
// cycles let that acknowledge drain for a clk_grant period of up to 2.5 core
// periods, so it cannot end the next handshake.
module ulpa_grant_cdc (
  input  logic        clk_grant,
  input  logic        rst_grant,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        grant_valid,
  input  logic [17:0] grant_bytes,

  output logic        g_valid,
  output logic [17:0] g_bytes,
  input  logic        g_pop,
  output logic        gdrop_valid,
  output logic [15:0] gdrop_count
);

  logic [18:0] entry [4];
  logic [2:0]  write_count;
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_sync;
  logic [2:0]  read_count;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_sync;

  logic        clear_request;
  logic        clear_request_sync;
  logic        clear_ack;
  logic        clear_ack_sync;
  logic        flush_request;
  logic        flush_request_sync;
  logic        read_blocked;

  // Grant side
  logic        write_clear;
  logic        write_block;
  logic        full;
  logic        grant_take;
  logic        grant_write;
  logic        mark_write;
  logic        mark_waiting;
  logic [15:0] drop_count;
  logic [2:0]  write_count_next;

  assign write_clear      = clear_request_sync;
  assign write_block      = write_clear | rst_grant | flush_request;
  assign full             = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign grant_take       = grant_valid & (grant_bytes != 18'd0) & ~write_block;
  assign grant_write      = grant_take & ~full;
  assign mark_write       = ~grant_valid & ~full & (drop_count != 16'd0) & ~write_block & ~mark_waiting;
  assign write_count_next = write_count + 3'd1;

  always_ff @(posedge clk_grant) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (grant_write | mark_write) begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ {1'b0, write_count_next[2:1]};
    end
  end

  always_ff @(posedge clk_grant) begin
    if (write_clear) begin
      for (int i = 0; i < 4; i++)
        entry[i] <= '0;
    end else if (grant_write) begin
      entry[write_count[1:0]] <= {1'b0, grant_bytes};
    end else if (mark_write) begin
      entry[write_count[1:0]] <= {3'b100, drop_count};
    end
  end

  // A marked entry still in the FIFO, as far as the synchronized read pointer
  // shows. An entry is occupied when it has been written once more than read,
  // so when its writes and its reads differ in parity. This is kept free of
  // registers because the stepping's spare flops all sit on clk_core leaves.
  logic [2:0] read_sync_count;
  logic [3:0] occupied;
  logic [3:0] marked;

  assign read_sync_count = {read_gray_sync[2], read_gray_sync[2] ^ read_gray_sync[1],
                            read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};

  for (genvar i = 0; i < 4; i++) begin : g_occupied
    assign occupied[i] = write_count[2] ^ (write_count[1:0] > 2'(i))
                       ^ read_sync_count[2] ^ (read_sync_count[1:0] > 2'(i));
    assign marked[i]   = occupied[i] & entry[i][18];
  end

  assign mark_waiting = |marked;

  // Grants lost to a full FIFO, less what has been sent
  always_ff @(posedge clk_grant) begin
    if (write_clear | rst_grant) begin
      drop_count <= '0;
    end else if (grant_take & full) begin
      drop_count <= drop_count + 16'd1;
    end else if (mark_write) begin
      drop_count <= '0;
    end
  end

  // A grant reset asks the core side for one handshake. A handshake already
  // under way when the reset starts serves it too, since the grant side stays
  // cleared until the request falls.
  logic rst_grant_q;

  always_ff @(posedge clk_grant) begin
    rst_grant_q <= rst_grant;
  end

  always_ff @(posedge clk_grant) begin
    flush_request <= (rst_grant & ~rst_grant_q) | (flush_request & ~write_clear);
  end

  // The handshake flops in this domain take no reset, because a forced value
  // would fake a step of the handshake. The core reset defines them.
  always_ff @(posedge clk_grant) begin
    clear_ack <= write_clear;
  end

  ulpa_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_grant),
    .rst (1'b0),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  ulpa_sync #(.WIDTH(3)) u_read_sync (
    .clk (clk_grant),
    .rst (write_clear),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Core side
  logic [18:0] head;
  logic        head_ready;
  logic        mark_take;
  logic        read_pop;
  logic [2:0]  read_count_next;

  // No reset here either, for the same reason
  ulpa_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  ulpa_sync #(.WIDTH(1)) u_flush_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (flush_request),
    .q   (flush_request_sync)
  );

  ulpa_sync #(.WIDTH(3)) u_write_sync (
    .clk (clk_core),
    .rst (read_blocked),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Handshake on the core side. The history takes no reset, because it must
  // still hold a request that a core reset cut short.
  logic [11:0] request_history;
  logic        clear_raise;
  logic        clear_done;

  always_ff @(posedge clk_core) begin
    request_history <= {request_history[10:0], clear_request};
  end

  assign clear_raise = read_blocked & ~clear_request & (request_history == 12'd0) & ~clear_ack_sync;
  assign clear_done  = clear_request & clear_ack_sync;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_blocked <= 1'b1;
    end else if (clear_done) begin
      read_blocked <= 1'b0;
    end else if (flush_request_sync) begin
      read_blocked <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clear_request <= 1'b0;
    end else if (clear_done) begin
      clear_request <= 1'b0;
    end else if (clear_raise) begin
      clear_request <= 1'b1;
    end
  end

  // The entry registers are written in the grant domain and read here only
  // after the synchronized write pointer has covered them.
  assign head            = entry[read_count[1:0]];
  assign head_ready      = ~read_blocked & (read_gray != write_gray_sync);
  assign g_valid         = head_ready & ~head[18];
  assign g_bytes         = head[17:0];
  assign mark_take       = head_ready & head[18];
  assign read_pop        = mark_take | g_valid & g_pop;
  assign read_count_next = read_count + 3'd1;

  always_ff @(posedge clk_core) begin
    if (clear_done) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_pop) begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ {1'b0, read_count_next[2:1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      gdrop_valid <= 1'b0;
      gdrop_count <= '0;
    end else begin
      gdrop_valid <= mark_take;
      if (mark_take)
        gdrop_count <= head[15:0];
    end
  end

endmodule
