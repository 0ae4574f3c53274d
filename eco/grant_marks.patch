diff --git a/rtl/ulpa_grant_cdc.sv b/rtl/ulpa_grant_cdc.sv
--- a/rtl/ulpa_grant_cdc.sv
+++ b/rtl/ulpa_grant_cdc.sv
@@ -3,7 +3,8 @@
 // the same edge, and the core side shows the oldest entry as soon as the
 // synchronized pointer covers it. Grants dropped on a full FIFO are counted on
 // the grant side and the count follows as a marked entry, which the core side
-// takes by itself.
+// takes by itself at the head. A new count waits until no marked entry is left
+// in the FIFO, so the four entries hold grants and at most one count.
 //
 // Reset sequence. Neither domain's reset moves a pointer by itself. Both go to
 // 0 in one four-phase handshake, which the core side starts after its own
@@ -58,6 +59,7 @@
   logic        grant_take;
   logic        grant_write;
   logic        mark_write;
+  logic        mark_waiting;
   logic [15:0] drop_count;
   logic [2:0]  write_count_next;
 
@@ -66,7 +68,7 @@
   assign full             = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
   assign grant_take       = grant_valid & (grant_bytes != 18'd0) & ~write_block;
   assign grant_write      = grant_take & ~full;
-  assign mark_write       = ~grant_valid & ~full & (drop_count != 16'd0) & ~write_block;
+  assign mark_write       = ~grant_valid & ~full & (drop_count != 16'd0) & ~write_block & ~mark_waiting;
   assign write_count_next = write_count + 3'd1;
 
   always_ff @(posedge clk_grant) begin
@@ -90,6 +92,25 @@
     end
   end
 
+  // A marked entry still in the FIFO, as far as the synchronized read pointer
+  // shows. An entry is occupied when it has been written once more than read,
+  // so when its writes and its reads differ in parity. This is kept free of
+  // registers because the stepping's spare flops all sit on clk_core leaves.
+  logic [2:0] read_sync_count;
+  logic [3:0] occupied;
+  logic [3:0] marked;
+
+  assign read_sync_count = {read_gray_sync[2], read_gray_sync[2] ^ read_gray_sync[1],
+                            read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};
+
+  for (genvar i = 0; i < 4; i++) begin : g_occupied
+    assign occupied[i] = write_count[2] ^ (write_count[1:0] > 2'(i))
+                       ^ read_sync_count[2] ^ (read_sync_count[1:0] > 2'(i));
+    assign marked[i]   = occupied[i] & entry[i][18];
+  end
+
+  assign mark_waiting = |marked;
+
   // Grants lost to a full FIFO, less what has been sent
   always_ff @(posedge clk_grant) begin
     if (write_clear | rst_grant) begin
