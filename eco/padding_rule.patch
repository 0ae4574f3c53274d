diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
index 9fa3437..2b0dd03 100644
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -994,7 +994,10 @@ module ulpa_trimmer #(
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
