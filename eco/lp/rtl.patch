--- rtl/hist_ram.sv
+++ rtl/hist_ram.sv
@@ -1,5 +1,6 @@
 module hist_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [4:0]  rd_addr,
   output logic [39:0] rd_data,
@@ -9,6 +10,23 @@
 );
 
   logic [45:0] read_word;
+  logic        read_clk;
+  logic        write_clk;
+
+  // port clocks
+  port_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (rd_en),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  port_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
 
   fakeregfile_32x46 u_ram (
     .rdata_out (read_word),
@@ -18,8 +36,8 @@
     .waddr_in  (wr_addr),
     .wen_in    (wr_en),
     .wmask_in  ({46{1'b1}}),
-    .rclk      (clk),
-    .wclk      (clk)
+    .rclk      (read_clk),
+    .wclk      (write_clk)
   );
 
   assign rd_data = read_word[39:0];
--- rtl/hist_update.sv
+++ rtl/hist_update.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_sync_n,
+  input  logic        scan_en,
 
   input  logic        upd_valid,
   input  logic        upd_bank,
@@ -73,6 +74,7 @@
 
   hist_ram u_ram_b0_even (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (even_rd_en[0]),
     .rd_addr (rd_addr[0]),
     .rd_data (even_rd_data[0]),
@@ -83,6 +85,7 @@
 
   hist_ram u_ram_b0_odd (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (odd_rd_en[0]),
     .rd_addr (rd_addr[0]),
     .rd_data (odd_rd_data[0]),
@@ -93,6 +96,7 @@
 
   hist_ram u_ram_b1_even (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (even_rd_en[1]),
     .rd_addr (rd_addr[1]),
     .rd_data (even_rd_data[1]),
@@ -103,6 +107,7 @@
 
   hist_ram u_ram_b1_odd (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (odd_rd_en[1]),
     .rd_addr (rd_addr[1]),
     .rd_data (odd_rd_data[1]),
--- rtl/pair_array.sv
+++ rtl/pair_array.sv
@@ -87,6 +87,7 @@
   // track stores, one per candidate number mod 4
   track_ram u_store0 (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (store_rd_en[0]),
     .rd_addr (store_rd_addr[0]),
     .rd_data (store_rd_data[0]),
@@ -97,6 +98,7 @@
 
   track_ram u_store1 (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (store_rd_en[1]),
     .rd_addr (store_rd_addr[1]),
     .rd_data (store_rd_data[1]),
@@ -107,6 +109,7 @@
 
   track_ram u_store2 (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (store_rd_en[2]),
     .rd_addr (store_rd_addr[2]),
     .rd_data (store_rd_data[2]),
@@ -117,6 +120,7 @@
 
   track_ram u_store3 (
     .clk     (clk),
+    .scan_en (scan_en),
     .rd_en   (store_rd_en[3]),
     .rd_addr (store_rd_addr[3]),
     .rd_data (store_rd_data[3]),
--- rtl/pair_ring.sv
+++ rtl/pair_ring.sv
@@ -34,6 +34,7 @@
   logic [POSITIONS-1:0][59:0] shadow;
   logic [POSITIONS-1:0][59:0] rotated_data;
   logic [POSITIONS-1:0]       rotated_valid;
+  logic [POSITIONS-1:0]       ring_load;
 
   // staging buffer, filled as the lanes write the first 2T candidates
   // Bit 11 of L and U is always 0, because both roots are below 2048, and is not held.
@@ -76,6 +77,7 @@
     for (int p = 0; p < POSITIONS; p++) begin
       int column;
       column = p < TESTERS ? p : POSITIONS - 1 - p;
+      ring_load[p] = load_stage[column] || load_shadow[column] || rotate[column];
       if (load_stage[column]) begin
         next_data[p] = {1'b0, staging[p][57:47], 1'b0, staging[p][46:0]};
         next_valid[p] = load_mask[p];
@@ -92,8 +94,14 @@
     end
   end
 
+  // The hold branch of next_data is repeated as an enable per position, so that synthesis can gate the ring's
+  // clock. The testers still read next_data as it was.
   always_ff @(posedge clk) begin
-    ring_data <= next_data;
+    for (int p = 0; p < POSITIONS; p++) begin
+      if (ring_load[p]) begin
+        ring_data[p] <= next_data[p];
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
--- rtl/port_clock_gate.sv
+++ rtl/port_clock_gate.sv
@@ -0,0 +1,16 @@
+module port_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // x4 drive, because an x1 gate leaves a register-file clock pin (25 fF) over its 227 ps slew limit at SS
+  ICGx4_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- rtl/track_ram.sv
+++ rtl/track_ram.sv
@@ -1,5 +1,6 @@
 module track_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [5:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -10,6 +11,23 @@
 
   logic [63:0] read_word;
   logic        read_pending;
+  logic        read_clk;
+  logic        write_clk;
+
+  // port clocks
+  port_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (rd_en),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  port_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
 
   fakeregfile_64x64 u_ram (
     .rdata_out (read_word),
@@ -19,8 +37,8 @@
     .waddr_in  (wr_addr),
     .wen_in    (wr_en),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
-    .wclk      (clk)
+    .rclk      (read_clk),
+    .wclk      (write_clk)
   );
 
   // read data is registered here because the macro output arrives 218 ps into the cycle
--- rtl/trk_lane.sv
+++ rtl/trk_lane.sv
@@ -276,6 +276,7 @@
   hist_update u_hist (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
+    .scan_en    (scan_en),
     .upd_valid  (upd_valid),
     .upd_bank   (upd_bank),
     .upd_bin    (upd_bin),
