--- rtl/apb_regs.sv
+++ rtl/apb_regs.sv
@@ -31,7 +31,7 @@
   localparam logic [9:0] ADDR_STAT_ERRORS = 10'h003;
   localparam logic [9:0] ADDR_CFG_FIRST = 10'h004;
   localparam logic [9:0] ADDR_CFG_LAST = 10'h017;
-  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h03};
+  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), ID_REVISION};
 
   typedef enum logic [1:0] {
     HS_IDLE,
--- rtl/dtt_pkg.sv
+++ rtl/dtt_pkg.sv
@@ -9,7 +9,11 @@
 
   // frame lengths
   parameter int FRAME_MIN = 33;
-  parameter int FRAME_MAX = 34;
+  parameter int FRAME_MAX = 35;
+
+  // ID revision
+  // A build with 34-clock frames reads as the lp revision.
+  parameter logic [7:0] ID_REVISION = FRAME_MAX > 34 ? 8'h04 : 8'h03;
 
   // track word fields
   parameter int W_RINV_LSB = 0;
--- rtl/frame_ctrl.sv
+++ rtl/frame_ctrl.sv
@@ -28,9 +28,10 @@
 );
 
   localparam int CAND_DELAY = 5;
+  localparam int LENGTH_BITS = $clog2(FRAME_MAX + 1);
 
   logic       open_q;
-  logic [5:0] length_q;
+  logic [LENGTH_BITS-1:0] length_q;
   logic [7:0] next_xnum_q;
   logic       ferr_q;
   logic       cfgchg_q;
@@ -45,9 +46,9 @@
   logic       open_next;
 
   // position of the open frame
-  assign in_window = open_q && (length_q == 6'd33 || length_q == 6'd34);
-  assign at_timeout = open_q && length_q == 6'd34;
-  assign in_middle = open_q && length_q < 6'd33;
+  assign in_window = open_q && length_q >= LENGTH_BITS'(FRAME_MIN) && length_q <= LENGTH_BITS'(FRAME_MAX);
+  assign at_timeout = open_q && length_q == LENGTH_BITS'(FRAME_MAX);
+  assign in_middle = open_q && length_q < LENGTH_BITS'(FRAME_MIN);
 
   // start handling in the clock of the start
   // trk_bx_start comes late in the clock and only selects between next states formed from registers.
@@ -76,9 +77,9 @@
       slot_live <= open_next;
 
       if (accept) begin
-        length_q <= 6'd1;
+        length_q <= LENGTH_BITS'(1);
       end else if (open_q && !at_timeout) begin
-        length_q <= length_q + 6'd1;
+        length_q <= length_q + 1'b1;
       end else begin
         length_q <= '0;
       end
--- rtl/pair_count.sv
+++ rtl/pair_count.sv
@@ -25,6 +25,11 @@
 
   localparam int TESTER_DEPTH = 4;
 
+  // pair_untested takes 32 or more candidates as more pairs than a slot can test
+  if (dtt_pkg::FRAME_MAX * TESTERS >= 32 * 31 / 2) begin : g_slot_fits
+    $error("pair_count: a slot of %0d clocks can test the pairs of 32 candidates", dtt_pkg::FRAME_MAX);
+  end
+
   logic [3:0]              tests_now;
   logic [8:0]              test_base;
   logic [8:0]              test_total;
--- rtl/pair_seq.sv
+++ rtl/pair_seq.sv
@@ -35,6 +35,7 @@
   localparam int TASKS = 6;
   localparam int LATER = TASKS - 1;
   localparam int SLOT_MAX = dtt_pkg::FRAME_MAX;
+  localparam int SLOT_BITS = $clog2(SLOT_MAX);
   localparam int CIRCLE_LENGTH = 2 * TESTERS - 1;
   localparam int CROSS_LENGTH = TESTERS;
   localparam int START_DELAY = 5;
@@ -155,7 +156,7 @@
   logic                   start;
 
   logic                 slot_active;
-  logic [5:0]           slot_count;
+  logic [SLOT_BITS-1:0] slot_count;
   logic                 run_valid;
   logic                 run_circle;
   logic [4:0]           run_left;
@@ -177,7 +178,7 @@
   logic               pop_now;
 
   logic                 slot_active_next;
-  logic [5:0]           slot_count_next;
+  logic [SLOT_BITS-1:0] slot_count_next;
   logic                 run_valid_next;
   logic                 run_circle_next;
   logic [4:0]           run_left_next;
@@ -211,7 +212,7 @@
   end
 
   assign start = start_delay[START_DELAY-1];
-  assign cap_end = slot_active && slot_count == 6'(SLOT_MAX - 1);
+  assign cap_end = slot_active && slot_count == SLOT_BITS'(SLOT_MAX - 1);
 
   // tasks between full groups first, then the rest, each part in canonical order
   // circle(G0,G1) is never pending because it always runs first, from the staging buffer.
@@ -281,7 +282,7 @@
       read_active_next = 1'b0;
       pending_next = '0;
     end else begin
-      slot_count_next = slot_count + 6'd1;
+      slot_count_next = slot_count + 1'b1;
 
       if (read_active && read_index == READ_BITS'(READS - 1)) begin
         read_active_next = 1'b0;
@@ -361,7 +362,7 @@
 
   // ring moves for the end of the next clock
   // Each column of the ring gets its own copy of the moves, because every copy selects 120 bits.
-  assign ring_busy_next = !start_delay[START_DELAY-2] && slot_active_next && slot_count_next != 6'(SLOT_MAX - 1) && run_valid_next;
+  assign ring_busy_next = !start_delay[START_DELAY-2] && slot_active_next && slot_count_next != SLOT_BITS'(SLOT_MAX - 1) && run_valid_next;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -23,6 +23,8 @@
   localparam int HALF_BITS = WORD_BITS / 2;
 
   logic [1:0][BINS-1:0] touched;
+  logic [1:0]           touch_clear;
+  logic [1:0]           touch_mark;
 
   logic                 write_valid;
   logic                 write_bank;
@@ -167,15 +169,23 @@
   end
 
   // first-touch maps
+  // A bank loads as a whole word, so that it shares one clock gate rather than
+  // taking an enable for each bin.
+  always_comb begin
+    for (int k = 0; k < 2; k++) begin
+      touch_clear[k] = scan_snap && scan_bank == 1'(k);
+      touch_mark[k] = write_valid && write_bank == 1'(k);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       touched <= '0;
     end else begin
-      if (scan_snap) begin
-        touched[scan_bank] <= '0;
-      end
-      if (write_valid) begin
-        touched[write_bank][write_bin] <= 1'b1;
+      for (int k = 0; k < 2; k++) begin
+        if (touch_clear[k] || touch_mark[k]) begin
+          touched[k] <= (touched[k] & {BINS{!touch_clear[k]}}) | (BINS'(touch_mark[k]) << write_bin);
+        end
       end
     end
   end
