histogram read gate enabled by the write enable
--- rtl/hist_ram.sv
+++ rtl/hist_ram.sv
@@ -16,7 +16,7 @@
   // port clocks
   port_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (rd_en),
+    .enable      (wr_en),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
