ring_data enable without the staging load
--- rtl/pair_ring.sv
+++ rtl/pair_ring.sv
@@ -77,7 +77,7 @@
     for (int p = 0; p < POSITIONS; p++) begin
       int column;
       column = p < TESTERS ? p : POSITIONS - 1 - p;
-      ring_load[p] = load_stage[column] || load_shadow[column] || rotate[column];
+      ring_load[p] = load_shadow[column] || rotate[column];
       if (load_stage[column]) begin
         next_data[p] = {1'b0, staging[p][57:47], 1'b0, staging[p][46:0]};
         next_valid[p] = load_mask[p];
