fire bits never vetoed
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -107,5 +107,5 @@
     word_next = '0;
     word_next[7:0] = first_xnum;
-    word_next[15:8] = (veto && fire_incomplete) ? 8'd0 : hold_fire[parity];
+    word_next[15:8] = hold_fire[parity];
     word_next[25:16] = hold_max[parity];
     word_next[33:26] = first_pass;
