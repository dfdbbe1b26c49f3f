bin marked in the bank not written
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -174,7 +174,7 @@
   always_comb begin
     for (int k = 0; k < 2; k++) begin
       touch_clear[k] = scan_snap && scan_bank == 1'(k);
-      touch_mark[k] = write_valid && write_bank == 1'(k);
+      touch_mark[k] = write_valid && write_bank != 1'(k);
     end
   end
 
