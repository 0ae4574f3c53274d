// Scan shift through every chain of the stitched netlist
module ulpa_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 40;

  logic         clk = 1'b0;
  logic         sdu_ready;
  logic         ks_ready;
  logic         pdu_valid;
  logic [127:0] pdu_data;
  logic         pdu_first;
  logic         pdu_last;
  logic [3:0]   pdu_empty;
  logic         pdu_kind;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Shift clock, 10 ns, on both clock pins
  always #5 clk = ~clk;

  ulpa dut (
    .clk_core    (clk),
    .rst_core_n  (1'b1),
    .clk_grant   (clk),
    .rst_grant_n (1'b1),
    .sdu_valid   (1'b0),
    .sdu_ready   (sdu_ready),
    .sdu_data    ('0),
    .sdu_first   (1'b0),
    .sdu_last    (1'b0),
    .sdu_empty   ('0),
    .sdu_kind    (1'b0),
    .sdu_channel ('0),
    .sdu_length  ('0),
    .sdu_pdcp_sn ('0),
    .ks_valid    (1'b0),
    .ks_ready    (ks_ready),
    .ks_data     ('0),
    .ks_first    (1'b0),
    .pdu_valid   (pdu_valid),
    .pdu_ready   (1'b1),
    .pdu_data    (pdu_data),
    .pdu_first   (pdu_first),
    .pdu_last    (pdu_last),
    .pdu_empty   (pdu_empty),
    .pdu_kind    (pdu_kind),
    .grant_valid (1'b0),
    .grant_bytes ('0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int compared [CHAINS];
  logic [CHAINS-1:0] sent [$];

  initial begin
    int cycle;
    logic [CHAINS-1:0] expected;
    logic [31:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
    end

    // Pattern from a 32-bit LFSR, one bit a chain a cycle
    lfsr = 32'hace1_2468;
    for (cycle = 0; cycle < longest + EXTRA; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        bits[chain] = lfsr[0];
      end
      @(negedge clk);
      scan_in = bits;
      sent.push_back(bits);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          // Each SDFH flop inverts, so an odd chain inverts the stream
          logic want;
          want = sent[cycle - length[chain] + 1][chain] ^ length[chain][0];
          if (scan_out[chain] !== want) begin
            if (errors < 20) begin
              $display("SCAN mismatch chain %0d cycle %0d: got %b want %b", chain, cycle, scan_out[chain], want);
            end
            errors++;
          end
          compared[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d", chain, length[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
