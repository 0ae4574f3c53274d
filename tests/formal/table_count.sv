// The context offers the trimmer at most four run-ahead lengths at a load
module table_count #(
  parameter int NUM_CHANNELS = 24,
  parameter int CH_W         = 5
) (
  input  logic clk,
  input  logic rst
);

  localparam int NC = NUM_CHANNELS;

  logic [NC-1:0] load_select;
  logic [NC-1:0] commit_select;
  logic [2:0]    load_table_count;

  // The context reads one channel's count for each bit of its selects, so
  // the trimmer and status that drive them are part of the proof. Inputs
  // left open here are free in every cycle (setundef in the script).
  ulpa_trimmer #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_trimmer (
    .clk         (clk),
    .rst         (rst),
    .load_select (load_select)
  );

  ulpa_status #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_status (
    .clk           (clk),
    .rst           (rst),
    .commit_select (commit_select)
  );

  ulpa_context #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_context (
    .clk              (clk),
    .rst              (rst),
    .load_select      (load_select),
    .commit_select    (commit_select),
    .load_table_count (load_table_count)
  );

  // The run starts with two cycles of reset. The context's channels take
  // the reset through a register of their own, so their counts are set at
  // the second edge.
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  always_comb if (cycle != 2'd2) assume (rst);

  always_comb if (cycle == 2'd2) four_at_most: assert (load_table_count <= 3'd4);

`ifndef PROPERTY_ONLY

  // Invariants for the induction. Each select is a decoded channel number
  // or zero, and every count, fetch end and publish select stays in range.
  function automatic logic one_or_none(input logic [NC-1:0] select);
    return (select & (select - 1'b1)) == '0;
  endfunction

  always_comb begin
    if (cycle != 2'd0) begin
      assert (one_or_none(u_trimmer.next_queue[0].select));
      assert (one_or_none(u_trimmer.next_queue[1].select));
      assert (one_or_none(u_trimmer.prod_next.select));
      assert (one_or_none(commit_select));
    end
    if (cycle == 2'd2) begin
      assert (one_or_none(u_context.pub_sel));
      assert (u_context.table_end_q <= 3'd4);
      assert (u_context.table_to <= 3'd4);
      for (int c = 0; c < NC; c++) begin
        assert (u_context.table_count[c] <= 3'd4);
      end
    end
  end

`endif

endmodule
