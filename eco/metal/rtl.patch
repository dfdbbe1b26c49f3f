--- rtl/apb_regs.sv
+++ rtl/apb_regs.sv
@@ -31,7 +31,7 @@
   localparam logic [9:0] ADDR_STAT_ERRORS = 10'h003;
   localparam logic [9:0] ADDR_CFG_FIRST = 10'h004;
   localparam logic [9:0] ADDR_CFG_LAST = 10'h017;
-  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h03};
 
   typedef enum logic [1:0] {
     HS_IDLE,
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -89,7 +89,8 @@
   logic        word_cfg_sel;
   logic [7:0]  vtx_count;
   logic        veto;
-  logic        incomplete;
+  logic        fire_incomplete;
+  logic        vertex_incomplete;
   logic [57:0] word_next;
 
   assign parity = first_xnum[0];
@@ -97,16 +98,18 @@
   assign vtx_count = word_cfg_sel ? cfg1.vtx_count : cfg0.vtx_count;
   assign veto = word_cfg_sel ? cfg1.veto : cfg0.veto;
 
-  // a crossing with incomplete sums or pair tests stays silent under veto
-  assign incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity] || first_overflow;
+  // each output is vetoed on the flags of its own inputs: the window sums on
+  // framing and halo, the pair tests on framing and store overflow
+  assign fire_incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity];
+  assign vertex_incomplete = frame_ferr[parity] || first_overflow;
 
   always_comb begin
     word_next = '0;
     word_next[7:0] = first_xnum;
-    word_next[15:8] = (veto && incomplete) ? 8'd0 : hold_fire[parity];
+    word_next[15:8] = (veto && fire_incomplete) ? 8'd0 : hold_fire[parity];
     word_next[25:16] = hold_max[parity];
     word_next[33:26] = first_pass;
-    word_next[34] = !(veto && incomplete) && first_pass >= vtx_count;
+    word_next[34] = !(veto && vertex_incomplete) && first_pass >= vtx_count;
     word_next[35] = frame_ferr[parity];
     word_next[36] = hold_west_miss[parity];
     word_next[37] = hold_east_miss[parity];
