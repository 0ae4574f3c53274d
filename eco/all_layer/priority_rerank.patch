diff --git a/rtl/ulpa.sv b/rtl/ulpa.sv
--- a/rtl/ulpa.sv
+++ b/rtl/ulpa.sv
@@ -187,6 +187,7 @@
   logic [NUM_CHANNELS-1:0]      chan_credit;
   logic [NUM_CHANNELS-1:0][3:0] chan_priority;
   logic                         priority_changed;
+  logic [CH_W-1:0]              priority_channel;
   logic                         grant_start;
   logic [NUM_CHANNELS-1:0]      load_select;
   logic [5:0]                   load_lcid;
@@ -418,6 +419,7 @@
     .chan_credit            (chan_credit),
     .chan_priority          (chan_priority),
     .priority_changed       (priority_changed),
+    .priority_channel       (priority_channel),
     .grant_start            (grant_start),
     .load_select            (load_select),
     .load_lcid              (load_lcid),
@@ -498,6 +500,7 @@
     .cfg_allow             (cfg_allow),
     .cfg_applied           (set_valid | geo_valid),
     .priority_changed      (priority_changed),
+    .priority_channel      (priority_channel),
     .chan_enable           (chan_enable),
     .chan_staged           (chan_staged),
     .chan_credit           (chan_credit),
diff --git a/rtl/ulpa_context.sv b/rtl/ulpa_context.sv
--- a/rtl/ulpa_context.sv
+++ b/rtl/ulpa_context.sv
@@ -74,6 +74,7 @@
   output logic [NUM_CHANNELS-1:0]       chan_credit,
   output logic [NUM_CHANNELS-1:0][3:0]  chan_priority,
   output logic                          priority_changed,
+  output logic [CH_W-1:0]               priority_channel,
   input  logic                          grant_start,
 
   // Channel load for the trimmer
@@ -928,7 +929,9 @@
     end
   end
 
-  // A priority change reorders the channels
+  // A priority change moves its channel in the trimmer's order. The field
+  // registers may take the next packet in the cycle after the pulse, so the
+  // channel is kept beside the change.
   logic set_priority_old_diff;
 
   always_comb begin
@@ -941,8 +944,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       priority_changed <= 1'b0;
+      priority_channel <= '0;
     end else begin
       priority_changed <= set_priority_old_diff;
+      priority_channel <= set_channel;
     end
   end
 
diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -26,6 +26,7 @@
   output logic                         cfg_allow,
   input  logic                         cfg_applied,
   input  logic                         priority_changed,
+  input  logic [CH_W-1:0]              priority_channel,
 
   // Channel vectors from the context
   input  logic [NUM_CHANNELS-1:0]      chan_enable,
@@ -181,6 +182,16 @@
     return mask & ~below;
   endfunction
 
+  // The set bits and every bit above them, through a log-depth prefix OR
+  function automatic logic [NC-1:0] from_lowest(input logic [NC-1:0] mask);
+    logic [NC-1:0] reach;
+    reach = mask;
+    for (int step = 1; step < NC; step = step * 2) begin
+      reach = reach | (reach << step);
+    end
+    return reach;
+  endfunction
+
   function automatic logic [CH_W-1:0] encode(input logic [NC-1:0] onehot);
     logic [CH_W-1:0] index;
     index = '0;
@@ -193,35 +204,31 @@
   // Channel order
 
   // order[r] is the channel of rank r: priority first, then channel number.
-  // A priority change re-ranks every channel, one a cycle, in a pipeline that
-  // compares, counts and then writes.
+  // A priority change moves its one channel, in a pipeline that reads the
+  // new key, counts the channels ahead of it, finds its old rank and then
+  // writes. The entries between the old rank and the new one shift by one
+  // toward the old, so the move takes four cycles whatever the channel
+  // count. Packets apply two cycles apart at the soonest, so the next move
+  // reads the order after this one's write.
   logic [NC-1:0][CH_W-1:0] order;
-  logic                    sort_run;
-  logic [CH_W-1:0]         sort_channel;
-  logic                    sort_load;
-  logic [CH_W-1:0]         sort_load_channel;
-  logic [NC-1:0]           sort_less;
+  logic [NC-1:0][CH_W-1:0] order_above;
+  logic [NC-1:0][CH_W-1:0] order_below;
   logic                    sort_key_valid;
   logic [CH_W-1:0]         sort_key_channel;
   logic [3:0]              sort_key;
+  logic                    sort_load;
+  logic [CH_W-1:0]         sort_load_channel;
+  logic [NC-1:0]           sort_less;
   logic                    sort_busy;
   logic [CH_W:0]           sort_rank;
   logic                    sort_store;
   logic [CH_W-1:0]         sort_store_channel;
