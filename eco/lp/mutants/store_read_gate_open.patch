track store read gate enable stuck at 1
--- rtl/track_ram.sv
+++ rtl/track_ram.sv
@@ -17,7 +17,7 @@
   // port clocks
   port_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (rd_en),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
