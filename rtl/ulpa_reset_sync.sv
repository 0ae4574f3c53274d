// Reset synchronizer: two stages, active-high synchronous reset out
module ulpa_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both stages load 1 while the pin is low, so the reset asserts two edges
  // after the pin falls and ends two edges after it rises.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  // Scan needs the reset straight from the pin
  assign rst = test_mode ? ~rst_n_pin : stage2;

endmodule
