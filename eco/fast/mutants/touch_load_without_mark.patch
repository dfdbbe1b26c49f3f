map loaded only at the snapshot
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -183,7 +183,7 @@
       touched <= '0;
     end else begin
       for (int k = 0; k < 2; k++) begin
-        if (touch_clear[k] || touch_mark[k]) begin
+        if (touch_clear[k]) begin
           touched[k] <= (touched[k] & {BINS{!touch_clear[k]}}) | (BINS'(touch_mark[k]) << write_bin);
         end
       end
