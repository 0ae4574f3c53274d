// Descriptor RAM: descriptor d in macro d mod 4, row d / 4
module ulpa_desc (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         dwr_valid,
  input  logic [9:0]   dwr_index,
  input  logic [63:0]  dwr_word,

  input  logic         drd_valid,
  input  logic [7:0]   drd_row,
  output logic         drd_accept,
  output logic [255:0] drd_words,
  output logic         drd_words_valid
);

  logic [3:0]  read_valid;
  logic        held_valid;
  logic [9:0]  held_index;
  logic [63:0] held_word;
  logic        write_valid;
  logic [9:0]  write_index;
  logic [63:0] write_word;

  // A read wins over a fresh write, which waits a cycle in the held
  // register. A held write wins over everything, so each descriptor is
  // written at most one cycle after its publish, before any read of it can
  // be presented two cycles after the publish.
  assign write_valid = held_valid | (dwr_valid & ~drd_valid);
  assign write_index = held_valid ? held_index : dwr_index;
  assign write_word  = held_valid ? held_word : dwr_word;
  assign drd_accept  = ~held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_index <= '0;
      held_word  <= '0;
    end else begin
      held_valid <= dwr_valid & (held_valid | drd_valid);
      if (dwr_valid) begin
        held_index <= dwr_index;
        held_word  <= dwr_word;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic       request;
    logic [7:0] row;

    assign request = write_valid ? write_index[1:0] == 2'(k) : drd_valid;
    assign row     = write_valid ? write_index[9:2] : drd_row;

    ulpa_sram u_sram (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .req       (request),
      .we        (write_valid),
      .addr      (row),
      .wdata     (write_word),
      .rdata     (drd_words[64*k +: 64]),
      .rvalid    (read_valid[k])
    );
  end

  // Every read fetches all four, so one macro's flag serves
  assign drd_words_valid = read_valid[0];

endmodule
