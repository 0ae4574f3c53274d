diff --git a/rtl/ulpa.sv b/rtl/ulpa.sv
--- a/rtl/ulpa.sv
+++ b/rtl/ulpa.sv
@@ -213,6 +213,8 @@ module ulpa #(
   logic                         fetch_valid;
   logic [7:0]                   fetch_row;
   logic                         fetch_accept;
+  logic                         handback_return;
+  logic [3:0]                   handback_words;
 
   // Trimmer to status, status to context
   logic              leave_valid;
@@ -441,6 +443,7 @@ module ulpa #(
     .load_desc_head         (load_desc_head),
     .load_poll_pdu_count    (load_poll_pdu_count),
     .load_poll_byte_count   (load_poll_byte_count),
+    .commit_valid           (commit_valid),
     .commit_select          (commit_select),
     .commit_taken           (commit_taken),
     .commit_bytes           (commit_bytes),
@@ -459,6 +462,10 @@ module ulpa #(
     .fetch_valid            (fetch_valid),
     .fetch_row              (fetch_row),
     .fetch_accept           (fetch_accept),
+    .leave_valid            (leave_valid),
+    .leave_channel          (leave_channel),
+    .handback_return        (handback_return),
+    .handback_words         (handback_words),
     .drd_valid              (drd_valid),
     .drd_row                (drd_row),
     .drd_accept             (drd_accept),
@@ -551,6 +558,8 @@ module ulpa #(
     .fetch_accept          (fetch_accept),
     .drd_words             (drd_words),
     .drd_words_valid       (drd_words_valid),
+    .handback_return       (handback_return),
+    .handback_words        (handback_words),
     .cmd_valid             (cmd_valid),
     .cmd_ready             (cmd_ready),
     .cmd_end               (cmd_end),
diff --git a/rtl/ulpa_context.sv b/rtl/ulpa_context.sv
--- a/rtl/ulpa_context.sv
+++ b/rtl/ulpa_context.sv
@@ -101,6 +101,7 @@ module ulpa_context #(
   output logic [19:0]                   load_poll_byte_count,
 
   // Commits from ulpa_status
+  input  logic                          commit_valid,
   input  logic [NUM_CHANNELS-1:0]       commit_select,
   input  logic [9:0]                    commit_taken,
   input  logic [15:0]                   commit_bytes,
@@ -117,10 +118,15 @@ module ulpa_context #(
   input  logic [2:0]                    commit_ahead_count,
   input  logic [4:0][13:0]              commit_ahead_len,
 
-  // Descriptor fetches of the trimmer
+  // Descriptor fetches of the trimmer, and the returns of a visit that
+  // has left
   input  logic                          fetch_valid,
   input  logic [7:0]                    fetch_row,
   output logic                          fetch_accept,
+  input  logic                          leave_valid,
+  input  logic [CH_W-1:0]               leave_channel,
+  input  logic                          handback_return,
+  input  logic [3:0]                    handback_words,
 
   // Descriptor read port
   output logic                          drd_valid,
@@ -821,6 +827,8 @@ module ulpa_context #(
           table_channel <= CH_W'(c);
         end
       end
+    end else if (leave_valid & ~table_busy) begin
+      table_channel <= leave_channel;
     end else if (table_req & table_fresh & ~table_wanted_q) begin
       table_busy <= 1'b0;
       table_req  <= 1'b0;
@@ -862,8 +870,12 @@ module ulpa_context #(
   end
 
   // Returned row
