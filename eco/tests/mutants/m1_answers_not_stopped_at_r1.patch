answers not stopped at r1: the cut-off term left out of the answer condition

--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -201,7 +201,7 @@
   // master in time. That register is clocked within the crossing bound of
   // this clock. An answer and its fields then hold, through a sample reset
   // too, until the hclk side drops the request.
-  assign answered = finished & ~withdrawn & ~reset_early & ~reset;
+  assign answered = finished & ~withdrawn & ~reset;
 
   always_ff @(posedge clk) begin
     if (!request_sync) begin
