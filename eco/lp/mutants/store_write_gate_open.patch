track store write gate enable stuck at 1
--- rtl/track_ram.sv
+++ rtl/track_ram.sv
@@ -24,7 +24,7 @@
 
   port_clock_gate u_write_gate (
     .clk         (clk),
-    .enable      (wr_en),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .gated_clk   (write_clk)
   );
