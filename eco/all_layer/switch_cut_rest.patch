diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -595,9 +595,12 @@
   assign cont_ok = next_valid[0] & next_same & next_round2 & ~visit_round2 & (slot_full == '0);
 
   // Reads go into the queue while it had room at the start of the cycle,
-  // and the producer fills its queue the same way, so neither waits on the
-  // decision of the cycle.
-  assign load_go   = next_valid[0] & ~next_head_dead & ~slot_full[1] & ~next_hazard & ~restart;
+  // or into the room that a pop of a full queue leaves. Such a read moves
+  // up a cycle later with its cut head PDU worked out, where it would
+  // otherwise go straight to the head and start its visit without a
+  // decision. The producer fills its queue as it stood at the start of the
+  // cycle, so it does not wait on the decision.
+  assign load_go   = next_valid[0] & ~next_head_dead & (~slot_full[1] | slot_pop) & ~next_hazard & ~restart;
   assign next_pop  = load_go | cont_in | (next_head_dead & ~restart);
 
   // A read that finds its channel empty is dropped at the head of the queue
