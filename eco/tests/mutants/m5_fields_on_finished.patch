the response fields loaded on every finished access

--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -212,7 +212,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (answered) begin
+    if (finished) begin
       response_error_q <= finished_error;
       response_rdata_q <= finished_rdata;
     end
