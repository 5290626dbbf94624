--- a/rtl/ha_csr.v
+++ b/rtl/ha_csr.v
@@ -414,4 +414,26 @@
         snapshot_value <= snapshot_next;
     end
 
+`ifndef SYNTHESIS
+    // Check that the held data stay still while the clk side owes a load
+    //
+    // Only a clk side out of reset takes the held data, so a change while
+    // the clk domain is in reset is not counted, nor one before both domains
+    // have first left reset, while the flops still hold their power-up state.
+    wire [STREAMS*8+10:0] held_data = {ingress_en_q, issue_en_q, stream_limit, inject_pending, clear_pending, snapshot_select};
+    wire                  load_owed = rst_n && ((req_sync != transfer_req) || (transfer_ack != transfer_req));
+    reg  [STREAMS*8+10:0] held_seen;
+    reg                   owed_seen;
+    reg                   check_on = 1'b0;
+
+    always @(posedge hclk) begin
+        if (check_on && owed_seen === 1'b1 && held_data !== held_seen)
+            $error("ha_csr: held data changed while the clk side owed a load of request %0d", transfer_req);
+        held_seen <= held_data;
+        owed_seen <= load_owed;
+        if (hrst_n === 1'b1 && rst_n === 1'b1)
+            check_on <= 1'b1;
+    end
+`endif
+
 endmodule
