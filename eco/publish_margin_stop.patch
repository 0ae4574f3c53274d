diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -1653,8 +1653,12 @@
 
   assign grant_done = finish_exit;
 
-  // A grant whose first channel with credit has nothing staged
-  assign underrun = start & first_credit_valid & ~first_credit_staged;
+  // A grant whose first channel with credit has nothing staged, as the
+  // grant's visits see it, so its first visit is not that channel in round
+  // one. The latest snapshot can already show a PDU that the armed set has
+  // not taken in, and first_credit_staged would then hide the underrun.
+  assign underrun = start & first_credit_valid
+                  & ~(visit & ~visit_round2 & (visit_rank == first_credit));
 
   // Hand-off to status
 
