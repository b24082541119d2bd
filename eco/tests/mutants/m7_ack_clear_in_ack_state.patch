the acknowledge cleared only in the ACK state

--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -204,7 +204,7 @@
   assign answered = finished & ~withdrawn & ~reset_early & ~reset;
 
   always_ff @(posedge clk) begin
-    if (!request_sync) begin
+    if (!request_sync && state_q == STATE_ACK) begin
       ack_q <= 1'b0;
     end else if (answered) begin
       ack_q <= 1'b1;
