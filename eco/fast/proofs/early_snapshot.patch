snapshot one clock early, in the clock of the crossing's last write
--- rtl/hist_scan.sv
+++ rtl/hist_scan.sv
@@ -88,7 +88,7 @@
     end else begin
       start_wait <= xend;
       start <= start_wait;
-      scan_snap <= start;
+      scan_snap <= start_wait;
       if (start) begin
         scan_rd <= 1'b1;
       end else if (scan_rd && scan_addr == 5'd30) begin
@@ -102,8 +102,10 @@
       scan_xnum <= xend_xnum;
       scan_cfg_sel <= xend_cfg_sel;
     end
-    if (start) begin
+    if (start_wait) begin
       scan_bank <= scan_xnum[0];
+    end
+    if (start) begin
       scan_addr <= 5'd31;
     end else if (scan_rd) begin
       scan_addr <= scan_addr + 1'b1;
