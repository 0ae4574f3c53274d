diff --git a/Makefile b/Makefile
index 0434dda..c12c54d 100644
--- a/Makefile
+++ b/Makefile
@@ -129,6 +129,7 @@ DIRECTED_TESTS := segment_rest16 publish_trim half_ready short_between gate_hold
 
 # Runs of the next stepping
 DIRECTED_TESTS += underrun_flag
+DIRECTED_TESTS += padding_rule
 
 DIRECTED_DIR := $(SIM_DIR)/directed
 BENCH_FILES := tb/ulpa_model_pkg.sv tb/ulpa_tb.sv
diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
index f691fbd..f81ed67 100644
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -1310,7 +1310,10 @@ module ulpa_trimmer #(
   assign r_in     = idle ? g_bytes : remaining;
   assign decide   = (start | (state == RUN)) & visit & cur_valid & cmd_room;
   assign fits     = idle ? (g_bytes >= {4'd0, cur.total}) : ~margin[18];
-  assign cut_fits = r_in >= {15'd0, cur.header} + 18'd3;
+  // A cut needs room for its subheader, its header and 8 data bytes, and
+  // less is left to padding. Above 257 bytes, where the subheader takes 3,
+  // R always passes.
+  assign cut_fits = r_in >= {15'd0, cur.header} + 18'd10;
   assign cut_long = r_in > 18'd257;
   assign r_take   = idle ? g_bytes - {4'd0, cur.total} : margin[17:0];
   assign bj_left  = $signed(visit_bj) > $signed({11'd0, cur.size});
diff --git a/signoff/ulpa.toml b/signoff/ulpa.toml
index 82133a4..88d7844 100644
--- a/signoff/ulpa.toml
+++ b/signoff/ulpa.toml
@@ -9,4 +9,4 @@ gds = "build/ulpa/layout/final.gds"
 [[extra_bench]]
 top = "ulpa_tb"
 files = ["tb/ulpa_model_pkg.sv", "tb/ulpa_tb.sv"]
-plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=cut_seven_bytes", "+test=table_refill", "+test=underrun_flag", "+test=publish_margin_stop", "+test=credit_back_to_back", "+test=grant_fifo_marks", "+test=handback_in_flight", "+test=return_after_handback", "+test=publish_after_load", "+test=round_two_return", "+test=switch_cut_rest", "+test=switch_cut_rest_round_two", "+test=round_two_end", "+test=priority_change_latency", "+test=grant_end_latency", "+test=grant_end_short_latency", "+test=round_two_next_latency", "+test=settings_packet_latency", "+test=settings_beside_grants", "+test=settings_packet_kept_latency", "+test=settings_packet_any_latency", "+test=settings_staged_kept_latency", "+test=settings_loaded_fields", "+test=settings_during_reload", "+test=credit_flip_underrun", "+test=enable_flip_staged", "+test=settings_chain_publish", "+test=settings_chain_publish_behind", "+test=settings_publish_margin"]
+plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=cut_seven_bytes", "+test=table_refill", "+test=underrun_flag", "+test=padding_rule", "+test=publish_margin_stop", "+test=credit_back_to_back", "+test=grant_fifo_marks", "+test=handback_in_flight", "+test=return_after_handback", "+test=publish_after_load", "+test=round_two_return", "+test=switch_cut_rest", "+test=switch_cut_rest_round_two", "+test=round_two_end", "+test=priority_change_latency", "+test=grant_end_latency", "+test=grant_end_short_latency", "+test=round_two_next_latency", "+test=settings_packet_latency", "+test=settings_beside_grants", "+test=settings_packet_kept_latency", "+test=settings_packet_any_latency", "+test=settings_staged_kept_latency", "+test=settings_loaded_fields", "+test=settings_during_reload", "+test=credit_flip_underrun", "+test=enable_flip_staged", "+test=settings_chain_publish", "+test=settings_chain_publish_behind", "+test=settings_publish_margin"]
diff --git a/tb/ulpa_model_pkg.sv b/tb/ulpa_model_pkg.sv
index 67a6092..fe0b4f6 100644
--- a/tb/ulpa_model_pkg.sv
+++ b/tb/ulpa_model_pkg.sv
@@ -38,7 +38,7 @@ package ulpa_model_pkg;
 
   // Changes of the next stepping, off for the base RTL
   localparam bit UNDERRUN_FLAG = 1'b1;
-  localparam bit PADDING_RULE = 1'b0;
+  localparam bit PADDING_RULE = 1'b1;
 
   // Fewest data bytes in a cut segment
   localparam int CUT_MIN_DATA = PADDING_RULE ? 8 : 1;
diff --git a/tb/ulpa_tb.sv b/tb/ulpa_tb.sv
index fb85594..74b029c 100644
--- a/tb/ulpa_tb.sv
+++ b/tb/ulpa_tb.sv
@@ -6498,6 +6498,122 @@ module ulpa_tb;
       flag_step("request after a core reset", 0);
     endtask
 
+    // Next stepping: padding rule
+
+    // The last MAC PDU holds `ahead` bytes of one whole subPDU of the front
+    // channel, then either a subPDU of `channel` that fills the grant or
+    // padding
+    function void expect_tail(string label, int front, int channel, int ahead, int space, bit filled);
+      observed_subpdu_t list[$];
+      int subheader;
+      model.parse(mac_bytes, list);
+      subheader = (space - 2 <= 255) ? 2 : 3;
+      if (mac_bytes.size() != ahead + space)
+        fail($sformatf("%s: MAC PDU of %0d bytes, expected %0d", label, mac_bytes.size(), ahead + space));
+      else if (list.size() != int'(ahead > 0) + int'(filled))
+        fail($sformatf("%s: %0d subPDUs, expected %0d", label, list.size(), int'(ahead > 0) + int'(filled)));
+      else if (ahead > 0 && list[0].lcid != plans[front].lcid)
+        fail($sformatf("%s: the first subPDU has LCID %0d, expected the front channel's %0d",
+                       label, list[0].lcid, plans[front].lcid));
+      else if (filled && (list[$].offset != ahead || list[$].lcid != plans[channel].lcid
+                          || list[$].length != space - subheader
+                          || mac_bytes[ahead][6] != (subheader == 3)))
+        fail($sformatf("%s: subPDU at byte %0d with LCID %0d and L %0d, expected byte %0d, LCID %0d, L %0d and a %0d-byte subheader",
+                       label, list[$].offset, list[$].lcid, list[$].length, ahead, plans[channel].lcid,
+                       space - subheader, subheader));
+      else if (!filled && mac_bytes[ahead] != PADDING_SUBHEADER)
+        fail($sformatf("%s: byte %0d is %02h, expected padding", label, ahead, mac_bytes[ahead]));
+    endfunction
+
+    // A head PDU on the channel, as a fresh PDU or as a segment, with more
+    // data than the largest grant below takes
+    task padding_head(int channel, bit segment);
+      ulpa_channel state;
+      state = model.channel[channel];
+      if (state.pdus.size() > 0 && (state.segment_offset > 0) == segment
+          && state.pdus[0].rlc_sdu.size() - state.segment_offset >= 400)
+        return;
+      if (state.pdus.size() > 0) begin
+        push_grant(20000);
+        wait_idle("padding drain");
+      end
+      void'(send_sdu(channel, 1400));
+      wait_idle("padding fill");
+      tick(int'(PUBLISH_MARGIN) + 4);
+      if (segment) begin
+        push_grant(300);
+        wait_idle("padding first segment");
+      end
+    endtask
+
+    // Space codes under 100 count from the header size h, others are bytes
+    task padding_case(int front, int channel, bit segment, bit after_take, int space_code);
+      int header;
+      int space;
+      int ahead;
+      int length;
+      bit filled;
+      string label;
+      padding_head(channel, segment);
+      header = rlc_header_bytes(plans[channel].rlc_sn18) + (segment ? 2 : 0);
+      space = (space_code < 100) ? header + space_code : space_code;
+      ahead = 0;
+      if (after_take) begin
+        length = 20 + space_code % 7;
+        void'(send_sdu(front, length));
+        wait_idle("padding front fill");
+        tick(int'(PUBLISH_MARGIN) + 4);
+        ahead = subpdu_bytes(pdu_length(length, plans[front].pdcp_sn18, plans[front].rlc_sn18));
+      end
+      filled = space >= header + 10;
+      label = $sformatf("R = %0d with h = %0d%s", space, header, after_take ? " after a take" : "");
+      push_grant(ahead + space);
+      wait_idle(label);
+      expect_tail(label, front, channel, ahead, space, filled);
+    endtask
+
+    // The space after the last whole PDU at h + 9 and h + 10 bytes for
+    // every RLC header size h, at the first decision and after a take, and
+    // across the edge between 2- and 3-byte subheaders
+    task run_padding_rule();
+      int list[$];
+      int spaces[$];
+      channel_list(3, list);
+      for (int i = 0; i < 3; i++) begin
+        plan_t p;
+        p = basic_plan(list[i], (i == 0) ? 8 : 32, 8);
+        p.level = (i == 0) ? 0 : 1;
+        p.rlc_sn18 = (i == 2);
+        p.pbr = 60000;
+        p.bucket = 600000;
+        configure_channel(p);
+      end
+      wait_sdu_queue();
+      pdu_ready_percent = 100;
+
+      spaces = '{9, 10, 256, 257, 258, 259};
+      for (int target = 1; target < 3; target++) begin
+        int header;
+        int unsent;
+        for (int segment = 0; segment < 2; segment++)
+          for (int after_take = 0; after_take < 2; after_take++)
+            foreach (spaces[i])
+              padding_case(list[0], list[target], segment, after_take, spaces[i]);
+
+        // A rest of 3 data bytes is still taken whole, below h + 10
+        padding_head(list[target], 1);
+        header = rlc_header_bytes(plans[list[target]].rlc_sn18) + 2;
+        unsent = model.channel[list[target]].pdus[0].rlc_sdu.size() - model.channel[list[target]].segment_offset;
+        push_grant(cut_leaving(unsent, header, 3));
+        wait_idle("padding rest cut");
+        push_grant(2 + header + 3);
+        wait_idle("padding rest take");
+        expect_tail("rest of 3 bytes", list[0], list[target], 0, 2 + header + 3, 1);
+        push_grant(20000);
+        wait_idle("padding drain");
+      end
+    endtask
+
   endclass
 
   ulpa_bench bench = new();
@@ -6772,6 +6888,7 @@ module ulpa_tb;
       "short_between": bench.run_short_between();
       "gate_hold":    bench.run_gate_hold();
       "underrun_flag": bench.run_underrun_flag();
+      "padding_rule": bench.run_padding_rule();
       default:        bench.fail($sformatf("unknown test %s", test_name));
     endcase
     bench.finish_run();
