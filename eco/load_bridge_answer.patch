--- a/rtl/gittern_tile.sv
+++ b/rtl/gittern_tile.sv
@@ -45,6 +45,7 @@
 
   logic             hclk_root;
   logic             clk_seq;
+  logic             rst_pin;
   logic             rst_sync;
   logic             rst_seq;
   logic             sample_refused;
@@ -97,6 +98,7 @@
     .hclk_root    (hclk_root),
     .clk_seq_root (clk_seq),
     .fb_clk       (fb_clk),
+    .rst_pin      (rst_pin),
     .rst_sync     (rst_sync),
     .rst_seq      (rst_seq),
     .tile_ready   (tile_ready)
@@ -133,6 +135,7 @@
     .hclk_reset       (~hresetn),
     .clk_seq          (clk_seq),
     .rst_seq          (rst_seq),
+    .rst_pin          (rst_pin),
     .tile_ready       (tile_ready),
     .sample_refused   (sample_refused),
     .sample_ready     (sample_ready),
--- a/rtl/load_bridge.sv
+++ b/rtl/load_bridge.sv
@@ -3,6 +3,7 @@
   input  logic             hclk_reset,
   input  logic             clk_seq,
   input  logic             rst_seq,
+  input  logic             rst_pin,
   input  logic             tile_ready,
 
   output logic             sample_refused,
@@ -75,6 +76,7 @@
   load_bridge_seq u_seq_side (
     .clk             (clk_seq),
     .reset           (rst_seq),
+    .reset_early     (rst_pin),
     .request         (request),
     .request_target  (request_target),
     .request_address (request_address),
--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -1,6 +1,7 @@
 module load_bridge_seq (
   input  logic             clk,
   input  logic             reset,
+  input  logic             reset_early,
 
   input  logic             request,
   input  logic [2:0]       request_target,
@@ -67,10 +68,13 @@
   logic             finished_error;
   logic [31:0]      finished_rdata;
   logic             withdrawn;
+  logic             answered;
 
+  // The request synchronizer takes no sample reset, so that an answer held
+  // across that reset is cleared only when the hclk side drops the request.
   sync_2ff u_request_sync (
     .clk   (clk),
-    .reset (reset),
+    .reset (1'b0),
     .d     (request),
     .q     (request_sync)
   );
@@ -150,16 +154,13 @@
       abort_q <= 1'b0;
       ld_req_q <= '0;
       host_request_q <= 1'b0;
-      ack_q <= 1'b0;
-      response_error_q <= 1'b0;
-      response_rdata_q <= '0;
     end else begin
       ld_req_q <= '0;
       host_request_q <= 1'b0;
       case (state_q)
         STATE_IDLE: begin
           abort_q <= 1'b0;
-          if (request_sync) begin
+          if (request_sync && !ack_q) begin
             state_q <= STATE_DISPATCH;
           end
         end
@@ -178,7 +179,6 @@
         end
         STATE_ACK: begin
           if (!request_sync) begin
-            ack_q <= 1'b0;
             state_q <= STATE_IDLE;
           end
         end
@@ -187,18 +187,36 @@
         end
       endcase
       if (finished) begin
-        response_error_q <= finished_error;
-        response_rdata_q <= finished_rdata;
         if (withdrawn) begin
           state_q <= STATE_IDLE;
         end else begin
-          ack_q <= 1'b1;
           state_q <= STATE_ACK;
         end
       end
     end
   end
 
+  // Answers stop at the rst_n pin register, 13 clk_smp edges ahead of the
+  // sample reset, so that a kept answer reaches the AHB master in time. An
+  // answer and its fields then hold, through a sample reset too, until the
+  // hclk side drops the request.
+  assign answered = finished & ~withdrawn & ~reset_early & ~reset;
+
+  always_ff @(posedge clk) begin
+    if (!request_sync) begin
+      ack_q <= 1'b0;
+    end else if (answered) begin
+      ack_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (answered) begin
+      response_error_q <= finished_error;
+      response_rdata_q <= finished_rdata;
+    end
+  end
+
   assign ack = ack_q;
   assign response_error = response_error_q;
   assign response_rdata = response_rdata_q;
--- a/rtl/tile_clocks.sv
+++ b/rtl/tile_clocks.sv
@@ -7,6 +7,7 @@
   output logic hclk_root,
   output logic clk_seq_root,
   output logic fb_clk,
+  output logic rst_pin,
   output logic rst_sync,
   output logic rst_seq,
   output logic tile_ready
@@ -54,6 +55,7 @@
     pin_reset_q[2] <= pin_reset_q[1];
   end
 
+  assign rst_pin = pin_reset_q[0];
   assign rst_sync = pin_reset_q[2];
 
   // top divider and its reset stages
