--- a/rtl/xeq_coef_store.sv
+++ b/rtl/xeq_coef_store.sv
@@ -65,6 +65,7 @@
 
   xeq_coef_store_ram u_ram (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (chip_enable),
     .write_enable (write_enable),
     .address      (macro_address),
--- a/rtl/xeq_coef_store_ram.sv
+++ b/rtl/xeq_coef_store_ram.sv
@@ -1,6 +1,7 @@
 // Wrapper of the 64 x 256 coefficient store macro
 module xeq_coef_store_ram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         chip_enable,
   input  logic         write_enable,
   input  logic [5:0]   address,
@@ -8,12 +9,22 @@
   output logic [255:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro sees a clock edge only in cycles that access it.
+  xeq_clock_gate u_gate_macro (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write_enable),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable)
   );
 
--- a/rtl/xeq_line_buffer_ram.sv
+++ b/rtl/xeq_line_buffer_ram.sv
@@ -11,15 +11,24 @@
 );
 
   logic [63:0] macro_read_data;
+  logic        macro_clk;
   logic        read_done;
   logic        read_clk;
 
+  // The macro sees a clock edge only in cycles that access it.
+  xeq_clock_gate u_gate_macro (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (macro_read_data),
     .addr_in (address),
     .we_in   (write_enable),
     .wd_in   ({4'd0, write_data}),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable)
   );
 
