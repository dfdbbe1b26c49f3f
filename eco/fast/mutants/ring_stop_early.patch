ring still before the 35th clock of a slot
--- rtl/pair_seq.sv
+++ rtl/pair_seq.sv
@@ -362,7 +362,7 @@
 
   // ring moves for the end of the next clock
   // Each column of the ring gets its own copy of the moves, because every copy selects 120 bits.
-  assign ring_busy_next = !start_delay[START_DELAY-2] && slot_active_next && slot_count_next != SLOT_BITS'(SLOT_MAX - 1) && run_valid_next;
+  assign ring_busy_next = !start_delay[START_DELAY-2] && slot_active_next && slot_count_next != SLOT_BITS'(SLOT_MAX - 2) && run_valid_next;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
