diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -448,6 +448,22 @@
     logic [19:0]      byte_count;
   } read_t;
 
+  // A read's table with one more length, as a publish adds it to the
+  // context's table
+  function automatic read_t table_add(input read_t read, input logic [13:0] length);
+    read_t added;
+    added = read;
+    added.table_len[2'(read.desc_head[1:0] + read.table_count[1:0])] = length;
+    if (read.table_count == 3'd0) begin
+      added.head_len = length;
+    end
+    if (read.table_count == 3'd1) begin
+      added.second_len = length;
+    end
+    added.table_count = read.table_count + 3'd1;
+    return added;
+  endfunction
+
   // A channel to read
   typedef struct packed {
     logic [NC-1:0]   select;
@@ -578,6 +594,18 @@
   assign pub_slot[1] = seen_valid & slot_full[1] & (seen_channel == slot_queue[1].channel);
   assign pub_load    = seen_valid & (seen_channel == next_channel);
 
+  // A publish that continues a queued read's table goes into it, as the
+  // context puts it into its own table
+  logic [1:0] pub_table;
+  logic       pub_load_table;
+
+  for (genvar i = 0; i < 2; i++) begin : g_pub_table
+    assign pub_table[i] = pub_slot[i] & ~slot_queue[i].table_count[2]
+                        & (slot_queue[i].staged == {7'd0, slot_queue[i].table_count});
+  end
+
+  assign pub_load_table = pub_load & ~load_table_count[2] & (load_staged == {7'd0, load_table_count});
+
   // A channel is read only after its last commit has applied, and never
   // while an earlier read of it is still on its way to the visit.
   logic next_hazard;
@@ -691,6 +719,9 @@
     load_read.desc_head   = load_desc_head;
     load_read.pdu_count   = load_poll_pdu_count;
     load_read.byte_count  = load_poll_byte_count;
+    if (pub_load_table) begin
+      load_read = table_add(load_read, seen_length);
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -701,9 +732,12 @@
       slot_full <= '0;
     end else begin
       logic    push;
+      read_t   oldest;
       read_t   held;
       push = load_go;
-      held = slot_queue[1];
+      oldest = pub_table[0] ? table_add(slot_queue[0], seen_length) : slot_queue[0];
+      oldest.staged = oldest.staged + (pub_slot[0] ? 10'd1 : 10'd0);
+      held = pub_table[1] ? table_add(slot_queue[1], seen_length) : slot_queue[1];
       held.staged = held.staged + (pub_slot[1] ? 10'd1 : 10'd0);
       if (slot_pop) begin
         if (slot_full[1]) begin
@@ -715,8 +749,8 @@
           slot_queue[0] <= load_read;
         end
       end else begin
-        slot_queue[0].staged <= slot_queue[0].staged + (pub_slot[0] ? 10'd1 : 10'd0);
-        slot_queue[1].staged <= held.staged;
+        slot_queue[0] <= oldest;
+        slot_queue[1] <= held;
         if (push & slot_full[0]) begin
           slot_full[1]  <= 1'b1;
           slot_queue[1] <= load_read;
