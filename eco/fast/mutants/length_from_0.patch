frame length counted from 0 at the start
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -77,7 +77,7 @@
       slot_live <= open_next;
 
       if (accept) begin
-        length_q <= LENGTH_BITS'(1);
+        length_q <= LENGTH_BITS'(0);
       end else if (open_q && !at_timeout) begin
         length_q <= length_q + 1'b1;
       end else begin
