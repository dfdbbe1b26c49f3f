fire veto also on store overflow, as in the veto revision
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -101,5 +101,5 @@
   // each output is vetoed on the flags of its own inputs: the window sums on
   // framing and halo, the pair tests on framing and store overflow
-  assign fire_incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity];
+  assign fire_incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity] || first_overflow;
   assign vertex_incomplete = frame_ferr[parity] || first_overflow;
 
