frame length counted in steps of 2
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -79,7 +79,7 @@
       if (accept) begin
         length_q <= LENGTH_BITS'(1);
       end else if (open_q && !at_timeout) begin
-        length_q <= length_q + 1'b1;
+        length_q <= length_q + 2'd2;
       end else begin
         length_q <= '0;
       end
