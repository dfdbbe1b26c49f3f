scan_en not passed from a lane to its histogram
--- rtl/trk_lane.sv
+++ rtl/trk_lane.sv
@@ -276,7 +276,7 @@
   hist_update u_hist (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
-    .scan_en    (scan_en),
+    .scan_en    (1'b0),
     .upd_valid  (upd_valid),
     .upd_bank   (upd_bank),
     .upd_bin    (upd_bin),
