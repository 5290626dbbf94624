--- a/rtl/ha_completion.v
+++ b/rtl/ha_completion.v
@@ -72,6 +72,8 @@
     // the cycle after that. The commit flag, the decrement of the younger
     // counts and the queue push then all start from registers.
     reg       commit_valid;
+    reg       commit_first;
+    reg       commit_second;
     reg [7:0] commit_entry;
     reg [4:0] commit_stream;
     reg [8:0] commit_ord;
@@ -109,6 +111,8 @@
     wire [ENTRIES-1:0] ack_hit;
     wire [ENTRIES-1:0] member;
     wire [ENTRIES-1:0] newest;
+    wire [ENTRIES-1:0] ack_first;
+    wire [ENTRIES-1:0] ack_second;
 
     // Commit state of each entry
     //
@@ -152,6 +156,11 @@
             assign member[i] = completable & (stream == pop_stream);
             assign newest[i] = member[i] & !next_committed;
 
+            // Flag an ack of this entry whose write has no older uncommitted
+            // write, and one whose write has at most one
+            assign ack_first[i] = acked & (older == 8'd0);
+            assign ack_second[i] = acked & (older[7:1] == 7'd0);
+
             // Load the fields that change only at allocation
             always @(posedge alloc_clk[i]) begin
                 stream <= alloc_stream;
@@ -228,6 +237,8 @@
             commit_valid <= ack_applied;
             ev_ack_dropped <= ack_valid & !ack_applied;
         end
+        commit_first <= |ack_first;
+        commit_second <= |ack_second;
         commit_entry <= ack_entry;
         commit_stream <= ack_stream;
         commit_ord <= ack_ord;
@@ -245,9 +256,40 @@
     wire       cpl_uncorrected = |(member & uncorrected_flags);
     wire [7:0] pop_last_ord = stream_last_ord[8*pop_stream +: 8];
 
-    // A stream is queued once. It may be pushed again in the cycle in which
-    // it is popped, because that pick does not see this cycle's commit.
-    wire push = commit_valid & (!stream_queued[commit_stream] | (pop & (pop_stream == commit_stream)));
+    // A stream is queued once, and only by a commit that makes a run ready,
+    // that is, of a write with no older uncommitted write once the commit
+    // of the cycle before has applied. A commit behind an older uncommitted
+    // write completes nothing, and its slot would cost a pop cycle while
+    // ready streams wait behind it.
+    //
+    // The flags are taken at the ack stage, before the commit of that cycle
+    // applies. A write that then has one older uncommitted write becomes
+    // ready exactly when the commit of that cycle is of the same stream and
+    // itself readied a run: a write that readies a run has no older
+    // uncommitted write, so it is the older one of this write, and then its
+    // only one. So the stream compare works on the commit stage's
+    // registers, away from the entries.
+    reg       last_ready;
+    reg [4:0] last_stream;
+
+    wire commit_ready = commit_first | (commit_second & last_ready & (last_stream == commit_stream));
+
+    always @(posedge clk) begin
+        if (!rst_sync_n)
+            last_ready <= 1'b0;
+        else
+            last_ready <= commit_valid & commit_ready;
+        last_stream <= commit_stream;
+    end
+
+    // A stream is pushed again by such a commit in the cycle in which it is
+    // popped, because that pick does not see this cycle's commit.
+    //
+    // The terms are kept as nets, so that an ECO on the layout of an earlier
+    // release, which pushes on push_any, can reuse them from there.
+    (* keep *) wire pop_commit = pop & (pop_stream == commit_stream);
+    (* keep *) wire push_any = commit_valid & (!stream_queued[commit_stream] | pop_commit);
+    (* keep *) wire push = push_any & commit_ready;
 
     generate
         for (s = 0; s < STREAMS; s = s + 1) begin : stream_state
--- a/rtl/ha_csr.v
+++ b/rtl/ha_csr.v
@@ -56,6 +56,7 @@
     reg  [2:0]           snapshot_select;
     reg                  dirty;
     reg                  transfer_req;
+    reg  [1:0]           drain_wait;
     reg                  transfer_busy;
     reg                  transfer_mine;
     reg                  result_valid;
@@ -117,7 +118,8 @@
     // Transfer channel to the clk side. Each transfer toggles the request
     // and carries the whole configuration, the pending pulses and a
     // snapshot request. The hclk registers are its held data, so they only
-    // change while no transfer is in flight.
+    // change while no transfer is in flight, and an hclk reset waits for
+    // the clk side to take a transfer before it clears them.
     wire channel_match = (transfer_req == ack_sync);
     wire channel_free = channel_match && (!transfer_busy || result_valid);
     wire transfer_arrived = transfer_busy && !result_valid && channel_match;
@@ -125,7 +127,7 @@
     wire result_delivered = result_valid && !result_in_reset;
     wire transfer_start = channel_free && ((dirty && clk_up) || (clk_access && !transfer_mine));
     wire start_own = transfer_start && clk_access && !transfer_mine;
-    wire write_now = hclk_write && channel_free;
+    wire write_now = hclk_write && channel_free && hrst_n;
 
     // End the data phase
     wire finish_ok = hclk_read || write_now || (own_result && !result_in_reset);
@@ -176,9 +178,21 @@
 
     assign hrdata = rdata_q;
 
+    // Clear the held data in reset once the clk side has taken them
+    //
+    // A transfer in flight that the request clear below cuts short can still
+    // be loaded as its pulse falls through the synchronizer, so the data
+    // then wait two more hclk cycles, which cover three clk cycles.
+    wire request_cut = !hrst_n && !clk_up && transfer_req && !channel_match;
+    wire held_reset = !hrst_n && channel_match && (drain_wait == 2'b00);
+
+    always @(posedge hclk) begin
+        drain_wait <= {drain_wait[0], request_cut};
+    end
+
     // Write CTRL
     always @(posedge hclk) begin
-        if (!hrst_n) begin
+        if (held_reset) begin
             ingress_en_q <= 1'b1;
             issue_en_q <= 1'b1;
         end else if (write_now && select_ctrl) begin
@@ -200,7 +214,7 @@
         for (stream = 0; stream < STREAMS; stream = stream + 1) begin : g_limit
             reg  [7:0] limit;
             wire       limit_clk;
-            wire       limit_load = !hrst_n || (write_now && select_limit && (limit_index == stream));
+            wire       limit_load = held_reset || (write_now && select_limit && (limit_index == stream));
 
             ha_clock_gate u_limit_gate (
                 .clk         (hclk),
@@ -219,7 +233,7 @@
 
     // Hold requests until a transfer delivers them outside a clk reset
     always @(posedge hclk) begin
-        if (!hrst_n) begin
+        if (held_reset) begin
             inject_pending <= 2'b00;
         end else if (write_now && select_inject) begin
             inject_pending <= hwdata[1:0];
@@ -229,7 +243,7 @@
     end
 
     always @(posedge hclk) begin
-        if (!hrst_n) begin
+        if (held_reset) begin
             clear_pending <= 4'd0;
         end else if (write_now && select_clear) begin
             clear_pending <= (result_delivered ? 4'd0 : clear_pending) | hwdata[3:0];
@@ -250,9 +264,15 @@
     end
 
     // Run the transfer
+    //
+    // An hclk reset leaves the request alone while the clk side runs, so
+    // that the reset starts no transfer and a transfer in flight completes.
+    // The request is cleared only while the clk side is in reset too, which
+    // also brings the channel out of its unknown power-up state.
     always @(posedge hclk) begin
         if (!hrst_n) begin
-            transfer_req <= 1'b0;
+            if (!clk_up)
+                transfer_req <= 1'b0;
         end else if (transfer_start) begin
             transfer_req <= !transfer_req;
         end
