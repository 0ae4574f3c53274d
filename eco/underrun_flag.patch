diff --git a/rtl/ulpa.sv b/rtl/ulpa.sv
--- a/rtl/ulpa.sv
+++ b/rtl/ulpa.sv
@@ -232,6 +232,7 @@
   logic [2:0]        leave_ahead_count;
   logic [4:0][13:0]  leave_ahead_len;
   logic              grant_done;
+  logic              underrun;
   logic              commit_valid;
   logic [CH_W-1:0]   commit_channel;
   logic [NUM_CHANNELS-1:0] commit_select;
@@ -565,7 +566,8 @@
     .cmd_release           (cmd_release),
     .cmd_release_lines     (cmd_release_lines),
     .cmd_pad               (cmd_pad),
-    .grant_done            (grant_done)
+    .grant_done            (grant_done),
+    .underrun              (underrun)
   );
 
   ulpa_status #(
@@ -576,6 +578,7 @@
     .rst                    (rst_core),
     .grant_done             (grant_done),
     .status_request         (status_request),
+    .underrun               (underrun),
     .gdrop_valid            (gdrop_valid),
     .gdrop_count            (gdrop_count),
     .leave_valid            (leave_valid),
diff --git a/rtl/ulpa_status.sv b/rtl/ulpa_status.sv
--- a/rtl/ulpa_status.sv
+++ b/rtl/ulpa_status.sv
@@ -13,6 +13,7 @@
   // Packet triggers
   input  logic                          grant_done,
   input  logic                          status_request,
+  input  logic                          underrun,
 
   // Grant drops from the grant crossing
   input  logic                          gdrop_valid,
@@ -197,6 +198,20 @@
     end
   end
 