-  assign table_return       = table_pipe[2] & drd_words_valid & ~table_commit_hit;
-  assign table_count_return = (table_to > table_committed) ? table_to - table_committed : 3'd0;
+  logic       fetch_return;
+  logic [2:0] fetch_count_return;
+  logic [3:0] fetch_fill;
+
+  assign fetch_return       = table_pipe[2] & drd_words_valid & ~table_commit_hit;
+  assign fetch_count_return = (table_to > table_committed) ? table_to - table_committed : 3'd0;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
@@ -871,10 +883,53 @@ module ulpa_context #(
       logic [2:0] position;
       offset        = 2'(k) - table_head_low;
       position      = {1'b0, offset};
-      table_fill[k] = (position >= table_from) & (position >= table_committed) & (position < table_to);
+      fetch_fill[k] = (position >= table_from) & (position >= table_committed) & (position < table_to);
+    end
+  end
+
+  // Rows of a visit that has left
+  // The trimmer's fetches still in flight when a visit hands its channel
+  // back return up to three cycles later. While the table engine is idle it
+  // points at that channel, and the returns go into the slots that the
+  // hand-back left open, from the new head on and in descriptor order, so
+  // the table grows by what they bring. A return of the commit's own cycle
+  // joins the commit.
+  logic       handback_active;
+  logic       handback_hit;
+  logic [3:0] handback_open;
+  logic [3:0] handback_open_now;
+  logic [3:0] handback_open_next;
+  logic [3:0] handback_fill;
+  logic [2:0] handback_count;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      logic [1:0] position;
+      position             = 2'(k) - commit_desc_head[1:0];
+      handback_open_now[k] = commit_valid ? ({1'b0, position} >= commit_ahead_table) : handback_open[k];
     end
   end
 
+  assign handback_fill      = handback_words & handback_open_now;
+  assign handback_hit       = handback_active & handback_return;
+  assign handback_open_next = handback_open_now & ~(handback_hit ? handback_fill : 4'd0);
+  assign handback_count     = 3'd4 - 3'(handback_open_next[0]) - 3'(handback_open_next[1])
+                            - 3'(handback_open_next[2]) - 3'(handback_open_next[3]);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      handback_active <= 1'b0;
+      handback_open   <= '0;
+    end else begin
+      handback_active <= leave_valid ? ~table_busy & ~table_go : handback_active & ~table_go;
+      handback_open   <= handback_open_next;
+    end
+  end
+
+  assign table_return       = fetch_return | handback_hit;
+  assign table_count_return = handback_hit ? handback_count : fetch_count_return;
+  assign table_fill         = handback_hit ? handback_fill : fetch_fill;
+
   // Descriptor read port: the trimmer's fetches come first
   assign drd_valid    = fetch_valid | (table_req & table_wanted_q & table_fresh);
   assign drd_row      = fetch_valid ? fetch_row : table_row_q;
diff --git a/rtl/ulpa_trimmer.sv b/rtl/ulpa_trimmer.sv
--- a/rtl/ulpa_trimmer.sv
+++ b/rtl/ulpa_trimmer.sv
@@ -89,6 +89,8 @@ module ulpa_trimmer #(
   input  logic                         fetch_accept,
   input  logic [255:0]                 drd_words,
   input  logic                         drd_words_valid,
+  output logic                         handback_return,
+  output logic [3:0]                   handback_words,
 
   // Commands to the assembler
   output logic                         cmd_valid,
@@ -1523,6 +1525,23 @@ module ulpa_trimmer #(
   assign fetch_arrive = fetch_pipe[2].valid & drd_words_valid & visit & (fetch_pipe[2].tag == visit_tag);
   assign fetch_return = fetch_arrive & ~switch_in;
 
+  // Returns of the visit that left last go to the context until the tag
+  // moves on again. They carry the tag just before the present one, which
+  // no other fetch can carry before that.
+  logic handback_live;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      handback_live <= 1'b0;
+    end else begin
+      handback_live <= leave_valid | (handback_live & ~(restart | finish_exit | switch_in));
+    end
+  end
+
+  assign handback_return = fetch_pipe[2].valid & drd_words_valid & handback_live
+                         & (fetch_pipe[2].tag + 2'd1 == visit_tag);
+  assign handback_words  = fetch_pipe[2].words;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fetch_ahead <= '0;
