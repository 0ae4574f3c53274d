diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -543,6 +543,7 @@
   logic            switch_in;
   logic            cont_ok;
   logic            cont_in;
+  logic            cont_skip;
   logic            nothing_more;
   logic            slot_valid;
   logic            slot_empty;
@@ -591,8 +592,13 @@
 
   // When the channel that follows the visit in round one is the same
   // channel in round two, the visit goes on instead of leaving and coming
-  // back; its round-two entry is taken off the queue.
-  assign cont_ok = next_valid[0] & next_same & next_round2 & ~visit_round2 & (slot_full == '0);
+  // back; its round-two entry is taken off the queue. A head entry of a
+  // channel emptied in this grant leaves the queue in this same cycle, so
+  // the entry behind it is then the one that follows, and both go.
+  assign cont_ok = ((next_valid[0] & next_same & next_round2)
+                    | (next_head_dead & next_valid[1] & next_queue[1].round2
+                       & (next_queue[1].channel == visit_channel)))
+                 & ~visit_round2 & (slot_full == '0);
 
   // Reads go into the queue while it had room at the start of the cycle,
   // or into the room that a pop of a full queue leaves. Such a read moves
@@ -602,6 +608,7 @@
   // cycle, so it does not wait on the decision.
   assign load_go   = next_valid[0] & ~next_head_dead & (~slot_full[1] | slot_pop) & ~next_hazard & ~restart;
   assign next_pop  = load_go | cont_in | (next_head_dead & ~restart);
+  assign cont_skip = cont_in & next_head_dead;
 
   // A read that finds its channel empty is dropped at the head of the queue
   assign slot_empty = slot.staged == '0;
@@ -975,7 +982,7 @@
       if (next_pop) begin
         next_queue[0] <= next_valid[1] ? next_queue[1] : prod_next;
         next_queue[1] <= prod_next;
-        next_valid[0] <= next_valid[1] | prod_push;
+        next_valid[0] <= (next_valid[1] & ~cont_skip) | prod_push;
         next_valid[1] <= next_valid[1] & prod_push;
       end else if (prod_push & next_valid[0]) begin
         next_queue[1] <= prod_next;
