module frame_ctrl
  import dtt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,

  input  logic             trk_bx_start,

  input  logic             cfg_loaded,
  input  logic             cfg_active,
  input  logic             cfg_changed,

  output logic             slot_live,
  output logic [7:0]       slot_xnum,
  output logic             slot_cfg_sel,
  output logic [LANES-1:0] lane_cfg_sel,
  output logic             frame_open,

  output logic             cand_slot_live,
  output logic             cand_first,
  output logic [7:0]       cand_xnum,

  output logic             xend,
  output logic [7:0]       xend_xnum,
  output logic             xend_cfg_sel,
  output logic             xend_ferr,
  output logic             xend_cfgchg
);

  localparam int CAND_DELAY = 5;

  logic       open_q;
  logic [5:0] length_q;
  logic [7:0] next_xnum_q;
  logic       ferr_q;
  logic       cfgchg_q;
  logic       changed_pending_q;

  logic       in_window;
  logic       at_timeout;
  logic       in_middle;
  logic       accept;
  logic       timeout;
  logic       ignored;
  logic       open_next;

  // position of the open frame
  assign in_window = open_q && (length_q == 6'd33 || length_q == 6'd34);
  assign at_timeout = open_q && length_q == 6'd34;
  assign in_middle = open_q && length_q < 6'd33;

  // start handling in the clock of the start
  // trk_bx_start comes late in the clock and only selects between next states formed from registers.
  // A start in the timeout clock is always accepted, so without one the frame closes there.
  assign accept = trk_bx_start && ((!open_q && cfg_loaded) || in_window);
  assign timeout = at_timeout && !trk_bx_start;
  assign ignored = trk_bx_start && in_middle;
  assign open_next = accept || (open_q && !at_timeout);

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      open_q <= 1'b0;
      length_q <= '0;
      next_xnum_q <= '0;
      ferr_q <= 1'b0;
      cfgchg_q <= 1'b0;
      slot_live <= 1'b0;
      slot_xnum <= '0;
      slot_cfg_sel <= 1'b0;
      lane_cfg_sel <= '0;
      frame_open <= 1'b0;
    end else begin
      open_q <= open_next;
      frame_open <= accept;
      slot_live <= open_next;

      if (accept) begin
        length_q <= 6'd1;
      end else if (open_q && !at_timeout) begin
        length_q <= length_q + 6'd1;
      end else begin
        length_q <= '0;
      end

      // the count steps one clock after the start, which is early enough as starts are 33 clocks apart
      if (frame_open) begin
        next_xnum_q <= next_xnum_q + 8'd1;
      end

      if (accept) begin
        slot_xnum <= next_xnum_q;
        slot_cfg_sel <= cfg_active;
        // a copy for each lane, where the select picks the constants of the first stage
        lane_cfg_sel <= {LANES{cfg_active}};
        cfgchg_q <= changed_pending_q;
        ferr_q <= 1'b0;
      end else if (ignored) begin
        ferr_q <= 1'b1;
      end
    end
  end

  // a captured set marks the next frame to open, which is the one after a start in the same clock
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      changed_pending_q <= 1'b0;
    end else if (cfg_changed) begin
      changed_pending_q <= 1'b1;
    end else if (accept) begin
      changed_pending_q <= 1'b0;
    end
  end

  // end of crossing, one clock after its last slot
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      xend <= 1'b0;
      xend_xnum <= '0;
      xend_cfg_sel <= 1'b0;
      xend_ferr <= 1'b0;
      xend_cfgchg <= 1'b0;
    end else begin
      xend <= open_q && (accept || timeout);
      xend_xnum <= slot_xnum;
      xend_cfg_sel <= slot_cfg_sel;
      xend_ferr <= ferr_q || timeout;
      xend_cfgchg <= cfgchg_q;
    end
  end

  // slot tags for the candidate stage
  logic [CAND_DELAY-1:0]      live_pipe;
  logic [CAND_DELAY-1:0]      first_pipe;
  logic [CAND_DELAY-1:0][7:0] xnum_pipe;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      live_pipe <= '0;
      first_pipe <= '0;
      xnum_pipe <= '0;
    end else begin
      live_pipe <= {live_pipe[CAND_DELAY-2:0], slot_live};
      first_pipe <= {first_pipe[CAND_DELAY-2:0], frame_open};
      xnum_pipe <= {xnum_pipe[CAND_DELAY-2:0], slot_xnum};
    end
  end

  assign cand_slot_live = live_pipe[CAND_DELAY-1];
  assign cand_first = first_pipe[CAND_DELAY-1];
  assign cand_xnum = xnum_pipe[CAND_DELAY-1];

endmodule
