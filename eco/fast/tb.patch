--- tb/dtt_sector_tb.sv
+++ tb/dtt_sector_tb.sv
@@ -10,6 +10,9 @@
   localparam int WATCHDOG_CYCLES = 4000;
   localparam int RESET_CYCLES = 80;
   localparam int POLL_LIMIT = 400;
+  localparam int FRAME_MIN = 33;
+  localparam int FRAME_MAX = 35;
+  localparam int LATENCY_LIMIT = 53;
 
   // outputs matched against the crossing list
   localparam int EAST_OUT = 0;
@@ -30,7 +33,7 @@
 
   // registers
   localparam logic [11:0] ADDR_ID = 12'h000;
-  localparam logic [7:0]  REVISION = 8'h03;
+  localparam logic [7:0]  REVISION = 8'h04;
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
   localparam logic [11:0] ADDR_STAT_XINGS = 12'h008;
   localparam logic [11:0] ADDR_STAT_ERRORS = 12'h00C;
@@ -53,7 +56,7 @@
   localparam logic [63:0] CHANGED = 64'h1 << 40;
 
   // clocks
-  real clk_period = 0.734;
+  real clk_period = 0.712;
   real pclk_period = 10.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -406,6 +409,14 @@
       end
     end
 
+    // a slot lasts as long as the next frame, or FRAME_MAX clocks without one
+    for (int i = 0; i < crossings; i++) begin
+      if (int'(timing[i][7:0]) < FRAME_MIN || int'(timing[i][7:0]) > FRAME_MAX) begin
+        fail($sformatf("timing.hex line %0d gives a slot of %0d clocks", i, timing[i][7:0]));
+        return;
+      end
+    end
+
     // a crossing whose decision is lost to rst_n still sends its halo words
     for (int i = 0; i < crossings; i++) begin
       decision_lost[i] = timing[i][8];
@@ -667,6 +678,10 @@
         if (cycle - frame_end(index) > max_latency) begin
           max_latency = cycle - frame_end(index);
         end
+        if (cycle - frame_end(index) > LATENCY_LIMIT) begin
+          fail($sformatf("%s dec_valid %0d clocks after E, above the limit of %0d", crossing_name(index),
+                         cycle - frame_end(index), LATENCY_LIMIT));
+        end
         if (index >= 1 && (min_pair_tests < 0 || int'(data[57:49]) < min_pair_tests)) begin
           min_pair_tests = int'(data[57:49]);
         end
--- tb/README.rst
+++ tb/README.rst
@@ -8,7 +8,7 @@
 Sequence of a run
 -----------------
 
-``clk`` runs at ``+period_ns`` (0.734 ns, the veto revision's period, when the argument is absent) and ``pclk``
+``clk`` runs at ``+period_ns`` (0.712 ns, the fast revision's period, when the argument is absent) and ``pclk``
 at 10 ns, started 3.371 ns late so that the phase between the clocks moves through the run. Each run goes through
 these steps:
 
@@ -43,8 +43,8 @@
 ==================================== ===========================================================================
 Check                                Rule
 ==================================== ===========================================================================
-decision word                        ``dec_valid`` exactly at E+16+S and the word as expected for its crossing,
-                                     under the configuration rule below
+decision word                        ``dec_valid`` exactly at E+16+S, at most 53 clocks after E, and the word as
+                                     expected for its crossing, under the configuration rule below
 halo outputs                         ``halo_e_out_valid`` at E+9 and ``halo_w_out_valid`` at E+10, with data of
                                      the set that the crossing's decision word shows
 lost decision words                  halo outputs as above, data of the set in force or the set due, no
@@ -61,11 +61,12 @@
                                      ``rst_n`` rises. The interface bound is 80 ``clk`` and 5 ``pclk`` cycles on
                                      the ``clk`` side, and three ``pclk`` cycles cover the return through the
                                      synchronizer and the read register.
-registers after reset                ``ID`` with 0x4454, a tester count of 3 to 10 and revision 3, every
+registers after reset                ``ID`` with 0x4454, a tester count of 3 to 10 and revision 4, every
                                      configuration register at its reset value, both status registers 0, and
                                      set A written without wait states
 commits                              the set of every commit seen in a decision word by the end of the run
-``ID`` reads of a case               the revision byte taken as 3, because the cases of the base and ECO
+slots of a case                      every slot in ``timing.hex`` 33 to 35 clocks long
+``ID`` reads of a case               the revision byte taken as 4, because the cases of the base and ECO
                                      revisions expect 1
 ==================================== ===========================================================================
 
@@ -109,6 +110,14 @@
              flag, with VETO at 0 and 1 and the pass count one below, at and above ``VTX_COUNT``, a full store
              of 64 candidates against an overflow of 65, and the commits, resets and read-back of the ``veto``
              run
+fast_framing frames of 33, 34 and 35 clocks in every order, a start ignored in each clock from the 2nd to
+             the 33rd, the timeout in the 36th clock, early and missing starts in a 35-clock schedule, frames
+             that open in the clock of a decision word, the ``ID`` read (revision 4) and the status registers
+fast_reset   each reset alone and both together at minimum length in a random clock of 35-clock traffic,
+             a start with a word on every link in the first clock after ``rst_n``, an APB access in the first
+             cycle after every reset, resets in a commit handshake and ``rst_n`` asserted again as the
+             ``pclk`` domain leaves reset
+workload35   the workload in frames of 35 clocks (350 tests, decision at E+51), from ``eco/fast/cases.py``
 ============ ==================================================================================================
 
 Running
