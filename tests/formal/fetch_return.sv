// A trimmer fetch through the context and the descriptor RAM returns its
// words three cycles after it is accepted
module fetch_return #(
  parameter int NUM_CHANNELS = 24,
  parameter int CH_W         = 5
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       fetch_valid,
  input  logic [7:0] fetch_row
);

  logic         fetch_accept;
  logic         drd_valid;
  logic [7:0]   drd_row;
  logic         drd_accept;
  logic [255:0] drd_words;
  logic         drd_words_valid;

  // Inputs left open here are free in every cycle (setundef in the script)
  ulpa_context #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_context (
    .clk             (clk),
    .rst             (rst),
    .fetch_valid     (fetch_valid),
    .fetch_row       (fetch_row),
    .fetch_accept    (fetch_accept),
    .drd_valid       (drd_valid),
    .drd_row         (drd_row),
    .drd_accept      (drd_accept),
    .drd_words       (drd_words),
    .drd_words_valid (drd_words_valid)
  );

  ulpa_desc u_desc (
    .clk             (clk),
    .rst             (rst),
    .drd_valid       (drd_valid),
    .drd_row         (drd_row),
    .drd_accept      (drd_accept),
    .drd_words       (drd_words),
    .drd_words_valid (drd_words_valid)
  );

  // Start in reset
  logic past_reset = 1'b0;

  always_ff @(posedge clk) past_reset <= 1'b1;

  always_comb if (~past_reset) assume (rst);

  // Accepted fetches, counted as the trimmer's miter counts them
  logic [2:0] fetch_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_sent <= '0;
    end else begin
      fetch_sent <= {fetch_sent[1:0], fetch_valid & fetch_accept};
    end
  end

  always_comb if (past_reset & fetch_sent[2]) returned: assert (drd_words_valid);

endmodule
