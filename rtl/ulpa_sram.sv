// One 256x64 SRAM macro with its address, write-data and capture registers.
// A request in cycle t is registered at edge t+1, the macro samples it at
// t+2 and the read data is captured at t+3, so rdata is valid in cycle t+3.
// The macro clock is gated by the registered request.
module ulpa_sram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic        capture_q;
  logic [63:0] macro_out;
  logic        macro_clk;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      we_q  <= 1'b0;
    end else begin
      req_q <= req;
      we_q  <= req & we;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (req) begin
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // Macro clock runs only for an access, or through reset
  ulpa_clock_gate u_gate (
    .clk     (clk),
    .enable  (req_q | rst),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_out)
  );

  // Read capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q    <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      read_q    <= req_q & ~we_q;
      capture_q <= read_q;
    end
  end

  // In test mode the capture register loads the write data, so the macro's
  // unknown output never reaches a scan flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
    end else if (test_mode) begin
      rdata <= wdata_q;
    end else if (read_q) begin
      rdata <= macro_out;
    end
  end

  assign rvalid = capture_q;

endmodule
