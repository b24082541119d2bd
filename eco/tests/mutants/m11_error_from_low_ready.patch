the transfer's error taken from the low ready rather than the refusal

--- a/rtl/load_bridge_hclk.sv
+++ b/rtl/load_bridge_hclk.sv
@@ -99,7 +99,7 @@
   assign request_wdata = wdata_q;
 
   assign transfer_done = answer | refuse;
-  assign transfer_error = refuse | response_error;
+  assign transfer_error = sample_refused | response_error;
   assign transfer_rdata = response_rdata;
 
 endmodule
