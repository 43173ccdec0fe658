--- a/rtl/xeq_output_port.sv
+++ b/rtl/xeq_output_port.sv
@@ -97,13 +97,26 @@
     assign slot_beat[i] = beat;
   end
 
+  // limit flags
+  // A result beat carries a flag in bit 30 (channel A) and bit 31 (channel B) for a corrected
+  // channel at 8191 or -8192. Readback and status beats (slot bit 33 set) pass bits 31:30 as held.
+  logic [34:0] head_beat;
+  logic        limit_a;
+  logic        limit_b;
+
+  assign head_beat = slot_beat[read_pointer];
+  assign limit_a = head_beat[13:0] == 14'h1fff || head_beat[13:0] == 14'h2000;
+  assign limit_b = head_beat[27:14] == 14'h1fff || head_beat[27:14] == 14'h2000;
+
   // output register
   logic clk_output;
 
   xeq_clock_gate u_gate_output (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(clk_output));
 
   always_ff @(posedge clk_output) begin
-    m_axis_tdata <= slot_beat[read_pointer][31:0];
+    m_axis_tdata[29:0] <= head_beat[29:0];
+    m_axis_tdata[30] <= head_beat[30] | (!head_beat[33] & limit_a);
+    m_axis_tdata[31] <= head_beat[31] | (!head_beat[33] & limit_b);
   end
 
   // The beat's tuser and tlast are reset with tvalid, so that no control
