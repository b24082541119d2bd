the idle state dispatches while an answer is held

--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -160,7 +160,7 @@
       case (state_q)
         STATE_IDLE: begin
           abort_q <= 1'b0;
-          if (request_sync && !ack_q) begin
+          if (request_sync) begin
             state_q <= STATE_DISPATCH;
           end
         end
