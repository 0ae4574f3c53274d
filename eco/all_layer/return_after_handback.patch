diff --git a/rtl/ulpa_context.sv b/rtl/ulpa_context.sv
--- a/rtl/ulpa_context.sv
+++ b/rtl/ulpa_context.sv
@@ -734,6 +734,18 @@
   assign table_above = ~(table_pick_q | (table_pick_q - 1'b1));
   assign table_go    = ~table_busy & table_pick_valid;
 
+  // Count of the table channel, 0 in reset as table_count_live takes it
+  logic [2:0] table_count_now;
+
+  always_comb begin
+    table_count_now = '0;
+    for (int c = 0; c < NC; c++) begin
+      if (table_sel[c] & ~rst) begin
+        table_count_now = table_count[c];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       table_staged_live <= '0;
@@ -743,14 +755,13 @@
       table_size_live   <= '0;
     end else begin
       table_staged_live <= '0;
-      table_count_live  <= '0;
+      table_count_live  <= table_count_now;
       table_head_live   <= '0;
       table_base_live   <= '0;
       table_size_live   <= '0;
       for (int c = 0; c < NC; c++) begin
         if (table_sel[c]) begin
           table_staged_live <= staged[c];
-          table_count_live  <= table_count[c];
           table_head_live   <= desc_head[c];
           table_base_live   <= desc_base[c];
           table_size_live   <= desc_size[c];
@@ -861,9 +872,13 @@
     end
   end
 
-  // Returned row
-  assign table_return       = table_pipe[2] & drd_words_valid & ~table_commit_hit;
-  assign table_count_return = (table_to > table_committed) ? table_to - table_committed : 3'd0;
+  // Returned row. A hand-back during the fetch may already have set a
+  // larger count, which the return keeps.
+  logic [2:0] table_count_fetched;
+
+  assign table_return        = table_pipe[2] & drd_words_valid & ~table_commit_hit;
+  assign table_count_fetched = (table_to > table_committed) ? table_to - table_committed : 3'd0;
+  assign table_count_return  = (table_count_now > table_count_fetched) ? table_count_now : table_count_fetched;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
