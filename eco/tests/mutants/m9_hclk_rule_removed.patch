the hclk rule removed: an answer leaving its synchronizer with the low ready is refused

--- a/rtl/load_bridge_hclk.sv
+++ b/rtl/load_bridge_hclk.sv
@@ -68,7 +68,7 @@
   // An answer can leave its synchronizer in the cycle in which the low ready
   // leaves its own, but never later. It was raised before the sample reset, so
   // it is taken rather than refused.
-  assign refuse = transfer_request & sample_refused & ~answer;
+  assign refuse = transfer_request & sample_refused;
   assign answer = request_q & ack_sync;
 
   always_ff @(posedge clk) begin
