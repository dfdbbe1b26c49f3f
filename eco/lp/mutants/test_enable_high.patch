port gate test enable stuck at 1
--- rtl/port_clock_gate.sv
+++ rtl/port_clock_gate.sv
@@ -9,7 +9,7 @@
   ICGx4_ASAP7_75t_R u_icg (
     .CLK  (clk),
     .ENA  (enable),
-    .SE   (test_enable),
+    .SE   (1'b1),
     .GCLK (gated_clk)
   );
 
