// Library cells for the proofs of the neighbor units

// The gate is modelled open. The context's gated registers load only under
// their gate's enable, so clocking them in every cycle changes nothing.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

// Read data is left undriven, so the scripts make it free in every cycle
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

endmodule
