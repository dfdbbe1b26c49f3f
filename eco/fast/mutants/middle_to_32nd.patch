start in the 33rd clock not flagged
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -48,7 +48,7 @@
   // position of the open frame
   assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN) && length_q <= LENGTH_BITS'(FRAME_MAX);
   assign at_timeout = open_q && length_q == LENGTH_BITS'(FRAME_MAX);
-  assign in_middle = open_q && length_q < LENGTH_BITS'(FRAME_MIN);
+  assign in_middle = open_q && length_q < LENGTH_BITS'(FRAME_MIN - 1);
 
   // start handling in the clock of the start
   // trk_bx_start comes late in the clock and only selects between next states formed from registers.
