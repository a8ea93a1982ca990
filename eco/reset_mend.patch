diff -ru mend_base/rtl/spine/fc_cluster.sv mend/rtl/spine/fc_cluster.sv
--- a/rtl/spine/fc_cluster.sv
+++ b/rtl/spine/fc_cluster.sv
@@ -43,15 +43,17 @@
   logic reset_n;
   logic apb_reset_n;
   logic tiles_ready;
+  logic requests_settled;
 
   fc_reset_ctrl u_reset_ctrl (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .pclk        (pclk),
-    .presetn     (presetn),
-    .reset_n     (reset_n),
-    .apb_reset_n (apb_reset_n),
-    .tiles_ready (tiles_ready)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .pclk             (pclk),
+    .presetn          (presetn),
+    .reset_n          (reset_n),
+    .apb_reset_n      (apb_reset_n),
+    .tiles_ready      (tiles_ready),
+    .requests_settled (requests_settled)
   );
 
   // CONTROL
@@ -107,27 +109,28 @@
   );
 
   fc_regfile u_regfile (
-    .clk            (clk),
-    .reset_n        (reset_n),
-    .request        (request),
-    .request_addr   (request_addr),
-    .request_write  (request_write),
-    .request_wdata  (request_wdata),
-    .acknowledge    (acknowledge),
-    .response_data  (response_data),
-    .response_error (response_error),
-    .hold           (hold),
-    .framing_error  (framing_error),
-    .credit_overrun (credit_overrun),
-    .tile_overflow  (tile_overflow),
-    .steps          (steps),
-    .compute_cycles (compute_cycles),
-    .triplets       (triplets),
-    .cluster_id     (cluster_id),
-    .cutoff2        (cutoff2),
-    .box_x          (box_x),
-    .box_y          (box_y),
-    .box_z          (box_z)
+    .clk              (clk),
+    .reset_n          (reset_n),
+    .requests_settled (requests_settled),
+    .request          (request),
+    .request_addr     (request_addr),
+    .request_write    (request_write),
+    .request_wdata    (request_wdata),
+    .acknowledge      (acknowledge),
+    .response_data    (response_data),
+    .response_error   (response_error),
+    .hold             (hold),
+    .framing_error    (framing_error),
+    .credit_overrun   (credit_overrun),
+    .tile_overflow    (tile_overflow),
+    .steps            (steps),
+    .compute_cycles   (compute_cycles),
+    .triplets         (triplets),
+    .cluster_id       (cluster_id),
+    .cutoff2          (cutoff2),
+    .box_x            (box_x),
+    .box_y            (box_y),
+    .box_z            (box_z)
   );
 
   fc_sequencer u_sequencer (
@@ -336,6 +339,7 @@
     fc_spine_port u_port (
       .clk          (clk),
       .reset_n      (reset_n),
+      .tiles_ready  (tiles_ready),
       .scan_en      (scan_en),
       .gate_en      (gate_en[t]),
       .bus_valid    (bus_valid[t]),
diff -ru mend_base/rtl/spine/fc_regfile.sv mend/rtl/spine/fc_regfile.sv
--- a/rtl/spine/fc_regfile.sv
+++ b/rtl/spine/fc_regfile.sv
@@ -2,6 +2,7 @@
 module fc_regfile (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        requests_settled,  // two cycles after the reset's release
 
   // HANDSHAKE FROM THE APB SIDE
   input  logic        request,           // pclk domain
@@ -119,17 +120,22 @@
   end
 
   assign perform  = request_sync & ~acknowledge;
-  assign refused  = ~mapped | (request_write & (read_only | (config_reg & hold)));
+  // An access that reaches this side before the requests have settled may have begun before
+  // the reset, so it is refused and never performed.
+  assign refused  = ~requests_settled | ~mapped | (request_write & (read_only | (config_reg & hold)));
   assign write_ok = perform & request_write & ~refused;
 
   // HANDSHAKE
-  // In reset the acknowledge follows the request with an error, so an access
-  // caught by the reset ends and is never performed later.
+  // In reset the acknowledge follows the request, so an access caught by the reset
+  // ends and is never performed later. An answer already given stays while the
+  // acknowledge is high, since the APB side samples it without a synchronizer.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      acknowledge    <= request_sync;
-      response_error <= 1'b1;
-      response_data  <= '0;
+      acknowledge <= request_sync;
+      if (!acknowledge) begin
+        response_error <= 1'b1;
+        response_data  <= '0;
+      end
     end else if (perform) begin
       acknowledge    <= 1'b1;
       response_error <= refused;
diff -ru mend_base/rtl/spine/fc_reset_ctrl.sv mend/rtl/spine/fc_reset_ctrl.sv
--- a/rtl/spine/fc_reset_ctrl.sv
+++ b/rtl/spine/fc_reset_ctrl.sv
@@ -6,7 +6,8 @@
   input  logic presetn,
   output logic reset_n,         // clk domain
   output logic apb_reset_n,     // pclk domain
-  output logic tiles_ready
+  output logic tiles_ready,
+  output logic requests_settled // an APB request raised in reset has left its synchronizer
 );
 
   // A tile takes its reset through its port register and up to four more
@@ -38,4 +39,14 @@
 
   assign tiles_ready = release_count == RELEASE_CYCLES;
 
+  // REQUESTS SETTLED
+  // The APB request's two-stage synchronizer has no reset, so a request raised before or
+  // during a short reset can reach the register file up to two cycles after the release.
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      requests_settled <= 1'b0;
+    else
+      requests_settled <= release_count != 4'd0;
+  end
+
 endmodule
diff -ru mend_base/rtl/spine/fc_spine_port.sv mend/rtl/spine/fc_spine_port.sv
--- a/rtl/spine/fc_spine_port.sv
+++ b/rtl/spine/fc_spine_port.sv
@@ -2,6 +2,7 @@
 module fc_spine_port (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         tiles_ready,     // every tile's reset pipeline has released
   input  logic         scan_en,
   input  logic         gate_en,
 
@@ -94,8 +95,10 @@
   end
 
   // INCOMING
+  // A tile enters reset some cycles after the spine, and a short rst_n pulse ends before
+  // it does, so the tile's outputs are taken only once its reset has released.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || !tiles_ready) begin
       read_rvalid <= 1'b0;
       busy        <= 1'b0;
       overflow    <= 1'b0;
