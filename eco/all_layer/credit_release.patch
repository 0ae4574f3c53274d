diff --git a/rtl/ulpa.sv b/rtl/ulpa.sv
--- a/rtl/ulpa.sv
+++ b/rtl/ulpa.sv
@@ -72,6 +72,7 @@
 
   // Ingress channel view
   logic [CH_W-1:0]   view_channel;
+  logic              view_allocated;
   logic              view_enable;
   logic              view_pdcp_sn18;
   logic              view_rlc_sn18;
@@ -297,6 +298,7 @@
     .cfg_data        (cfg_data),
     .cfg_ready       (cfg_ready),
     .view_channel    (view_channel),
+    .view_allocated  (view_allocated),
     .view_enable     (view_enable),
     .view_pdcp_sn18  (view_pdcp_sn18),
     .view_rlc_sn18   (view_rlc_sn18),
@@ -389,6 +391,7 @@
     .geo_desc_size          (geo_desc_size),
     .geo_rlc_sn_next        (geo_rlc_sn_next),
     .view_channel           (view_channel),
+    .view_allocated         (view_allocated),
     .view_enable            (view_enable),
     .view_pdcp_sn18         (view_pdcp_sn18),
     .view_rlc_sn18          (view_rlc_sn18),
diff --git a/rtl/ulpa_context.sv b/rtl/ulpa_context.sv
--- a/rtl/ulpa_context.sv
+++ b/rtl/ulpa_context.sv
@@ -39,6 +39,7 @@
 
   // Ingress view
   input  logic [CH_W-1:0]               view_channel,
+  input  logic                          view_allocated,
   output logic                          view_enable,
   output logic                          view_pdcp_sn18,
   output logic                          view_rlc_sn18,
@@ -350,9 +351,10 @@
 
   // Ingress view
   // An allocation of the viewed channel shows in the next cycle's view. Its
-  // values come from the view registered in the allocation's cycle, since
-  // ingress allocates the channel that it views. Free counts there leave
-  // out a release of the cycle before, which only makes them smaller.
+  // tails and RLC SN come from the view registered in the allocation's
+  // cycle, since ingress allocates the channel that it views. Free counts
+  // come from the channel's own counters less the allocation that ingress
+  // flags, so they hold every release that the status packet has counted.
   logic        view_pending;
   logic [10:0] view_ring_tail_old;
   logic [11:0] view_free_lines_old;
@@ -360,9 +362,7 @@
   logic [10:0] view_free_descs_old;
   logic [17:0] view_rlc_sn_old;
   logic [10:0]     seen_ring_tail;
-  logic [11:0]     seen_free_lines;
   logic [9:0]      seen_desc_tail;
-  logic [10:0]     seen_free_descs;
   logic [17:0]     seen_rlc_sn;
   logic [7:0]      seen_ring_size;
   logic [6:0]      seen_desc_size;
@@ -372,9 +372,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       seen_ring_tail  <= '0;
-      seen_free_lines <= '0;
       seen_desc_tail  <= '0;
-      seen_free_descs <= '0;
       seen_rlc_sn     <= '0;
       seen_ring_size  <= '0;
       seen_desc_size  <= '0;
@@ -382,9 +380,7 @@
       seen_channel    <= '0;
     end else begin
       seen_ring_tail  <= view_ring_tail;
-      seen_free_lines <= view_free_lines;
       seen_desc_tail  <= view_desc_tail;
-      seen_free_descs <= view_free_descs;
       seen_rlc_sn     <= view_rlc_sn;
       seen_ring_size  <= view_ring_size;
       seen_desc_size  <= view_desc_size;
@@ -396,9 +392,9 @@
   assign view_pending    = alloc_seen & (view_channel == seen_channel);
   assign view_ring_tail  = view_pending ? ring_add(seen_ring_tail, alloc_step, {1'b0, seen_ring_size, 3'b000})
                          : view_ring_tail_old;
