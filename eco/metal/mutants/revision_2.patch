ID keeps revision 2
--- rtl/apb_regs.sv
+++ rtl/apb_regs.sv
@@ -32,5 +32,5 @@
   localparam logic [9:0] ADDR_CFG_FIRST = 10'h004;
   localparam logic [9:0] ADDR_CFG_LAST = 10'h017;
-  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h03};
+  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h02};
 
   typedef enum logic [1:0] {
