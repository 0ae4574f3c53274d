// Random traffic on the assembler alone: a plan of the head command's data alone must never wait
module assembler_wait_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_end;
  logic         cmd_first;
  logic [4:0]   cmd_channel;
  logic [63:0]  cmd_prefix;
  logic [3:0]   cmd_prefix_len;
  logic [7:0]   cmd_ring_base;
  logic [7:0]   cmd_ring_size;
  logic [10:0]  cmd_line;
  logic [3:0]   cmd_byte;
  logic [13:0]  cmd_data_len;
  logic         cmd_release;
  logic [10:0]  cmd_release_lines;
  logic [17:0]  cmd_pad;
  logic         rel_valid;
  logic [4:0]   rel_channel;
  logic [10:0]  rel_lines;
  logic         st_valid = 1'b0;
  logic         st_ready;
  logic [127:0] st_data = '0;
  logic         st_first = 1'b1;
  logic         st_last = 1'b1;
  logic [1:0]   rd_valid;
  logic [10:0]  rd_line0;
  logic [10:0]  rd_line1;
  logic [127:0] rd_data0 = '0;
  logic [127:0] rd_data1 = '0;
  logic [1:0]   rd_data_valid;
  logic         pdu_valid;
  logic         pdu_ready = 1'b1;
  logic [127:0] pdu_data;
  logic         pdu_first;
  logic         pdu_last;
  logic [3:0]   pdu_empty;
  logic         pdu_kind;

  ulpa_assembler u_assembler (.*);

  // Staging returns a read three cycles after it is presented
  logic [1:0] read_d1;
  logic [1:0] read_d2;
  logic [1:0] read_d3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= '0;
      read_d2 <= '0;
      read_d3 <= '0;
    end else begin
      read_d1 <= rd_valid;
      read_d2 <= read_d1;
      read_d3 <= read_d2;
    end
  end

  assign rd_data_valid = read_d3;

  // Plan of the head command's data alone, as it enters the plan register
  logic head_only;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_only <= 1'b0;
    end else if (u_assembler.plan_free) begin
      head_only <= u_assembler.has_data0 & ~u_assembler.has_data1 & ~u_assembler.has_data2;
    end
  end

  // Commands as the trimmer forms them. The mix changes every 2,000
  // cycles: 1 to 3 data bytes, short and long subPDUs, data that starts
  // at the end of a line, and a spread up to 400 bytes.
  int mix;

  task automatic next_command();
    int pick;
    pick              = $urandom_range(0, 99);
    cmd_end           = $urandom_range(0, 99) < 8;
    cmd_pad           = cmd_end ? 18'($urandom_range(0, 40)) : '0;
    cmd_prefix_len    = 4'($urandom_range(4, 8));
    cmd_ring_base     = 8'($urandom_range(0, 200));
    cmd_ring_size     = 8'($urandom_range(1, 4));
    cmd_line          = 11'($urandom_range(0, 8 * cmd_ring_size - 1));
    cmd_byte          = 4'($urandom_range(0, 15));
    cmd_prefix        = {$urandom, $urandom};
    cmd_release       = $urandom_range(0, 1);
    cmd_release_lines = 11'($urandom_range(0, 20));
    cmd_channel       = 5'($urandom_range(0, 23));
    cmd_first         = $urandom_range(0, 1);
    case (mix)
      0:       cmd_data_len = 14'($urandom_range(1, 3));
      1:       cmd_data_len = (pick < 60) ? 14'($urandom_range(1, 20)) : 14'($urandom_range(1, 200));
      2: begin
        cmd_byte     = 4'($urandom_range(12, 15));
        cmd_data_len = 14'($urandom_range(1, 6));
      end
      default: cmd_data_len = (pick < 30) ? 14'($urandom_range(1, 8))
                            : (pick < 90) ? 14'($urandom_range(9, 40)) : 14'($urandom_range(41, 400));
    endcase
  endtask

  longint cycles;
  longint plans;
  longint waits;
  longint head_waits;
  int     seed;
  int     ready_percent;
  int     valid_percent;
  int     hold;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    plans         = 0;
    waits         = 0;
    head_waits    = 0;
    mix           = 0;
    ready_percent = 50;
    valid_percent = 90;
    hold          = 0;
    next_command();
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 2000 == 0) begin
        mix           = $urandom_range(0, 3);
        ready_percent = $urandom_range(5, 100);
        valid_percent = $urandom_range(30, 100);
      end
      if (cmd_valid & cmd_ready) begin
        next_command();
        cmd_valid <= $urandom_range(0, 99) < valid_percent;
      end else if (!cmd_valid) begin
        cmd_valid <= $urandom_range(0, 99) < valid_percent;
      end

      // Back-pressure in bursts of up to 40 cycles, else at random
      if (hold > 0) begin
        hold--;
      end else if ($urandom_range(0, 99) < 3) begin
        hold = $urandom_range(1, 40);
        pdu_ready <= $urandom_range(0, 1);
      end else begin
        pdu_ready <= $urandom_range(0, 99) < ready_percent;
      end
      st_valid <= $urandom_range(0, 99) < 5;
    end

    $display("HEADWAIT cycles %0d, plans %0d, plans that waited %0d, head plans that waited %0d",
             cycles, plans, waits, head_waits);
    if (head_waits != 0 || waits == 0) begin
      $display("HEADWAIT FAIL");
    end else begin
      $display("HEADWAIT PASS");
    end
    $finish;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (u_assembler.plan_valid & u_assembler.merge_go) begin
        plans++;
      end
      if (u_assembler.plan_valid & u_assembler.plan_need_any & ~u_assembler.merge_go) begin
        waits++;
      end
      if (u_assembler.plan_valid & head_only & ~u_assembler.merge_gap[5]) begin
        if (head_waits < 5) begin
          $display("HEADWAIT at %0t: a plan of the head alone waits for line %0d, %0d lines landed",
                   $time, u_assembler.plan_need_seq, u_assembler.merge_seq);
        end
        head_waits++;
      end
    end
  end

endmodule
