// Four-state check: no control output is unknown once reset has acted
module ulpa_xcheck_tb;

  localparam real CORE_NS = 1.0;
  localparam real GRANT_NS = 1.3563;

  logic         clk_core = 1'b0;
  logic         clk_grant = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_grant_n = 1'b0;
  logic         sdu_valid = 1'b0;
  logic         sdu_ready;
  logic [127:0] sdu_data = '0;
  logic         sdu_first = 1'b0;
  logic         sdu_last = 1'b0;
  logic [3:0]   sdu_empty = '0;
  logic         sdu_kind = 1'b0;
  logic [4:0]   sdu_channel = '0;
  logic [13:0]  sdu_length = '0;
  logic [17:0]  sdu_pdcp_sn = '0;
  logic         ks_valid = 1'b0;
  logic         ks_ready;
  logic [127:0] ks_data = '0;
  logic         ks_first = 1'b0;
  logic         pdu_valid;
  logic         pdu_ready = 1'b1;
  logic [127:0] pdu_data;
  logic         pdu_first;
  logic         pdu_last;
  logic [3:0]   pdu_empty;
  logic         pdu_kind;
  logic         grant_valid = 1'b0;
  logic [17:0]  grant_bytes = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(GRANT_NS / 2.0) clk_grant = ~clk_grant;

  ulpa dut (.*);

  int checked = 0;
  int unknown = 0;
  logic watching = 1'b0;

  // Control outputs
  always @(posedge clk_core) begin
    if (watching) begin
      checked++;
      if ($isunknown({sdu_ready, ks_ready, pdu_valid})) begin
        unknown++;
        $display("XCHECK unknown handshake at %0t: sdu_ready=%b ks_ready=%b pdu_valid=%b", $time, sdu_ready, ks_ready, pdu_valid);
      end
      if (pdu_valid === 1'b1 && $isunknown({pdu_first, pdu_last, pdu_kind, pdu_empty})) begin
        unknown++;
        $display("XCHECK unknown sideband at %0t: first=%b last=%b kind=%b empty=%b", $time, pdu_first, pdu_last, pdu_kind, pdu_empty);
      end
    end
  end

  // Watchdog
  initial begin
    #20us;
    $display("XCHECK cycles %0d unknown %0d", checked, unknown);
    $display("XCHECK FAIL watchdog: the block never took the stimulus");
    $finish;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One beat on the SDU stream, paired with keystream when it is an SDU
  task automatic send_beat(input logic kind, input logic first, input logic last, input logic [127:0] data);
    sdu_valid <= 1'b1;
    sdu_kind <= kind;
    sdu_first <= first;
    sdu_last <= last;
    sdu_data <= data;
    ks_valid <= ~kind;
    ks_first <= first;
    ks_data <= {8{16'ha55a}};
    do @(posedge clk_core); while (!(sdu_ready === 1'b1));
    sdu_valid <= 1'b0;
    ks_valid <= 1'b0;
  endtask

  initial begin
    logic [127:0] config_data;

    core_cycles(8);
    rst_core_n <= 1'b1;
    rst_grant_n <= 1'b1;
    core_cycles(4);
    watching <= 1'b1;
    core_cycles(20);

    // Channel 3: geometry, then settings with enable
    sdu_channel <= 5'd3;
    config_data = '0;
    config_data[3:0] = 4'd1;
    config_data[23:16] = 8'd0;
    config_data[31:24] = 8'd4;
    config_data[38:32] = 7'd0;
    config_data[46:40] = 7'd2;
    send_beat(1'b1, 1'b1, 1'b1, config_data);
    config_data = '0;
    config_data[3:0] = 4'd0;
    config_data[8] = 1'b1;
    config_data[21:16] = 6'd4;
    config_data[47:32] = 16'd1000;
    config_data[67:48] = 20'd4000;
    send_beat(1'b1, 1'b1, 1'b1, config_data);

    // A 40-byte SDU
    sdu_length <= 14'd40;
    sdu_pdcp_sn <= 18'd7;
    sdu_empty <= 4'd0;
    send_beat(1'b0, 1'b1, 1'b0, {16{8'h11}});
    send_beat(1'b0, 1'b0, 1'b0, {16{8'h22}});
    sdu_empty <= 4'd8;
    send_beat(1'b0, 1'b0, 1'b1, {16{8'h33}});
    core_cycles(30);

    // One grant of 100 bytes
    @(posedge clk_grant);
    grant_valid <= 1'b1;
    grant_bytes <= 18'd100;
    @(posedge clk_grant);
    grant_valid <= 1'b0;
    core_cycles(200);

    $display("XCHECK cycles %0d unknown %0d", checked, unknown);
    if (unknown == 0 && checked > 200) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
