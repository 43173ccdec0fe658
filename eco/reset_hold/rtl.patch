--- a/rtl/xeq_lane.sv
+++ b/rtl/xeq_lane.sv
@@ -23,12 +23,17 @@
 );
 
   // reset pipeline
+  // The port registers stay in reset until the lane's own reset has acted, so that after a reset
+  // of any length they never reload the lane's state from before it.
   logic rst_lane_n;
+  logic rst_ports_n;
 
   always_ff @(posedge clk) begin
     rst_lane_n <= rst_port_n;
   end
 
+  assign rst_ports_n = rst_port_n & rst_lane_n;
+
   // front end
   logic         lane_ready;
   logic         ev_valid;
@@ -43,7 +48,7 @@
 
   xeq_front_end u_front_end (
     .clk           (clk),
-    .rst_port_n    (rst_port_n),
+    .rst_port_n    (rst_ports_n),
     .rst_lane_n    (rst_lane_n),
     .scan_en       (scan_en),
     .lane_ready    (lane_ready),
@@ -445,7 +450,7 @@
   xeq_output_port u_output_port (
     .clk           (clk),
     .rst_lane_n    (rst_lane_n),
-    .rst_port_n    (rst_port_n),
+    .rst_port_n    (rst_ports_n),
     .scan_en       (scan_en),
     .reserve       (entry),
     .reserve_slot  (reserve_slot),
