start accepted in the 33rd clock
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -46,7 +46,7 @@
   logic       open_next;
 
   // position of the open frame
-  assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN) && length_q <= LENGTH_BITS'(FRAME_MAX);
+  assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN - 1) && length_q <= LENGTH_BITS'(FRAME_MAX);
   assign at_timeout = open_q && length_q == LENGTH_BITS'(FRAME_MAX);
   assign in_middle = open_q && length_q < LENGTH_BITS'(FRAME_MIN);
 
