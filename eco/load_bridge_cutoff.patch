--- a/rtl/gittern_tile.sv
+++ b/rtl/gittern_tile.sv
@@ -45,7 +45,7 @@
 
   logic             hclk_root;
   logic             clk_seq;
-  logic             rst_pin;
+  logic             rst_early;
   logic             rst_sync;
   logic             rst_seq;
   logic             sample_refused;
@@ -98,7 +98,7 @@
     .hclk_root    (hclk_root),
     .clk_seq_root (clk_seq),
     .fb_clk       (fb_clk),
-    .rst_pin      (rst_pin),
+    .rst_early    (rst_early),
     .rst_sync     (rst_sync),
     .rst_seq      (rst_seq),
     .tile_ready   (tile_ready)
@@ -135,7 +135,7 @@
     .hclk_reset       (~hresetn),
     .clk_seq          (clk_seq),
     .rst_seq          (rst_seq),
-    .rst_pin          (rst_pin),
+    .rst_early        (rst_early),
     .tile_ready       (tile_ready),
     .sample_refused   (sample_refused),
     .sample_ready     (sample_ready),
--- a/rtl/load_bridge.sv
+++ b/rtl/load_bridge.sv
@@ -3,7 +3,7 @@
   input  logic             hclk_reset,
   input  logic             clk_seq,
   input  logic             rst_seq,
-  input  logic             rst_pin,
+  input  logic             rst_early,
   input  logic             tile_ready,
 
   output logic             sample_refused,
@@ -76,7 +76,7 @@
   load_bridge_seq u_seq_side (
     .clk             (clk_seq),
     .reset           (rst_seq),
-    .reset_early     (rst_pin),
+    .reset_early     (rst_early),
     .request         (request),
     .request_target  (request_target),
     .request_address (request_address),
--- a/rtl/tile_clocks.sv
+++ b/rtl/tile_clocks.sv
@@ -7,7 +7,7 @@
   output logic hclk_root,
   output logic clk_seq_root,
   output logic fb_clk,
-  output logic rst_pin,
+  output logic rst_early,
   output logic rst_sync,
   output logic rst_seq,
   output logic tile_ready
@@ -55,7 +55,7 @@
     pin_reset_q[2] <= pin_reset_q[1];
   end
 
-  assign rst_pin = pin_reset_q[0];
+  assign rst_early = pin_reset_q[1];
   assign rst_sync = pin_reset_q[2];
 
   // top divider and its reset stages
--- a/rtl/load_bridge_seq.sv
+++ b/rtl/load_bridge_seq.sv
@@ -196,10 +196,11 @@
     end
   end
 
-  // Answers stop at the rst_n pin register, 13 clk_smp edges ahead of the
-  // sample reset, so that a kept answer reaches the AHB master in time. An
-  // answer and its fields then hold, through a sample reset too, until the
-  // hclk side drops the request.
+  // Answers stop at the second register of the rst_n pipeline, 12 clk_smp
+  // edges ahead of the sample reset, so that a kept answer reaches the AHB
+  // master in time. That register is clocked within the crossing bound of
+  // this clock. An answer and its fields then hold, through a sample reset
+  // too, until the hclk side drops the request.
   assign answered = finished & ~withdrawn & ~reset_early & ~reset;
 
   always_ff @(posedge clk) begin
--- a/rtl/load_bridge_hclk.sv
+++ b/rtl/load_bridge_hclk.sv
@@ -65,7 +65,10 @@
   assign sample_ready = settle_q[2] & ready_sync;
 
   assign send = transfer_request & ~request_q & settle_q[2] & ~ack_sync & ready_sync;
-  assign refuse = transfer_request & sample_refused;
+  // An answer can leave its synchronizer in the cycle in which the low ready
+  // leaves its own, but never later. It was raised before the sample reset, so
+  // it is taken rather than refused.
+  assign refuse = transfer_request & sample_refused & ~answer;
   assign answer = request_q & ack_sync;
 
   always_ff @(posedge clk) begin
