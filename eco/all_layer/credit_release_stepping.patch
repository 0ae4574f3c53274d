diff --git a/rtl/ulpa.sv b/rtl/ulpa.sv
--- a/rtl/ulpa.sv
+++ b/rtl/ulpa.sv
@@ -85,6 +85,11 @@ module ulpa #(
   logic [10:0]       view_free_descs;
   logic [17:0]       view_rlc_sn;
 
+  // Context counts after the events of the cycle before
+  logic [10:0]       rel_step;
+  logic [11:0]       alloc_free_lines_next;
+  logic [10:0]       alloc_free_descs_next;
+
   // Ingress events
   logic              alloc_valid;
   logic [CH_W-1:0]   alloc_channel;
@@ -309,6 +314,11 @@ module ulpa #(
     .view_desc_tail  (view_desc_tail),
     .view_free_descs (view_free_descs),
     .view_rlc_sn     (view_rlc_sn),
+    .rel_valid       (rel_valid),
+    .rel_channel     (rel_channel),
+    .rel_step        (rel_step),
+    .alloc_free_lines_next (alloc_free_lines_next),
+    .alloc_free_descs_next (alloc_free_descs_next),
     .alloc_valid     (alloc_valid),
     .alloc_channel   (alloc_channel),
     .alloc_lines     (alloc_lines),
@@ -413,6 +423,9 @@ module ulpa #(
     .rel_valid              (rel_valid),
     .rel_channel            (rel_channel),
     .rel_lines              (rel_lines),
+    .rel_step               (rel_step),
+    .alloc_free_lines_next  (alloc_free_lines_next),
+    .alloc_free_descs_next  (alloc_free_descs_next),
     .chan_enable            (chan_enable),
     .chan_staged            (chan_staged),
     .chan_credit            (chan_credit),
diff --git a/rtl/ulpa_context.sv b/rtl/ulpa_context.sv
--- a/rtl/ulpa_context.sv
+++ b/rtl/ulpa_context.sv
@@ -67,6 +67,9 @@ module ulpa_context #(
   input  logic                          rel_valid,
   input  logic [CH_W-1:0]               rel_channel,
   input  logic [10:0]                   rel_lines,
+  output logic [10:0]                   rel_step,
+  output logic [11:0]                   alloc_free_lines_next,
+  output logic [10:0]                   alloc_free_descs_next,
 
   // Channel vectors for the trimmer
   output logic [NUM_CHANNELS-1:0]       chan_enable,
@@ -220,7 +223,6 @@ module ulpa_context #(
   logic [CH_W-1:0] pub_seen_channel;
   logic [10:0]     alloc_step;
   logic [10:0]     drop_step;
-  logic [10:0]     rel_step;
   logic [13:0]     pub_step;
   logic            alloc_rel_match;
   logic            drop_rel_match;
@@ -351,8 +353,9 @@ module ulpa_context #(
   // Ingress view
   // An allocation of the viewed channel shows in the next cycle's view. Its
   // values come from the view registered in the allocation's cycle, since
-  // ingress allocates the channel that it views. Free counts there leave
-  // out a release of the cycle before, which only makes them smaller.
+  // ingress allocates the channel that it views. Ingress never registers the
+  // free counts of a pending view: the same registered allocation and
+  // channel make it keep or add to its own.
   logic        view_pending;
   logic [10:0] view_ring_tail_old;
   logic [11:0] view_free_lines_old;
@@ -469,8 +472,6 @@ module ulpa_context #(
   logic [10:0] alloc_free_descs;
   logic [11:0] rel_free_lines;
   logic [10:0] rel_free_descs;
-  logic [11:0] alloc_free_lines_next;
-  logic [10:0] alloc_free_descs_next;
   logic [11:0] rel_free_lines_next;
   logic [10:0] rel_free_descs_next;
 
diff --git a/rtl/ulpa_ingress.sv b/rtl/ulpa_ingress.sv
--- a/rtl/ulpa_ingress.sv
+++ b/rtl/ulpa_ingress.sv
@@ -50,6 +50,13 @@ module ulpa_ingress #(
   input  logic [10:0]  view_free_descs,
   input  logic [17:0]  view_rlc_sn,
 
+  // Releases and the allocated channel's next counts in the context
+  input  logic         rel_valid,
+  input  logic [4:0]   rel_channel,
+  input  logic [10:0]  rel_step,
+  input  logic [11:0]  alloc_free_lines_next,
+  input  logic [10:0]  alloc_free_descs_next,
+
   // Events for the context
   output logic         alloc_valid,
   output logic [4:0]   alloc_channel,
@@ -246,10 +253,16 @@ module ulpa_ingress #(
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
+  // taken and the registered one is kept.
+  // Free counts are registered as the context's counters hold them after
+  // this edge, less an allocation of this cycle. A sum carried from the SDU
+  // before, or the context's view, has the release of the cycle before
+  // added, since it would otherwise miss it from one SDU to the next. After
+  // an allocation of the cycle before we take the counts that the context
+  // writes for it, which hold that cycle's release already.
   logic            seen_enable;
   logic            seen_pdcp_sn18;
   logic            seen_rlc_sn18;
@@ -278,6 +291,10 @@ module ulpa_ingress #(
   logic            view_own;
   logic            view_late;
   logic            view_kept;
+  logic [CH_W-1:0] p0_channel_next;
+  logic            rel_hit;
+  logic [11:0]     free_lines_base;
+  logic [10:0]     free_descs_base;
 
   assign view_channel = p0_channel;
 
@@ -309,23 +326,46 @@ module ulpa_ingress #(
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
+      seen_free_lines <= (view_late & ~view_own) ? alloc_free_lines_next
+                       : free_lines_base + (rel_hit ? {1'b0, rel_step} : 12'd0);
+      seen_free_descs <= (view_late & ~view_own) ? alloc_free_descs_next
+                       : free_descs_base + {10'd0, rel_hit};
+    end
+  end
+
+  always_comb begin
+    if (view_own) begin
+      free_lines_base = after_free_lines;
+      free_descs_base = after_free_descs;
+    end else if (view_kept) begin
+      free_lines_base = seen_free_lines;
+      free_descs_base = seen_free_descs;
+    end else begin
+      free_lines_base = view_free_lines;
+      free_descs_base = view_free_descs;
+    end
+  end
+
+  // Release of the viewed channel in the cycle before, which the context's
+  // counters take only at this edge
+  assign p0_channel_next = open_q ? sdu_channel : p0_channel;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rel_hit <= 1'b0;
+    end else begin
+      rel_hit <= rel_valid & (rel_channel == p0_channel_next);
     end
   end
 
