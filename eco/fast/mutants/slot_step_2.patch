slot counted in steps of 2
--- rtl/pair_seq.sv
+++ rtl/pair_seq.sv
@@ -282,7 +282,7 @@
       read_active_next = 1'b0;
       pending_next = '0;
     end else begin
-      slot_count_next = slot_count + 1'b1;
+      slot_count_next = slot_count + 2'd2;
 
       if (read_active && read_index == READ_BITS'(READS - 1)) begin
         read_active_next = 1'b0;
