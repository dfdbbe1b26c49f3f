--- tb/dtt_sector_tb.sv
+++ tb/dtt_sector_tb.sv
@@ -30,7 +30,7 @@
 
   // registers
   localparam logic [11:0] ADDR_ID = 12'h000;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
   localparam logic [11:0] ADDR_STAT_XINGS = 12'h008;
   localparam logic [11:0] ADDR_STAT_ERRORS = 12'h00C;
--- tb/README.rst
+++ tb/README.rst
@@ -61,11 +61,11 @@
                                      ``rst_n`` rises. The interface bound is 80 ``clk`` and 5 ``pclk`` cycles on
                                      the ``clk`` side, and three ``pclk`` cycles cover the return through the
                                      synchronizer and the read register.
-registers after reset                ``ID`` with 0x4454, a tester count of 3 to 10 and revision 2, every
+registers after reset                ``ID`` with 0x4454, a tester count of 3 to 10 and revision 3, every
                                      configuration register at its reset value, both status registers 0, and
                                      set A written without wait states
 commits                              the set of every commit seen in a decision word by the end of the run
-``ID`` reads of a case               the revision byte taken as 2, because the cases of the base and ECO
+``ID`` reads of a case               the revision byte taken as 3, because the cases of the base and ECO
                                      revisions expect 1
 ==================================== ===========================================================================
 
@@ -104,6 +104,11 @@
              untested flag alone, commits that flip VETO at every clock offset of a crossing, the VETO of the
              crossings after ``rst_n`` alone, ``presetn`` alone and both resets, and the ``ID`` and
              ``VTX_COUNT`` read-back
+metal        the veto of the fire bits on frame error and either halo flag and of the vertex bit on frame
+             error and store overflow, for every combination of these flags with and without the untested
+             flag, with VETO at 0 and 1 and the pass count one below, at and above ``VTX_COUNT``, a full store
+             of 64 candidates against an overflow of 65, and the commits, resets and read-back of the ``veto``
+             run
 ============ ==================================================================================================
 
 Running