-  logic [NC-1:0]           sort_store_rank;
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      sort_run     <= 1'b0;
-      sort_channel <= '0;
-    end else if (priority_changed) begin
-      sort_run     <= 1'b1;
-      sort_channel <= '0;
-    end else if (sort_run) begin
-      sort_run     <= sort_channel != CH_W'(NC - 1);
-      sort_channel <= sort_channel + 1'b1;
-    end
-  end
+  logic [NC-1:0]           sort_old_at;
+  logic [NC-1:0]           sort_old_from;
+  logic [NC-1:0]           sort_new_from;
+  logic [NC-1:0]           sort_at;
+  logic [NC-1:0]           sort_pull;
+  logic [NC-1:0]           sort_push;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -232,10 +239,10 @@
       sort_load_channel <= '0;
       sort_less         <= '0;
     end else begin
-      sort_key_valid    <= sort_run & ~priority_changed;
-      sort_key_channel  <= sort_channel;
-      sort_key          <= chan_priority[sort_channel];
-      sort_load         <= sort_key_valid & ~priority_changed;
+      sort_key_valid    <= priority_changed;
+      sort_key_channel  <= priority_channel;
+      sort_key          <= chan_priority[priority_channel];
+      sort_load         <= sort_key_valid;
       sort_load_channel <= sort_key_channel;
       for (int d = 0; d < NC; d++) begin
         sort_less[d] <= (chan_priority[d] < sort_key)
@@ -251,20 +258,33 @@
     end
   end
 
+  // Old rank and the ranks from the new one on
   always_ff @(posedge clk) begin
     if (rst) begin
       sort_store         <= 1'b0;
       sort_store_channel <= '0;
-      sort_store_rank    <= '0;
+      sort_old_at        <= '0;
+      sort_new_from      <= '0;
     end else begin
       sort_store         <= sort_load;
       sort_store_channel <= sort_load_channel;
       for (int r = 0; r < NC; r++) begin
-        sort_store_rank[r] <= sort_rank == (CH_W+1)'(r);
+        sort_old_at[r]   <= order[r] == sort_load_channel;
+        sort_new_from[r] <= sort_rank <= (CH_W+1)'(r);
       end
     end
   end
 
+  // Move: the channel at its new rank, the ranks from the old one up to the
+  // new one take the entry above, and those after the new one up to the
+  // old one take the entry below
+  assign order_above   = order >> CH_W;
+  assign order_below   = order << CH_W;
+  assign sort_old_from = from_lowest(sort_old_at);
+  assign sort_at     = sort_new_from & ~(sort_new_from << 1);
+  assign sort_pull   = sort_old_from & ~sort_new_from;
+  assign sort_push   = (sort_new_from & ~sort_old_from) << 1;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       for (int r = 0; r < NC; r++) begin
@@ -272,14 +292,18 @@
       end
     end else if (sort_store) begin
       for (int r = 0; r < NC; r++) begin
-        if (sort_store_rank[r]) begin
+        if (sort_at[r]) begin
           order[r] <= sort_store_channel;
+        end else if (sort_pull[r]) begin
+          order[r] <= order_above[r];
+        end else if (sort_push[r]) begin
+          order[r] <= order_below[r];
         end
       end
     end
   end
 
-  assign sort_busy = sort_run | sort_key_valid | sort_load | sort_store | priority_changed;
+  assign sort_busy = priority_changed | sort_key_valid | sort_load | sort_store;
 
   // First-choice pipeline
 
@@ -875,8 +899,8 @@
   end
 
   // The rank search result is turned into a channel before it is
-  // registered. The order changes only while a sort runs, and the reload
-  // after every sort drops what the producer handed out meanwhile.
+  // registered. The order changes only by a priority move, and the reload
+  // after every move drops what the producer handed out meanwhile.
   logic [CH_W-1:0] prod_pick_rank;
   logic [CH_W-1:0] prod_pick_channel;
 
@@ -1638,9 +1662,13 @@
     if (rst) begin
       rearm      <= 1'b1;
       rearm_wait <= 3'd5;
-    end else if (cfg_applied | sort_busy | finish_exit) begin
+    end else if (cfg_applied | finish_exit) begin
       rearm      <= 1'b1;
       rearm_wait <= 3'd5;
+    end else if (sort_busy) begin
+      // A written order reaches the first-choice snapshot two edges later
+      rearm      <= 1'b1;
+      rearm_wait <= (rearm_wait > 3'd1) ? rearm_wait - 3'd1 : 3'd1;
     end else begin
       if (rearm_wait != '0) begin
         rearm_wait <= rearm_wait - 3'd1;
