module cfg_sync
  import dtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        apb_rst_sync_n,

  // handshake with the pclk domain
  input  logic        commit_req,
  input  cfg_t        committed,
  output logic        commit_ack,
  output logic        cfg_loaded,
  output logic        cfg_busy,
  output logic [63:0] stat_snapshot,

  // configuration copies
  output cfg_t        cfg0,
  output cfg_t        cfg1,
  output logic        cfg_active,
  output logic        cfg_changed,

  // crossings in flight
  input  logic        frame_open,
  input  logic        frame_cfg_sel,
  input  logic        dec_done,
  input  logic        dec_cfg_sel,

  input  logic [63:0] stat_counters
);

  logic       req_sync;
  logic       req_served;
  logic       ack_pending;
  logic [2:0] in_flight [2];
  logic       capture;
  logic       old_copy;
  logic       drained;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (commit_req),
    .q     (req_sync)
  );

  // the copy not in use is free once its last crossing has left
  assign capture = req_sync && !req_served && in_flight[!cfg_active] == 3'd0;
  assign cfg_changed = capture;

  // a crossing opened with the old copy in the last clock is not yet counted
  assign old_copy = !cfg_active;
  assign drained = in_flight[old_copy] == 3'd0 && !(frame_open && frame_cfg_sel == old_copy);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_served <= 1'b0;
      cfg_active <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      if (capture) begin
        req_served <= 1'b1;
        cfg_active <= !cfg_active;
        cfg_loaded <= 1'b1;
      end else if (!req_sync) begin
        req_served <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture && cfg_active) begin
      cfg0 <= committed;
    end
    if (capture && !cfg_active) begin
      cfg1 <= committed;
    end
  end

  // acknowledge, which an apb reset returns to idle without undoing a capture
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !apb_rst_sync_n) begin
      ack_pending <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (capture) begin
        ack_pending <= 1'b1;
      end else if (ack_pending && drained) begin
        ack_pending <= 1'b0;
      end

      if (ack_pending && drained && req_sync) begin
        commit_ack <= 1'b1;
      end else if (!req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // the apb side starts no commit while a handshake is open here or old crossings drain after an interrupted one
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= ack_pending || in_flight[!cfg_active] != 3'd0;
    end
  end

  // The snapshot has no reset, so that rst_n never changes it while the pclk
  // side may be loading it.
  always_ff @(posedge clk) begin
    if (ack_pending && drained && req_sync) begin
      stat_snapshot <= stat_counters;
    end
  end

  // crossings in flight per copy, from frame start to decision word
  for (genvar c = 0; c < 2; c++) begin : g_count
    logic opened;
    logic closed;

    assign opened = frame_open && frame_cfg_sel == c[0];
    assign closed = dec_done && dec_cfg_sel == c[0];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        in_flight[c] <= '0;
      end else if (opened && !closed) begin
        in_flight[c] <= in_flight[c] + 3'd1;
      end else if (closed && !opened) begin
        in_flight[c] <= in_flight[c] - 3'd1;
      end
    end
  end

endmodule
