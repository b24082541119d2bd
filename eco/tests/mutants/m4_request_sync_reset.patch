the request synchronizer takes the sample reset again

--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -74,7 +74,7 @@
   // across that reset is cleared only when the hclk side drops the request.
   sync_2ff u_request_sync (
     .clk   (clk),
-    .reset (1'b0),
+    .reset (reset),
     .d     (request),
     .q     (request_sync)
   );
