// Staging RAM: eight banks of two ulpa_sram, line L in bank L mod 8, row L / 8
module ulpa_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [10:0]  wr_line,
  input  logic [127:0] wr_data,
  output logic         wr_accept,

  input  logic [1:0]   rd_valid,
  input  logic [10:0]  rd_line0,
  input  logic [10:0]  rd_line1,
  output logic [127:0] rd_data0,
  output logic [127:0] rd_data1,
  output logic [1:0]   rd_data_valid
);

  logic [7:0]   read0_hit;
  logic [7:0]   read1_hit;
  logic [7:0]   write_hit;
  logic [127:0] bank_data [8];

  // Reads win their bank, and the write waits
  assign wr_accept = ~(rd_valid[0] & (rd_line0[2:0] == wr_line[2:0]))
                   & ~(rd_valid[1] & (rd_line1[2:0] == wr_line[2:0]));

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       req;
    logic       read;
    logic [7:0] row;

    assign read0_hit[b] = rd_valid[0] & (rd_line0[2:0] == 3'(b));
    assign read1_hit[b] = rd_valid[1] & (rd_line1[2:0] == 3'(b));
    assign write_hit[b] = wr_valid & wr_accept & (wr_line[2:0] == 3'(b));

    assign read = read0_hit[b] | read1_hit[b];
    assign req  = read | write_hit[b];
    assign row  = read0_hit[b] ? rd_line0[10:3]
                : read1_hit[b] ? rd_line1[10:3]
                : wr_line[10:3];

    ulpa_sram u_low (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .req       (req),
      .we        (~read),
      .addr      (row),
      .wdata     (wr_data[63:0]),
      .rdata     (bank_data[b][63:0]),
      .rvalid    ()
    );

    ulpa_sram u_high (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .req       (req),
      .we        (~read),
      .addr      (row),
      .wdata     (wr_data[127:64]),
      .rdata     (bank_data[b][127:64]),
      .rvalid    ()
    );
  end

  // Bank of each port, delayed to the capture cycle
  logic [2:0] bank0_d1;
  logic [2:0] bank0_d2;
  logic [2:0] bank0_d3;
  logic [2:0] bank1_d1;
  logic [2:0] bank1_d2;
  logic [2:0] bank1_d3;
  logic [1:0] valid_d1;
  logic [1:0] valid_d2;
  logic [1:0] valid_d3;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank0_d1 <= '0;
      bank0_d2 <= '0;
      bank0_d3 <= '0;
      bank1_d1 <= '0;
      bank1_d2 <= '0;
      bank1_d3 <= '0;
      valid_d1 <= '0;
      valid_d2 <= '0;
      valid_d3 <= '0;
    end else begin
      bank0_d1 <= rd_line0[2:0];
      bank0_d2 <= bank0_d1;
      bank0_d3 <= bank0_d2;
      bank1_d1 <= rd_line1[2:0];
      bank1_d2 <= bank1_d1;
      bank1_d3 <= bank1_d2;
      valid_d1 <= rd_valid;
      valid_d2 <= valid_d1;
      valid_d3 <= valid_d2;
    end
  end

  // Read mux
  assign rd_data0      = bank_data[bank0_d3];
  assign rd_data1      = bank_data[bank1_d3];
  assign rd_data_valid = valid_d3;

endmodule
