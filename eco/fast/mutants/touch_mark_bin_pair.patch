bin marked in the even bin of its pair
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -184,7 +184,7 @@
     end else begin
       for (int k = 0; k < 2; k++) begin
         if (touch_clear[k] || touch_mark[k]) begin
-          touched[k] <= (touched[k] & {BINS{!touch_clear[k]}}) | (BINS'(touch_mark[k]) << write_bin);
+          touched[k] <= (touched[k] & {BINS{!touch_clear[k]}}) | (BINS'(touch_mark[k]) << {write_bin[5:1], 1'b0});
         end
       end
     end
