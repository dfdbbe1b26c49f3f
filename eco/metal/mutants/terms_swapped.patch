fire bits vetoed on the vertex term and the vertex bit on the fire term
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -107,8 +107,8 @@
     word_next = '0;
     word_next[7:0] = first_xnum;
-    word_next[15:8] = (veto && fire_incomplete) ? 8'd0 : hold_fire[parity];
+    word_next[15:8] = (veto && vertex_incomplete) ? 8'd0 : hold_fire[parity];
     word_next[25:16] = hold_max[parity];
     word_next[33:26] = first_pass;
-    word_next[34] = !(veto && vertex_incomplete) && first_pass >= vtx_count;
+    word_next[34] = !(veto && fire_incomplete) && first_pass >= vtx_count;
     word_next[35] = frame_ferr[parity];
     word_next[36] = hold_west_miss[parity];
