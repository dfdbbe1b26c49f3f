vertex bit only for a pass count above VTX_COUNT
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -110,5 +110,5 @@
     word_next[25:16] = hold_max[parity];
     word_next[33:26] = first_pass;
-    word_next[34] = !(veto && vertex_incomplete) && first_pass >= vtx_count;
+    word_next[34] = !(veto && vertex_incomplete) && first_pass > vtx_count;
     word_next[35] = frame_ferr[parity];
     word_next[36] = hold_west_miss[parity];
