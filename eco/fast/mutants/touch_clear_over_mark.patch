snapshot clear winning over a mark in the same clock
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -184,7 +184,7 @@
     end else begin
       for (int k = 0; k < 2; k++) begin
         if (touch_clear[k] || touch_mark[k]) begin
-          touched[k] <= (touched[k] & {BINS{!touch_clear[k]}}) | (BINS'(touch_mark[k]) << write_bin);
+          touched[k] <= touch_clear[k] ? '0 : touched[k] | (BINS'(touch_mark[k]) << write_bin);
         end
       end
     end
