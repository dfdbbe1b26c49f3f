--- rtl/dtt_pkg.sv
+++ rtl/dtt_pkg.sv
@@ -36,6 +36,7 @@
 
   // configuration set
   typedef struct packed {
+    logic        veto;
     logic [12:0] d0_max;
     logic [14:0] rinv_max;
     logic [2:0]  mva_min;
--- rtl/apb_regs.sv
+++ rtl/apb_regs.sv
@@ -31,7 +31,7 @@
   localparam logic [9:0] ADDR_STAT_ERRORS = 10'h003;
   localparam logic [9:0] ADDR_CFG_FIRST = 10'h004;
   localparam logic [9:0] ADDR_CFG_LAST = 10'h017;
-  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h02};
 
   typedef enum logic [1:0] {
     HS_IDLE,
@@ -130,6 +130,7 @@
       working.s_min <= 10'h010;
       working.z_window <= 12'h040;
       working.vtx_count <= 8'h01;
+      working.veto <= 1'b0;
       working.thr <= {FIELDS{10'h020}};
     end else if (config_write) begin
       case (config_index)
@@ -149,7 +150,10 @@
         5'd8: working.rmax_sq <= apb_pwdata[21:0];
         5'd9: working.s_min <= apb_pwdata[9:0];
         5'd10: working.z_window <= apb_pwdata[11:0];
-        5'd11: working.vtx_count <= apb_pwdata[7:0];
+        5'd11: begin
+          working.vtx_count <= apb_pwdata[7:0];
+          working.veto <= apb_pwdata[8];
+        end
         default: working.thr[thr_index] <= apb_pwdata[9:0];
       endcase
     end
@@ -180,6 +184,7 @@
       committed.s_min <= 10'h010;
       committed.z_window <= 12'h040;
       committed.vtx_count <= 8'h01;
+      committed.veto <= 1'b0;
       committed.thr <= {FIELDS{10'h020}};
     end else if (commit_load) begin
       committed <= working;
@@ -255,7 +260,7 @@
         5'd8: read_data[21:0] = working.rmax_sq;
         5'd9: read_data[9:0] = working.s_min;
         5'd10: read_data[11:0] = working.z_window;
-        5'd11: read_data[7:0] = working.vtx_count;
+        5'd11: read_data[8:0] = {working.veto, working.vtx_count};
         default: read_data[9:0] = working.thr[thr_index];
       endcase
     end
--- rtl/decision.sv
+++ rtl/decision.sv
@@ -88,19 +88,25 @@
   logic        parity;
   logic        word_cfg_sel;
   logic [7:0]  vtx_count;
+  logic        veto;
+  logic        incomplete;
   logic [57:0] word_next;
 
   assign parity = first_xnum[0];
   assign word_cfg_sel = frame_cfg_sel[parity];
   assign vtx_count = word_cfg_sel ? cfg1.vtx_count : cfg0.vtx_count;
+  assign veto = word_cfg_sel ? cfg1.veto : cfg0.veto;
+
+  // a crossing with incomplete sums or pair tests stays silent under veto
+  assign incomplete = frame_ferr[parity] || hold_west_miss[parity] || hold_east_miss[parity] || first_overflow;
 
   always_comb begin
     word_next = '0;
     word_next[7:0] = first_xnum;
-    word_next[15:8] = hold_fire[parity];
+    word_next[15:8] = (veto && incomplete) ? 8'd0 : hold_fire[parity];
     word_next[25:16] = hold_max[parity];
     word_next[33:26] = first_pass;
-    word_next[34] = first_pass >= vtx_count;
+    word_next[34] = !(veto && incomplete) && first_pass >= vtx_count;
     word_next[35] = frame_ferr[parity];
     word_next[36] = hold_west_miss[parity];
     word_next[37] = hold_east_miss[parity];
