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

  logic [3:0] read_valid;

  // A write takes one macro and refuses the read for all four
  assign drd_accept = ~dwr_valid;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic       request;
    logic [7:0] row;

    assign request = dwr_valid ? dwr_index[1:0] == 2'(k) : drd_valid;
    assign row     = dwr_valid ? dwr_index[9:2] : drd_row;

    ulpa_sram u_sram (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .req       (request),
      .we        (dwr_valid),
      .addr      (row),
      .wdata     (dwr_word),
      .rdata     (drd_words[64*k +: 64]),
      .rvalid    (read_valid[k])
    );
  end

  // Every read fetches all four, so one macro's flag serves
  assign drd_words_valid = read_valid[0];

endmodule