-  assign view_free_lines = view_pending ? seen_free_lines - {1'b0, alloc_step} : view_free_lines_old;
+  assign view_free_lines = view_allocated ? view_free_lines_old - {1'b0, alloc_step} : view_free_lines_old;
   assign view_desc_tail  = view_pending ? desc_next(seen_desc_tail, seen_desc_size) : view_desc_tail_old;
-  assign view_free_descs = view_pending ? seen_free_descs - 11'd1 : view_free_descs_old;
+  assign view_free_descs = view_allocated ? view_free_descs_old - 11'd1 : view_free_descs_old;
   assign view_rlc_sn     = ~view_pending ? view_rlc_sn_old
                          : seen_sn18     ? seen_rlc_sn + 18'd1
                          : {6'd0, seen_rlc_sn[11:0] + 12'd1};
diff --git a/rtl/ulpa_ingress.sv b/rtl/ulpa_ingress.sv
--- a/rtl/ulpa_ingress.sv
+++ b/rtl/ulpa_ingress.sv
@@ -37,6 +37,7 @@
 
   // Channel view
   output logic [4:0]   view_channel,
+  output logic         view_allocated,
   input  logic         view_enable,
   input  logic         view_pdcp_sn18,
   input  logic         view_rlc_sn18,
@@ -246,10 +247,13 @@
   // Registered view
   // The view of the pin register's channel is registered in every cycle and
   // judged in the next. The context may not show an allocation of this
-  // cycle or the one before, so tails, free counts and RLC SN of that channel
-  // are then taken from our own sums after it. The context also shifts a
-  // view that stays on one channel by an allocation of another, so such a
-  // view is not taken and the registered one is kept.
+  // cycle or the one before, so tails and RLC SN of that channel are then
+  // taken from our own sums after it. The context also shifts a view that
+  // stays on one channel by an allocation of another, so such a view is not
+  // taken and the registered one is kept. Free counts are always taken from
+  // the context, less an allocation of this cycle. The context takes off the
+  // one before when we flag it, and its counters hold every release, which
+  // own sums carried from SDU to SDU would miss.
   logic            seen_enable;
   logic            seen_pdcp_sn18;
   logic            seen_rlc_sn18;
@@ -268,9 +272,7 @@
   logic [10:0]     after_free_descs;
   logic [17:0]     after_rlc_sn;
   logic [10:0]     after_ring_tail_q;
-  logic [11:0]     after_free_lines_q;
   logic [9:0]      after_desc_tail_q;
-  logic [10:0]     after_free_descs_q;
   logic [17:0]     after_rlc_sn_q;
   logic            alloc_q;
   logic [CH_W-1:0] alloc_channel_q;
@@ -279,7 +281,8 @@
   logic            view_late;
   logic            view_kept;
 
-  assign view_channel = p0_channel;
+  assign view_channel   = p0_channel;
+  assign view_allocated = view_late;
 
   assign view_own  = alloc_valid & (alloc_channel == p0_channel);
   assign view_late = alloc_q & (alloc_channel_q == p0_channel);
@@ -309,41 +312,33 @@
       seen_desc_size <= view_desc_size;
       if (view_own) begin
         seen_ring_tail  <= after_ring_tail;
-        seen_free_lines <= after_free_lines;
         seen_desc_tail  <= after_desc_tail;
-        seen_free_descs <= after_free_descs;
         seen_rlc_sn     <= after_rlc_sn;
       end else if (view_late) begin
         seen_ring_tail  <= after_ring_tail_q;
-        seen_free_lines <= after_free_lines_q;
         seen_desc_tail  <= after_desc_tail_q;
-        seen_free_descs <= after_free_descs_q;
         seen_rlc_sn     <= after_rlc_sn_q;
       end else if (~view_kept) begin
         seen_ring_tail  <= view_ring_tail;
-        seen_free_lines <= view_free_lines;
         seen_desc_tail  <= view_desc_tail;
-        seen_free_descs <= view_free_descs;
         seen_rlc_sn     <= view_rlc_sn;
       end
+      seen_free_lines <= view_own ? after_free_lines : view_free_lines;
+      seen_free_descs <= view_own ? after_free_descs : view_free_descs;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       after_ring_tail_q  <= '0;
-      after_free_lines_q <= '0;
       after_desc_tail_q  <= '0;
-      after_free_descs_q <= '0;
       after_rlc_sn_q     <= '0;
       alloc_q            <= 1'b0;
       alloc_channel_q    <= '0;
       view_channel_q     <= '0;
     end else begin
       after_ring_tail_q  <= after_ring_tail;
-      after_free_lines_q <= after_free_lines;
       after_desc_tail_q  <= after_desc_tail;
-      after_free_descs_q <= after_free_descs;
       after_rlc_sn_q     <= after_rlc_sn;
       alloc_q            <= alloc_valid;
       alloc_channel_q    <= alloc_channel;
@@ -473,8 +468,8 @@
   assign tail_over    = header_extra[1] ? p1_tail_over[2] : p1_tail_over[header_extra[0]];
   assign extra_line   = p1_low_zero | tail_over;
   assign lines        = tail_over ? p1_lines_long : p1_lines_short;
-  assign room_short   = {1'b0, seen_free_lines} - {2'b00, p1_lines_short};
-  assign room_long    = {1'b0, seen_free_lines} - {2'b00, p1_lines_long};
+  assign room_short   = {1'b0, view_free_lines} - {2'b00, p1_lines_short};
+  assign room_long    = {1'b0, view_free_lines} - {2'b00, p1_lines_long};
   assign lines_fit    = tail_over ? ({1'b0, p1_lines_short} < seen_free_lines) : ({1'b0, p1_lines_short} <= seen_free_lines);
   assign admit        = p1_channel_ok & seen_enable & p1_length_ok & lines_fit & (seen_free_descs != 11'd0);
 
@@ -490,7 +485,7 @@
                           : ring_add(seen_ring_tail, p1_lines_short, {1'b0, seen_ring_size, 3'b000});
   assign after_free_lines = tail_over ? room_long[11:0] : room_short[11:0];
   assign after_desc_tail  = desc_add(seen_desc_tail, 10'd1, {1'b0, seen_desc_size, 3'b000});
-  assign after_free_descs = seen_free_descs - 11'd1;
+  assign after_free_descs = view_free_descs - 11'd1;
   assign after_rlc_sn     = seen_rlc_sn18 ? seen_rlc_sn + 18'd1 : {6'd0, seen_rlc_sn[11:0] + 12'd1};
 
   // Header bytes, byte 0 in the low bits
