--- rtl/dtt_pkg.sv
+++ rtl/dtt_pkg.sv
@@ -9,7 +9,7 @@
 
   // frame lengths
   parameter int FRAME_MIN = 33;
-  parameter int FRAME_MAX = 35;
+  parameter int FRAME_MAX = 34;
 
   // ID revision
   // A build with 34-clock frames reads as the lp revision.
