scan_en not passed to one histogram file
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -74,7 +74,7 @@
 
   hist_ram u_ram_b0_even (
     .clk     (clk),
-    .scan_en (scan_en),
+    .scan_en (1'b0),
     .rd_en   (even_rd_en[0]),
     .rd_addr (rd_addr[0]),
     .rd_data (even_rd_data[0]),
