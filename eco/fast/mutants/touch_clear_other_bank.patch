first-touch map cleared in the bank not scanned
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -173,7 +173,7 @@
   // taking an enable for each bin.
   always_comb begin
     for (int k = 0; k < 2; k++) begin
-      touch_clear[k] = scan_snap && scan_bank == 1'(k);
+      touch_clear[k] = scan_snap && scan_bank != 1'(k);
       touch_mark[k] = write_valid && write_bank == 1'(k);
     end
   end