+  // Staging underrun, cleared as beat 1 is taken. An underrun in that
+  // same cycle stays for the next packet.
+  logic underrun_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      underrun_flag <= 1'b0;
+    end else if (underrun) begin
+      underrun_flag <= 1'b1;
+    end else if (beat_taken & (beat == BEAT_W'(1))) begin
+      underrun_flag <= 1'b0;
+    end
+  end
+
   // Beat contents
   logic [BEAT_W-1:0] pair;
   logic [63:0]       pair_low;
@@ -221,7 +236,7 @@
     if (beat == '0) begin
       st_data = lcg_bytes;
     end else if (beat == BEAT_W'(1)) begin
-      st_data = {96'd0, sequence_number, grant_drops};
+      st_data = {95'd0, underrun_flag, sequence_number, grant_drops};
     end else begin
       st_data = {pair_high, pair_low};
     end
diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -108,7 +108,8 @@
   output logic [17:0]                  cmd_pad,
 
   // Status packet after every grant
-  output logic                         grant_done
+  output logic                         grant_done,
+  output logic                         underrun
 );
 
   localparam int NC = NUM_CHANNELS;
@@ -1650,6 +1651,9 @@
 
   assign grant_done = finish_exit;
 
+  // A grant whose first channel with credit has nothing staged
+  assign underrun = start & first_credit_valid & ~first_credit_staged;
+
   // Hand-off to status
 
   // A take that leaves the channel hands over the state after that take.
diff --git a/tb/ulpa_model_pkg.sv b/tb/ulpa_model_pkg.sv
--- a/tb/ulpa_model_pkg.sv
+++ b/tb/ulpa_model_pkg.sv
@@ -28,7 +28,7 @@
   localparam longint DROP_MARGIN = 16;
 
   // Changes of the next stepping, off for the base RTL
-  localparam bit UNDERRUN_FLAG = 1'b0;
+  localparam bit UNDERRUN_FLAG = 1'b1;
   localparam bit PADDING_RULE = 1'b0;
 
   // Fewest data bytes in a cut segment
diff --git a/tb/ulpa_tb.sv b/tb/ulpa_tb.sv
--- a/tb/ulpa_tb.sv
+++ b/tb/ulpa_tb.sv
@@ -3011,6 +3011,157 @@
       checkpoint("gate hold drain");
     endtask
 
+    // Next stepping: staging-underrun flag
+
+    task stage_sdus(int length, int channel, int other = -1);
+      void'(send_sdu(channel, length));
+      if (other >= 0)
+        void'(send_sdu(other, length));
+      wait_idle("flag fill");
+      tick(int'(PUBLISH_MARGIN) + 4);
+    endtask
+
+    // A grant, or a status request when bytes is 0, and the times that the
+    // status packets up to idle showed the flag
+    task flag_step(string label, int ones, int bytes = 0);
+      int count;
+      flag_values.delete();
+      if (bytes > 0)
+        push_grant(bytes);
+      else
+        request_status();
+      wait_idle(label);
+      count = 0;
+      foreach (flag_values[i])
+        count += int'(flag_values[i]);
+      if (count != ones)
+        fail($sformatf("%s: %0d status packets showed the underrun flag %0d times, expected %0d",
+                       label, flag_values.size(), count, ones));
+    endtask
+
+    task flag_sweep(int channel, int offset, int phase);
+      int count;
+      stage_sdus(40, channel);
+      flag_values.delete();
+      requests_merge = 1;
+      if (offset < 0) begin
+        push_grant(200, 0, phase);
+        tick(-offset);
+        request_status();
+      end else begin
+        request_status();
+        tick(offset);
+        push_grant(200, 0, phase);
+      end
+      wait_idle("flag sweep");
+      tick(60);
+      wait_idle("flag sweep");
+      requests_merge = 0;
+      status_expected = status_seen;
+      count = 0;
+      foreach (flag_values[i])
+        count += int'(flag_values[i]);
+      if (count != 1)
+        fail($sformatf("grant %0d cycles after a status request: the flag showed %0d times in %0d packets, expected once",
+                       offset, count, flag_values.size()));
+      flag_step("request after the sweep grant", 0);
+    endtask
+
+    function void set_credit(int channel, int pbr, int bucket, bit enable = 1);
+      plans[channel].pbr = pbr;
+      plans[channel].bucket = bucket;
+      send_config(channel, plan_settings(plans[channel], enable));
+    endfunction
+
+    // The first channel in LCP order that is enabled and has Bj above 0
+    // after the grant's PBR decides the flag. Second and third share a
+    // priority, the second with the lower channel number.
+    task run_underrun_flag();
+      int list[$];
+      int first;
+      int second;
+      int third;
+      int low;
+      int waited;
+      channel_list(4, list);
+      first = list[0];
+      second = (list[1] < list[2]) ? list[1] : list[2];
+      third = (list[1] < list[2]) ? list[2] : list[1];
+      low = list[3];
+      foreach (list[i]) begin
+        plan_t p;
+        p = basic_plan(list[i], 16, 8);
+        p.level = (list[i] == first) ? 0 : (list[i] == low) ? 2 : 1;
+        p.pbr = 2000;
+        p.bucket = 20000;
+        configure_channel(p);
+      end
+      wait_sdu_queue();
+      pdu_ready_percent = 100;
+
+      // Set by an empty first channel, and cleared once beat 1 has gone
+      stage_sdus(100, second);
+      flag_step("first channel empty", 1, 300);
+      flag_step("request after the underrun", 0);
+      stage_sdus(100, first, second);
+      flag_step("first channel with data", 0, 400);
+
+      // Bj of the first channel falls below 0, so the second counts
+      set_credit(first, 100, 100);
+      stage_sdus(1000, first);
+      flag_step("first channel spends its Bj", 0, 1100);
+      stage_sdus(100, third);
+      flag_step("second channel empty, third with data", 1, 300);
+      stage_sdus(100, second);
+      flag_step("second channel with data, third empty", 0, 300);
+
+      // A disabled channel does not count, whatever its Bj
+      set_credit(first, 2000, 20000);
+      stage_sdus(100, second);
+      flag_step("first channel empty with Bj above 0 again", 1, 300);
+      set_credit(first, 2000, 20000, 0);
+      stage_sdus(100, second);
+      flag_step("first channel disabled", 0, 300);
+      set_credit(first, 2000, 20000);
+
+      // No channel has credit with every bucket at 0
+      foreach (list[i])
+        set_credit(list[i], 2000, 0);
+      stage_sdus(100, low);
+      flag_step("no channel with credit", 0, 300);
+      foreach (list[i])
+        set_credit(list[i], 2000, 20000);
+      stage_sdus(100, second);
+      flag_step("credit back", 1, 300);
+
+      // A grant from 12 cycles before a status request to 35 after it
+      // starts its trim before, in and after the cycle in which beat 1 is
+      // sampled, and a second pass near that cycle tries grant clock phases.
+      // The underrun shows in exactly one packet. A request that finds the
+      // grant's packet waiting is merged into it.
+      for (int offset = -12; offset < 36; offset++)
+        flag_sweep(second, offset, -1);
+      for (int offset = -4; offset < 4; offset++)
+        for (int phase = 0; phase < 10; phase += 2)
+          flag_sweep(second, offset, phase);
+
+      // Cleared by a core reset. The MAC PDU is held, so no status beat is
+      // sampled between the underrun and the reset.
+      stage_sdus(100, second);
+      ready_hold_until = cycle + WATCHDOG_CYCLES;
+      push_grant(300);
+      waited = 0;
+      while (pdu_valid !== 1'b1) begin
+        tick();
+        count_wait("flag reset grant", waited);
+      end
+      tick(4);
+      core_reset_pulse(6);
+      ready_hold_until = 0;
+      tick(4);
+      flag_step("request after a core reset", 0);
+    endtask
+
   endclass
 
   ulpa_bench bench = new();
@@ -3229,6 +3380,7 @@
       "half_ready":   bench.run_half_ready();
       "short_between": bench.run_short_between();
       "gate_hold":    bench.run_gate_hold();
+      "underrun_flag": bench.run_underrun_flag();
       default:        bench.fail($sformatf("unknown test %s", test_name));
     endcase
     bench.finish_run();
diff --git a/Makefile b/Makefile
--- a/Makefile
+++ b/Makefile
@@ -168,6 +168,10 @@
 # bench in the sign-off configuration, which the bench check leaves to
 # coverage and mutants.
 DIRECTED_TESTS := segment_rest16 publish_trim half_ready short_between gate_hold
+
+# Runs of the next stepping
+DIRECTED_TESTS += underrun_flag
+
 DIRECTED_DIR := $(SIM_DIR)/directed
 BENCH_FILES := tb/ulpa_model_pkg.sv tb/ulpa_tb.sv
 
diff --git a/signoff/ulpa.toml b/signoff/ulpa.toml
--- a/signoff/ulpa.toml
+++ b/signoff/ulpa.toml
@@ -9,4 +9,4 @@
 [[extra_bench]]
 top = "ulpa_tb"
 files = ["tb/ulpa_model_pkg.sv", "tb/ulpa_tb.sv"]
-plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold"]
+plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=underrun_flag"]
