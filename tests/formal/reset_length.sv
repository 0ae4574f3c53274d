// Both reset synchronizers against their pins, each clock free
module reset_length #(
  parameter int ONLY = 0
) (
  input  logic step,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_grant,
  input  logic rst_grant_n,
  input  logic test_mode
);

  logic rst_core;
  logic rst_grant;

  ulpa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  ulpa_reset_sync u_grant_reset (
    .clk       (clk_grant),
    .rst_n_pin (rst_grant_n),
    .test_mode (test_mode),
    .rst       (rst_grant)
  );

  // Functional mode
  always_comb assume (~test_mode);

  reset_check #(
    .ONLY (ONLY)
  ) u_core_check (
    .step   (step),
    .clk    (clk_core),
    .pin    (rst_core_n),
    .rst    (rst_core),
    .stage1 (u_core_reset.stage1)
  );

  reset_check #(
    .ONLY (ONLY)
  ) u_grant_check (
    .step   (step),
    .clk    (clk_grant),
    .pin    (rst_grant_n),
    .rst    (rst_grant),
    .stage1 (u_grant_reset.stage1)
  );

endmodule

// One domain. ONLY picks a single property for the fault runs: 1 for the
// edge, 2 for the length, 3 for power-up, 0 for all.
module reset_check #(
  parameter int ONLY = 0
) (
  input  logic step,
  input  logic clk,
  input  logic pin,
  input  logic rst,
  input  logic stage1
);

  // Clock edges. Flops here run on step, which the script maps to the
  // solver's global clock, and the clock is high for one step at a time.
  // It is low at power-up, so the first edge comes after the first step.
  logic clk_q = 1'b1;
  logic pin_q;
  logic rst_q;
  logic clock_edge;

  always_ff @(posedge step) begin
    clk_q <= clk;
    pin_q <= pin;
    rst_q <= rst;
  end

  assign clock_edge = clk & ~clk_q;

  always_comb assume (~(clk & clk_q));

  // The pin changes between edges. A change at an edge could settle
  // either way in the first stage, which a change one step before or after
  // the edge covers.
  logic past_start = 1'b0;

  always_ff @(posedge step) past_start <= 1'b1;

  always_comb if (past_start & clock_edge) assume (pin == pin_q);

  // Edges since power-up, up to 18, and edges since the pin was last seen
  // high, up to 16
  logic [4:0] edges = '0;
  logic [4:0] low_edges = '0;

  always_ff @(posedge step) begin
    if (clock_edge & (edges != 5'd18)) begin
      edges <= edges + 5'd1;
    end
    if (clock_edge) begin
      low_edges <= pin ? 5'd0 : (low_edges == 5'd16) ? 5'd16 : low_edges + 5'd1;
    end
  end

  // The pin is low from power-up over the first 16 edges, and once an edge
  // has seen it low it stays low for 16 edges or more
  always_comb begin
    if (edges < 5'd16) assume (~pin);
    if (past_start & pin & ~pin_q) assume ((low_edges == 5'd0) | (low_edges == 5'd16));
  end

  // Edges in reset, counted as the grant FIFO's miter counts them
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge step) begin
    if (~rst) begin
      reset_cycles <= '0;
    end else if (clock_edge & (reset_cycles != 5'd16)) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  // Counts with this step's edge in them
  logic [4:0] edges_seen;
  logic [4:0] low_seen;

  assign edges_seen = edges + 5'(clock_edge);
  assign low_seen   = ~clock_edge ? low_edges : pin ? 5'd0 : (low_edges == 5'd16) ? 5'd16 : low_edges + 5'd1;

  // The two stages power up at random, so the reset is known from the
  // second edge on
  always_comb begin
    if (past_start) begin
      if ((ONLY == 0) | (ONLY == 1)) begin
        if (rst != rst_q) own_edge: assert (clock_edge);
      end
      if ((ONLY == 0) | (ONLY == 2)) begin
        if ((edges_seen >= 5'd2) & rst_q & ~rst) sixteen_cycles: assert (reset_cycles == 5'd16);
      end
      if ((ONLY == 0) | (ONLY == 3)) begin
        if ((edges_seen >= 5'd2) & (edges_seen <= 5'd17)) power_up: assert (rst);
      end
    end
  end

`ifndef PROPERTY_ONLY

  // Invariants for the induction. The first stage holds the pin as the
  // last edge saw it, and a reset in progress has counted one edge fewer
  // than the pin has been seen low, two in the step of an edge.
  always_comb begin
    assert ((edges <= 5'd18) & (low_edges <= 5'd16) & (reset_cycles <= 5'd16));
    assert (~pin | (low_edges == 5'd0) | (low_edges == 5'd16));
    if (edges_seen != 5'd0) assert (stage1 == (low_seen != 5'd0));
    if (edges_seen <= 5'd16) assert (low_seen == edges_seen);
    if (edges_seen >= 5'd2) begin
      if (low_seen >= 5'd2) assert (rst);
      if (rst & stage1) assert (reset_cycles + 5'd1 + 5'(clock_edge) >= low_seen);
      if (rst & ~stage1) assert (reset_cycles + 5'(clock_edge) >= 5'd16);
    end
  end

`endif

endmodule
