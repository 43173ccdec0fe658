Bench checks of each SRAM macro's gated clock against its chip enable, bound into the two RAM
wrappers. Sign-off counts a bind as the bench reaching inside the design, so this file is not in
design.json's bench list: make eco-bench-checks runs every bench run with it.
--- /dev/null
+++ b/tb/xeq_macro_clock_checks.sv
@@ -0,0 +1,60 @@
+// Clock checks of the SRAM macros behind their clock gates
+`timescale 1ns/1ps
+
+// One checker sits in each macro wrapper, bound from outside the design, and sees
+// the wrapper's free clock and scan enable and the macro's clock and chip enable
+// pins. It fails the run when the macro's clock rises without chip enable outside
+// scan shift, or when the macro is enabled at a clock edge that does not reach it.
+module xeq_macro_clock_checks (
+  input logic clk,
+  input logic scan_en,
+  input logic macro_clk,
+  input logic macro_enable
+);
+
+  logic    enabled_at_edge = 1'b0;
+  realtime free_edge_time = 0.0;
+  realtime macro_edge_time = -1.0;
+
+  // Both rising edges are handled before any register behind them updates, as
+  // registers update by nonblocking assignment, so each process reads the chip
+  // enable that the macro samples at that edge. An unknown value is not judged.
+
+  // free clock edge
+  always @(posedge clk) begin
+    enabled_at_edge = macro_enable;
+    free_edge_time = $realtime;
+  end
+
+  // no macro clock edge without chip enable
+  always @(posedge macro_clk) begin
+    if (macro_clk === 1'b1) begin
+      macro_edge_time = $realtime;
+      if (macro_enable === 1'b0 && scan_en === 1'b0)
+        $error("%m: macro clock rose without chip enable");
+    end
+  end
+
+  // no enabled edge held back
+  // The gated edge comes in the same time step as the free one, in either order,
+  // so the two are compared half a cycle later.
+  always @(negedge clk) begin
+    if (enabled_at_edge === 1'b1 && macro_edge_time != free_edge_time)
+      $error("%m: macro enabled at a clock edge that its gate held back");
+  end
+
+endmodule
+
+bind xeq_line_buffer_ram xeq_macro_clock_checks u_macro_clock_checks (
+  .clk          (clk),
+  .scan_en      (scan_en),
+  .macro_clk    (u_macro.clk),
+  .macro_enable (u_macro.ce_in)
+);
+
+bind xeq_coef_store_ram xeq_macro_clock_checks u_macro_clock_checks (
+  .clk          (clk),
+  .scan_en      (scan_en),
+  .macro_clk    (u_macro.clk),
+  .macro_enable (u_macro.ce_in)
+);
