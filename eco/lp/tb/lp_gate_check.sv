module lp_port_check (
  input logic clk,
  input logic rd_en,
  input logic wr_en,
  input logic read_clk,
  input logic write_clk
);

  localparam int REPORTS = 4;

  logic        scan_en;
  logic        read_due;
  logic        write_due;
  int unsigned read_edges;
  int unsigned write_edges;
  int unsigned read_seen;
  int unsigned write_seen;
  int unsigned clocks;
  int unsigned errors;

  // The block's own scan_en is taken, not the port of the register file, so that a lost connection on the way
  // down shows too.
  assign scan_en = dtt_sector.scan_en;

  always @(posedge read_clk) begin
    read_edges++;
  end

  always @(posedge write_clk) begin
    write_edges++;
  end

  // enables as the gate latched them, before the edge
  always @(posedge clk) begin
    read_due = rd_en || scan_en;
    write_due = wr_en || scan_en;
  end

  // every port clock has settled half a period after the edge
  always @(negedge clk) begin
    clocks++;
    if (!$isunknown(read_due) && read_edges - read_seen != 32'(read_due)) begin
      report("read", read_due, read_edges - read_seen);
    end
    if (!$isunknown(write_due) && write_edges - write_seen != 32'(write_due)) begin
      report("write", write_due, write_edges - write_seen);
    end
    read_seen = read_edges;
    write_seen = write_edges;
  end

  task automatic report(string port, logic due, int unsigned edges);
    errors++;
    if (errors <= REPORTS) begin
      $display("GATE ERROR at %0.3f ns in %m: %s enable %0d with scan_en %0d, %0d port edges", $realtime, port,
               port == "read" ? rd_en : wr_en, scan_en, edges);
    end
  endtask

  final begin
    $display("GATE CHECK %m: %0d clocks, %0d read edges, %0d write edges, %0d errors", clocks, read_edges,
             write_edges, errors);
  end

endmodule

module lp_ring_check #(
  parameter int TESTERS = 10,
  parameter int POSITIONS = 2 * TESTERS
) (
  input logic                 clk,
  input logic [TESTERS-1:0]   load_stage,
  input logic [TESTERS-1:0]   load_shadow,
  input logic [TESTERS-1:0]   rotate,
  input logic [POSITIONS-1:0] ring_load
);

  localparam int REPORTS = 4;

  int unsigned clocks;
  int unsigned loads;
  int unsigned errors;

  // a position loads in exactly the clocks in which its column loads a task or rotates
  always @(posedge clk) begin
    clocks++;
    for (int p = 0; p < POSITIONS; p++) begin
      int   column;
      logic due;
      column = p < TESTERS ? p : POSITIONS - 1 - p;
      due = load_stage[column] || load_shadow[column] || rotate[column];
      if (ring_load[p] === 1'b1) begin
        loads++;
      end
      if (!$isunknown(due) && ring_load[p] !== due) begin
        errors++;
        if (errors <= REPORTS) begin
          $display("GATE ERROR at %0.3f ns in %m: position %0d enable %b, load or move %b", $realtime, p,
                   ring_load[p], due);
        end
      end
    end
  end

  final begin
    $display("GATE CHECK %m: %0d clocks, %0d position loads, %0d errors", clocks, loads, errors);
  end

endmodule

module lp_idle_check (
  input logic clk,
  input logic enable
);

  localparam int REPORTS = 4;

  logic        idle;
  int unsigned idle_clocks;
  int unsigned errors;

  // A block that has opened no frame since its reset has nothing to clock, so every unit gate must be closed
  // from the release of the synchronized reset until the first open frame.
  always @(posedge clk) begin
    if (dtt_sector.rst_sync_n !== 1'b1) begin
      idle = 1'b1;
    end else begin
      if (dtt_sector.frame_open !== 1'b0) begin
        idle = 1'b0;
      end
      if (idle) begin
        idle_clocks++;
        if (enable !== 1'b0) begin
          errors++;
          if (errors <= REPORTS) begin
            $display("GATE ERROR at %0.3f ns in %m: enable %b in an idle clock", $realtime, enable);
          end
        end
      end
    end
  end

  final begin
    $display("GATE CHECK %m: %0d idle clocks, %0d errors", idle_clocks, errors);
  end

endmodule

bind hist_ram lp_port_check u_port_check (
  .clk       (clk),
  .rd_en     (rd_en),
  .wr_en     (wr_en),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);

bind track_ram lp_port_check u_port_check (
  .clk       (clk),
  .rd_en     (rd_en),
  .wr_en     (wr_en),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);

bind pair_ring lp_ring_check #(
  .TESTERS   (TESTERS),
  .POSITIONS (POSITIONS)
) u_ring_check (
  .clk         (clk),
  .load_stage  (load_stage),
  .load_shadow (load_shadow),
  .rotate      (rotate),
  .ring_load   (ring_load)
);

bind clock_gate lp_idle_check u_idle_check (
  .clk    (clk),
  .enable (enable)
);
