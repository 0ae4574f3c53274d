diff --git a/rtl/ulpa.sv b/rtl/ulpa.sv
index a1a8d1e..7ff2826 100644
--- a/rtl/ulpa.sv
+++ b/rtl/ulpa.sv
@@ -229,6 +229,7 @@ module ulpa #(
   logic              leave_polled;
   logic [17:0]       leave_polled_sn;
   logic              grant_done;
+  logic              underrun;
   logic              commit_valid;
   logic [CH_W-1:0]   commit_channel;
   logic [NUM_CHANNELS-1:0] commit_select;
@@ -552,7 +553,8 @@ module ulpa #(
     .cmd_release           (cmd_release),
     .cmd_release_lines     (cmd_release_lines),
     .cmd_pad               (cmd_pad),
-    .grant_done            (grant_done)
+    .grant_done            (grant_done),
+    .underrun              (underrun)
   );
 
   ulpa_status #(
@@ -563,6 +565,7 @@ module ulpa #(
     .rst                    (rst_core),
     .grant_done             (grant_done),
     .status_request         (status_request),
+    .underrun               (underrun),
     .gdrop_valid            (gdrop_valid),
     .gdrop_count            (gdrop_count),
     .leave_valid            (leave_valid),
diff --git a/rtl/ulpa_status.sv b/rtl/ulpa_status.sv
index b4866ca..5be34cf 100644
--- a/rtl/ulpa_status.sv
+++ b/rtl/ulpa_status.sv
@@ -13,6 +13,7 @@ module ulpa_status #(
   // Packet triggers
   input  logic                          grant_done,
   input  logic                          status_request,
+  input  logic                          underrun,
 
   // Grant drops from the grant crossing
   input  logic                          gdrop_valid,
@@ -177,6 +178,20 @@ module ulpa_status #(
     end
   end
 
+  // Staging underrun, held until beat 1 is sent. One that comes in the
+  // cycle of that beat stays for the next packet.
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
@@ -201,7 +216,7 @@ module ulpa_status #(
     if (beat == '0) begin
       st_data = lcg_bytes;
     end else if (beat == BEAT_W'(1)) begin
-      st_data = {96'd0, sequence_number, grant_drops};
+      st_data = {95'd0, underrun_flag, sequence_number, grant_drops};
     end else begin
       st_data = {pair_high, pair_low};
     end
diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
index 9fa3437..0e767d3 100644
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -104,7 +104,8 @@ module ulpa_trimmer #(
   output logic [17:0]                  cmd_pad,
 
   // Status packet after every grant
-  output logic                         grant_done
+  output logic                         grant_done,
+  output logic                         underrun
 );
 
   localparam int NC = NUM_CHANNELS;
@@ -1639,6 +1640,9 @@ module ulpa_trimmer #(
 
   assign grant_done = finish_exit;
 
+  // A grant whose first channel with credit has nothing staged
+  assign underrun = start & first_credit_valid & ~first_credit_staged;
+
   // Hand-off to status
 
   // A take that leaves the channel hands over the state after that take.
