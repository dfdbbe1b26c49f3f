slot cut at 34 clocks
--- rtl/pair_seq.sv
+++ rtl/pair_seq.sv
@@ -212,7 +212,7 @@
   end
 
   assign start = start_delay[START_DELAY-1];
-  assign cap_end = slot_active && slot_count == SLOT_BITS'(SLOT_MAX - 1);
+  assign cap_end = slot_active && slot_count == SLOT_BITS'(SLOT_MAX - 2);
 
   // tasks between full groups first, then the rest, each part in canonical order
   // circle(G0,G1) is never pending because it always runs first, from the staging buffer.
