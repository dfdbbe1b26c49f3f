ID value with the lp revision's byte
--- rtl/apb_regs.sv
+++ rtl/apb_regs.sv
@@ -29,7 +29,7 @@
   localparam logic [9:0] ADDR_STAT_ERRORS = 10'h003;
   localparam logic [9:0] ADDR_CFG_FIRST = 10'h004;
   localparam logic [9:0] ADDR_CFG_LAST = 10'h017;
-  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), ID_REVISION};
+  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h03};
 
   typedef enum logic [1:0] {
     HS_IDLE,
