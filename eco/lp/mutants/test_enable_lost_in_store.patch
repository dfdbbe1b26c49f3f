scan_en not passed to one track store
--- rtl/pair_array.sv
+++ rtl/pair_array.sv
@@ -87,7 +87,7 @@
   // track stores, one per candidate number mod 4
   track_ram u_store0 (
     .clk     (clk),
-    .scan_en (scan_en),
+    .scan_en (1'b0),
     .rd_en   (store_rd_en[0]),
     .rd_addr (store_rd_addr[0]),
     .rd_data (store_rd_data[0]),
