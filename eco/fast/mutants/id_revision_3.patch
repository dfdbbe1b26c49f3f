ID revision 3 at 35 clocks
--- rtl/dtt_pkg.sv
+++ rtl/dtt_pkg.sv
@@ -13,7 +13,7 @@
 
   // ID revision
   // A build with 34-clock frames reads as the lp revision.
-  parameter logic [7:0] ID_REVISION = FRAME_MAX > 34 ? 8'h04 : 8'h03;
+  parameter logic [7:0] ID_REVISION = FRAME_MAX > 35 ? 8'h04 : 8'h03;
 
   // track word fields
   parameter int W_RINV_LSB = 0;
