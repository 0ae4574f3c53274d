// Trimmer and context events for tracing bubbles, one line each, in trace.txt
module ulpa_bubble_trace;
  `define BENCH ulpa_trace_top.bench
  `define TRIMMER ulpa_trace_top.bench.dut.u_trimmer
  `define CONTEXT ulpa_trace_top.bench.dut.u_context

  int         file;
  logic [2:0] count_before [32];
  logic [2:0] count_cause [32];

  initial begin
    file = $fopen("trace.txt", "w");
    foreach (count_before[c])
      count_before[c] = '0;
  end

  // Values are taken just before the rising edge and carry the number that
  // the bench gives to that edge
  always @(negedge `BENCH.clk_core) begin
    longint edge_number;
    #(`BENCH.core_half * 0.9);
    edge_number = `BENCH.cycle + 1;

    // Table counts of the context, with the cause of each change: 4 for a
    // table return, 2 for a commit, 1 for a publish into the table
    for (int c = 0; c < `BENCH.num_channels; c++) begin
      if (`CONTEXT.table_count[c] != count_before[c])
        $fdisplay(file, "TC %0d ch %0d %0d -> %0d why %0d", edge_number, c, count_before[c],
                  `CONTEXT.table_count[c], count_cause[c]);
      count_before[c] = `CONTEXT.table_count[c];
      count_cause[c] = {`CONTEXT.table_return & `CONTEXT.table_sel[c], `CONTEXT.commit_sel[c],
                        `CONTEXT.bypass & `CONTEXT.pub_sel[c]};
    end

    // Output
    if (`BENCH.mac_active && `BENCH.pdu_ready === 1'b1 && `BENCH.pdu_valid !== 1'b1)
      $fdisplay(file, "OB %0d pdu %0d beat %0d", edge_number, `BENCH.grants_completed + 1, `BENCH.mac_beats_now);

    // Run-ahead table fetches
    if (`CONTEXT.table_issue)
      $fdisplay(file, "TI %0d ch %0d from %0d to %0d", edge_number, `CONTEXT.table_channel,
                `CONTEXT.table_count_q, `CONTEXT.table_end_q);
    if (`CONTEXT.table_pipe[2] & `CONTEXT.drd_words_valid)
      $fdisplay(file, "TR %0d ch %0d hit %0d ret %0d committed %0d now %0d", edge_number, `CONTEXT.table_channel,
                `CONTEXT.table_commit_hit, `CONTEXT.table_count_return, `CONTEXT.table_committed,
                `CONTEXT.table_count[`CONTEXT.table_channel]);

    // Publishes, hand-offs and commits
    if (`TRIMMER.pub_valid)
      $fdisplay(file, "PUB %0d ch %0d", edge_number, `TRIMMER.pub_channel);
    if (`TRIMMER.leave_valid)
      $fdisplay(file, "LV %0d ch %0d taken %0d ahead %0d moved %0d fa %0d", edge_number, `TRIMMER.leave_channel,
                `TRIMMER.leave_taken, `TRIMMER.leave_ahead_count, `TRIMMER.leave_moved, `TRIMMER.fetch_arrive);
    if (`TRIMMER.commit_valid)
      $fdisplay(file, "CM %0d ch %0d", edge_number, `TRIMMER.commit_channel);

    // Descriptor fetches of the visit and their returns
    if (`TRIMMER.fetch_issue)
      $fdisplay(file, "FI %0d ch %0d tag %0d to %0d", edge_number, `TRIMMER.visit_channel, `TRIMMER.visit_tag,
                `TRIMMER.fetch_to);
    if (`TRIMMER.fetch_valid & ~`TRIMMER.fetch_accept)
      $fdisplay(file, "FH %0d ch %0d", edge_number, `TRIMMER.visit_channel);
    if (`TRIMMER.fetch_pipe[2].valid & `TRIMMER.drd_words_valid)
      $fdisplay(file, "FR %0d tag %0d visit %0d vtag %0d arrive %0d sw %0d", edge_number, `TRIMMER.fetch_pipe[2].tag,
                `TRIMMER.visit, `TRIMMER.visit_tag, `TRIMMER.fetch_arrive, `TRIMMER.switch_in);

    // Channel reads into the read queue
    if (`TRIMMER.load_go)
      $fdisplay(file, "LD %0d ch %0d r2 %0d count %0d staged %0d ctx %0d", edge_number, `TRIMMER.next_channel,
                `TRIMMER.next_round2, `TRIMMER.load_table_count, `TRIMMER.load_staged,
                `CONTEXT.table_count[`TRIMMER.next_channel]);

    // Trimmer state
    $fdisplay(file, "S %0d st %0d start %0d v %0d ch %0d r2 %0d cv %0d nv %0d dec %0d tk %0d ct %0d sp %0d lv %0d sw %0d pr %0d ci %0d room %0d sf %0d s0 %0d/%0d/%0d/%0d/%0d sr %0d kn %0d vs %0d hp %0d rp %0d nx %0d/%0d/%0d hz %0d cmd %0d/%0d/%0d ctx %0d ctxs %0d",
              edge_number, `TRIMMER.state, `TRIMMER.start, `TRIMMER.visit, `TRIMMER.visit_channel,
              `TRIMMER.visit_round2, `TRIMMER.cur_valid, `TRIMMER.nxt_valid, `TRIMMER.decide, `TRIMMER.take,
              `TRIMMER.cut, `TRIMMER.stop, `TRIMMER.leave, `TRIMMER.switch_in, `TRIMMER.promote, `TRIMMER.cont_in,
              `TRIMMER.cmd_room, `TRIMMER.slot_full, `TRIMMER.slot.channel, `TRIMMER.slot.table_count,
              `TRIMMER.slot.staged, `TRIMMER.slot.so != 0, `TRIMMER.slot.round2, `TRIMMER.segment_ready,
              `TRIMMER.known, `TRIMMER.visit_staged, `TRIMMER.head_pos, `TRIMMER.read_pos,
              `TRIMMER.next_valid[0], `TRIMMER.next_channel, `TRIMMER.next_round2, `TRIMMER.next_hazard,
              `TRIMMER.cmd_valid & `TRIMMER.cmd_ready, `TRIMMER.cmd_channel, `TRIMMER.cmd_end,
              `CONTEXT.table_count[`TRIMMER.visit_channel], `CONTEXT.table_count[`TRIMMER.slot.channel]);
  end
endmodule
