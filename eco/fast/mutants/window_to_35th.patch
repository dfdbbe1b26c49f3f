no start accepted in the 36th clock
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -46,7 +46,7 @@
   logic       open_next;
 
   // position of the open frame
-  assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN) && length_q <= LENGTH_BITS'(FRAME_MAX);
+  assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN) && length_q < LENGTH_BITS'(FRAME_MAX);
   assign at_timeout = open_q && length_q == LENGTH_BITS'(FRAME_MAX);
   assign in_middle = open_q && length_q < LENGTH_BITS'(FRAME_MIN);
 
