
  // A grant starts only in a cycle that pushes a command
  logic past_reset = 1'b0;
  always_ff @(posedge clk) past_reset <= 1'b1;
  always_comb if (~past_reset) assume (rst);

  always_comb begin
    if (~rst) begin
      assert (~start | cmd_new_push);

      // With no channel chosen, every queue is empty
      assert (~merge_due | armed_any);
      if (~armed_any) begin
        assert (next_valid == '0);
        assert (slot_full == '0);
        assert (~prod_ready);
        assert (~visit);
        assert (prod_mask == '0);
        assert (prod_round2);
      end
    end
  end
