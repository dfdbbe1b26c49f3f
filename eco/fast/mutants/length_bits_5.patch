frame length counter one bit narrow
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -28,7 +28,7 @@
 );
 
   localparam int CAND_DELAY = 5;
-  localparam int LENGTH_BITS = $clog2(FRAME_MAX + 1);
+  localparam int LENGTH_BITS = $clog2(FRAME_MAX + 1) - 1;
 
   logic       open_q;
   logic [LENGTH_BITS-1:0] length_q;
