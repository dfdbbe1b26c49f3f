fire veto on the halo west flag of the other crossing in flight
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -101,5 +101,5 @@
   // each output is vetoed on the flags of its own inputs: the window sums on
   // framing and halo, the pair tests on framing and store overflow
-  assign fire_incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity];
+  assign fire_incomplete = frame_ferr[parity] || hold_west_miss[!parity] || hold_east_miss[parity];
   assign vertex_incomplete = frame_ferr[parity] || first_overflow;
 
