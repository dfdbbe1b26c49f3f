timeout in the 35th clock
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -47,7 +47,7 @@
 
   // position of the open frame
   assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN) && length_q <= LENGTH_BITS'(FRAME_MAX);
-  assign at_timeout = open_q && length_q == LENGTH_BITS'(FRAME_MAX);
+  assign at_timeout = open_q && length_q == LENGTH_BITS'(FRAME_MAX - 1);
   assign in_middle = open_q && length_q < LENGTH_BITS'(FRAME_MIN);
 
   // start handling in the clock of the start
