// The logic of each respin change alone, with the registered terms that it
// reads as inputs. Synthesized on their own, base and patched, these count
// the cells of the change apart from the rest of its unit.

module padding_rule_logic #(
  parameter int DATA_BYTES = 8
) (
  input  logic        clk,
  input  logic [17:0] r_in,
  input  logic [2:0]  header,
  output logic        cut_fits
);

  assign cut_fits = r_in >= {15'd0, header} + 18'(2 + DATA_BYTES);

endmodule

module underrun_flag_logic #(
  parameter bit FLAG   = 1'b1,
  parameter int BEAT_W = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              first_credit_valid,
  input  logic              first_credit_staged,
  input  logic              beat_taken,
  input  logic [BEAT_W-1:0] beat,
  input  logic              base_bit,
  output logic              status_bit
);

  logic underrun;
  logic underrun_flag;

  assign underrun = start & first_credit_valid & ~first_credit_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_flag <= 1'b0;
    end else if (underrun) begin
      underrun_flag <= 1'b1;
    end else if (beat_taken & (beat == BEAT_W'(1))) begin
      underrun_flag <= 1'b0;
    end
  end

  // Bit 32 of a status beat, which reads 0 in beat 1 of the base
  assign status_bit = (FLAG & (beat == BEAT_W'(1))) ? underrun_flag : base_bit;

endmodule
