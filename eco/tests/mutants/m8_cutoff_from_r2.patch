the cut-off taken from r2 (rst_sync), one edge later

--- a/rtl/tile_clocks.sv
+++ b/rtl/tile_clocks.sv
@@ -55,7 +55,7 @@
     pin_reset_q[2] <= pin_reset_q[1];
   end
 
-  assign rst_early = pin_reset_q[1];
+  assign rst_early = pin_reset_q[2];
   assign rst_sync = pin_reset_q[2];
 
   // top divider and its reset stages
