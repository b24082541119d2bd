the acknowledge cleared by rst_seq, as in release 1.1

--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -204,7 +204,7 @@
   assign answered = finished & ~withdrawn & ~reset_early & ~reset;
 
   always_ff @(posedge clk) begin
-    if (!request_sync) begin
+    if (reset || !request_sync) begin
       ack_q <= 1'b0;
     end else if (answered) begin
       ack_q <= 1'b1;
