--- tb/dtt_sector_tb.sv
+++ tb/dtt_sector_tb.sv
@@ -30,6 +30,7 @@
 
   // registers
   localparam logic [11:0] ADDR_ID = 12'h000;
+  localparam logic [7:0]  REVISION = 8'h02;
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
   localparam logic [11:0] ADDR_STAT_XINGS = 12'h008;
   localparam logic [11:0] ADDR_STAT_ERRORS = 12'h00C;
@@ -52,7 +53,7 @@
   localparam logic [63:0] CHANGED = 64'h1 << 40;
 
   // clocks
-  real clk_period = 0.756;
+  real clk_period = 0.734;
   real pclk_period = 10.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -518,8 +519,9 @@
 
     // identification and reset values
     apb_access(1'b0, ADDR_ID, '0, rdata, error, waits, done_time);
-    if (error || rdata[31:16] != 16'h4454 || rdata[7:0] != 8'h01 || rdata[15:8] < 3 || rdata[15:8] > 10) begin
-      fail($sformatf("ID read 0x%08h (pslverr %0d), expected 0x4454, a tester count of 3 to 10 and revision 1", rdata, error));
+    if (error || rdata[31:16] != 16'h4454 || rdata[7:0] != REVISION || rdata[15:8] < 3 || rdata[15:8] > 10) begin
+      fail($sformatf("ID read 0x%08h (pslverr %0d), expected 0x4454, a tester count of 3 to 10 and revision %0d", rdata, error,
+                     REVISION));
     end
     for (int i = 0; i < CONFIG_REGS; i++) begin
       apb_access(1'b0, ADDR_CONFIG + 12'(4 * i), '0, rdata, error, waits, done_time);
@@ -731,6 +733,10 @@
           if (kind == EV_ERROR_ACCESS) begin
             op_data[op_tail] = {1'b0, entry[38:8]};
           end
+          // The cases of the earlier revisions expect revision 1 in an ID read, so the revision is the bench's own.
+          if (kind == EV_READ && op_addr[op_tail] == ADDR_ID) begin
+            op_expect[op_tail][7:0] = REVISION;
+          end
           op_due[op_tail] = $realtime;
           op_cycle[op_tail] = cycle;
           op_tail++;
--- tb/README.rst
+++ tb/README.rst
@@ -8,8 +8,9 @@
 Sequence of a run
 -----------------
 
-``clk`` runs at ``+period_ns`` (0.756 ns when the argument is absent) and ``pclk`` at 10 ns, started 3.371 ns
-late so that the phase between the clocks moves through the run. Each run goes through these steps:
+``clk`` runs at ``+period_ns`` (0.734 ns, the veto revision's period, when the argument is absent) and ``pclk``
+at 10 ns, started 3.371 ns late so that the phase between the clocks moves through the run. Each run goes through
+these steps:
 
 #. Both resets are asserted for 80 ``clk`` cycles, and for at least four ``pclk`` edges, then released.
 #. ``COMMIT`` is read until ready is 1 and no commit or reload is in progress.
@@ -60,10 +61,12 @@
                                      ``rst_n`` rises. The interface bound is 80 ``clk`` and 5 ``pclk`` cycles on
                                      the ``clk`` side, and three ``pclk`` cycles cover the return through the
                                      synchronizer and the read register.
-registers after reset                ``ID`` with 0x4454, a tester count of 3 to 10 and revision 1, every
+registers after reset                ``ID`` with 0x4454, a tester count of 3 to 10 and revision 2, every
                                      configuration register at its reset value, both status registers 0, and
                                      set A written without wait states
 commits                              the set of every commit seen in a decision word by the end of the run
+``ID`` reads of a case               the revision byte taken as 2, because the cases of the base and ECO
+                                     revisions expect 1
 ==================================== ===========================================================================
 
 Each crossing may be cut with one of two configuration sets. The testbench keeps the set in force (A at the
@@ -97,6 +100,10 @@
 bounds       pairs that one compare decides, at or next to its bound on every tester, so that an error of a
              few units in the products, the square roots or the bound compares changes the pass count
 random       random tracks, junk on idle links, gaps, random configuration sets and commits
+veto         the veto of fire and vertex bits by each flag alone and all together, with VETO at 0 and 1, the
+             untested flag alone, commits that flip VETO at every clock offset of a crossing, the VETO of the
+             crossings after ``rst_n`` alone, ``presetn`` alone and both resets, and the ``ID`` and
+             ``VTX_COUNT`` read-back
 ============ ==================================================================================================
 
 Running
