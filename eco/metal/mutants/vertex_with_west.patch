vertex veto also on the halo west flag
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -102,5 +102,5 @@
   // framing and halo, the pair tests on framing and store overflow
   assign fire_incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity];
-  assign vertex_incomplete = frame_ferr[parity] || first_overflow;
+  assign vertex_incomplete = frame_ferr[parity] || first_overflow || hold_west_miss[parity];
 
   always_comb begin
