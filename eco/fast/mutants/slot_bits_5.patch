slot counter one bit narrow
--- rtl/pair_seq.sv
+++ rtl/pair_seq.sv
@@ -35,7 +35,7 @@
   localparam int TASKS = 6;
   localparam int LATER = TASKS - 1;
   localparam int SLOT_MAX = dtt_pkg::FRAME_MAX;
-  localparam int SLOT_BITS = $clog2(SLOT_MAX);
+  localparam int SLOT_BITS = $clog2(SLOT_MAX) - 1;
   localparam int CIRCLE_LENGTH = 2 * TESTERS - 1;
   localparam int CROSS_LENGTH = TESTERS;
   localparam int START_DELAY = 5;
