module touch_clear_top
  import dtt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         trk_bx_start,
  input  logic         cfg_loaded,
  input  logic         cfg_active,
  input  logic         cfg_changed,
  input  cfg_t         cfg0,
  input  cfg_t         cfg1,

  input  logic         link_valid,
  input  logic [95:0]  link_word,

  input  logic [LANES-1:1][39:0] other_even,
  input  logic [LANES-1:1][39:0] other_odd,
  input  logic         halo_w_in_valid,
  input  logic [111:0] halo_w_in_data,
  input  logic         halo_e_in_valid,
  input  logic [111:0] halo_e_in_data
);

  // framing
  logic             slot_live;
  logic [7:0]       slot_xnum;
  logic             slot_cfg_sel;
  logic [LANES-1:0] lane_cfg_sel;
  logic             frame_open;
  logic             cand_slot_live;
  logic             cand_first;
  logic [7:0]       cand_xnum;
  logic             xend;
  logic [7:0]       xend_xnum;
  logic             xend_cfg_sel;
  logic             xend_ferr;
  logic             xend_cfgchg;

  frame_ctrl u_frame (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .trk_bx_start   (trk_bx_start),
    .cfg_loaded     (cfg_loaded),
    .cfg_active     (cfg_active),
    .cfg_changed    (cfg_changed),
    .slot_live      (slot_live),
    .slot_xnum      (slot_xnum),
    .slot_cfg_sel   (slot_cfg_sel),
    .lane_cfg_sel   (lane_cfg_sel),
    .frame_open     (frame_open),
    .cand_slot_live (cand_slot_live),
    .cand_first     (cand_first),
    .cand_xnum      (cand_xnum),
    .xend           (xend),
    .xend_xnum      (xend_xnum),
    .xend_cfg_sel   (xend_cfg_sel),
    .xend_ferr      (xend_ferr),
    .xend_cfgchg    (xend_cfgchg)
  );

  // one lane, the others only feed scan data
  logic                   scan_rd;
  logic                   scan_bank;
  logic [4:0]             scan_addr;
  logic                   scan_snap;
  logic [LANES-1:0][39:0] scan_even;
  logic [LANES-1:0][39:0] scan_odd;
  logic                   cand_valid;
  logic [63:0]            cand_entry;

  assign scan_even[LANES-1:1] = other_even;
  assign scan_odd[LANES-1:1] = other_odd;

  trk_lane #(.LANE(0)) u_lane (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .link_valid   (link_valid),
    .link_word    (link_word),
    .slot_live    (slot_live),
    .slot_xnum    (slot_xnum),
    .slot_cfg_sel (lane_cfg_sel[0]),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .scan_rd      (scan_rd),
    .scan_bank    (scan_bank),
    .scan_addr    (scan_addr),
    .scan_snap    (scan_snap),
    .scan_even    (scan_even[0]),
    .scan_odd     (scan_odd[0]),
    .cand_valid   (cand_valid),
    .cand_entry   (cand_entry)
  );

  // read sequence
  logic         halo_w_out_valid;
  logic [111:0] halo_w_out_data;
  logic         halo_e_out_valid;
  logic [111:0] halo_e_out_data;
  logic         win_done;
  logic [7:0]   win_xnum;
  logic [7:0]   win_fire;
  logic [9:0]   win_max;
  logic         win_halo_w_miss;
  logic         win_halo_e_miss;

  hist_scan u_scan (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .xend             (xend),
    .xend_xnum        (xend_xnum),
    .xend_cfg_sel     (xend_cfg_sel),
    .cfg0             (cfg0),
    .cfg1             (cfg1),
    .scan_rd          (scan_rd),
    .scan_bank        (scan_bank),
    .scan_addr        (scan_addr),
    .scan_snap        (scan_snap),
    .scan_even        (scan_even),
    .scan_odd         (scan_odd),
    .halo_w_in_valid  (halo_w_in_valid),
    .halo_w_in_data   (halo_w_in_data),
    .halo_e_in_valid  (halo_e_in_valid),
    .halo_e_in_data   (halo_e_in_data),
    .halo_w_out_valid (halo_w_out_valid),
    .halo_w_out_data  (halo_w_out_data),
    .halo_e_out_valid (halo_e_out_valid),
    .halo_e_out_data  (halo_e_out_data),
    .win_done         (win_done),
    .win_xnum         (win_xnum),
    .win_fire         (win_fire),
    .win_max          (win_max),
    .win_halo_w_miss  (win_halo_w_miss),
    .win_halo_e_miss  (win_halo_e_miss)
  );

  // reset in the first clock
  // The clock is free, so the checks start after the first edge, at which
  // every register with a reset has taken it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_sync_n);
    end
  end

  // frame counter
  logic open;
  logic [5:0] length;
  logic [7:0] next_xnum;

  assign open = u_frame.open_q;
  assign length = u_frame.length_q;
  assign next_xnum = u_frame.next_xnum_q;

  // lane pipeline, one stage a clock from the slot to the write
  logic       valid_second;
  logic       bank_second;
  logic       upd_valid;
  logic       upd_bank;
  logic [4:0] live_pipe;
  logic       write_valid;
  logic       write_bank;

  assign valid_second = u_lane.valid_second;
  assign bank_second = u_lane.bank_second;
  assign upd_valid = u_lane.upd_valid;
  assign upd_bank = u_lane.upd_bank;
  assign live_pipe = u_lane.live_pipe;
  assign write_valid = u_lane.u_hist.write_valid;
  assign write_bank = u_lane.u_hist.write_bank;

  // scan start, one stage a clock from the crossing end to the snapshot
  logic start_wait;
  logic start;
  logic scan_xnum_bit;

  assign start_wait = u_scan.start_wait;
  assign start = u_scan.start;
  assign scan_xnum_bit = u_scan.scan_xnum[0];

  // maps of the lane
  logic [1:0][BINS-1:0] touched;
  logic [1:0]           touch_clear;
  logic [1:0]           touch_mark;
  logic [5:0]           write_bin;

  assign touched = u_lane.u_hist.touched;
  assign touch_clear = u_lane.u_hist.touch_clear;
  assign touch_mark = u_lane.u_hist.touch_mark;
  assign write_bin = u_lane.u_hist.write_bin;

  // map of the mutant
  // touch_clear, touch_mark and write_bin do not depend on the map, so they
  // are the same in the mutant, and only its load rule is copied here.
  logic [1:0][BINS-1:0] mutant_touched;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mutant_touched <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (touch_clear[k] || touch_mark[k]) begin
          mutant_touched[k] <= touch_clear[k] ? '0 : mutant_touched[k] | (BINS'(touch_mark[k]) << write_bin);
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      // framing
      frame_live: assert (slot_live == open);
      frame_length: assert (open ? length >= 6'd1 && length <= 6'(FRAME_MAX) : length == 6'd0);
      frame_first: assert (frame_open == (open && length == 6'd1));
      frame_next: assert (!frame_open || next_xnum == slot_xnum);
      frame_step: assert (!(open && length >= 6'd2) || next_xnum == slot_xnum + 8'd1);
      frame_end: assert (!xend || !open || length == 6'd1);

      // clock gates
      lane_gate_second: assert (!valid_second || live_pipe[0]);
      lane_gate_update: assert (!upd_valid || live_pipe[1]);
      scan_gate_snap: assert (!scan_snap || scan_rd);
      scan_start_alone: assert (!start_wait || !xend);

      // other bank for each stage
      bank_slot: assert (!(xend && slot_live) || slot_xnum[0] != xend_xnum[0]);
      bank_second_stage: assert (!(start_wait && valid_second) || bank_second != scan_xnum_bit);
      bank_update_stage: assert (!(start && upd_valid) || upd_bank != scan_xnum_bit);

      // no clear and mark of one bank in one clock
      clear_mark: assert (!(scan_snap && write_valid) || write_bank != scan_bank);
      clear_mark_map: assert ((touch_clear & touch_mark) == 2'b00);

      // the mutant's map follows the RTL's
      mutant_map: assert (mutant_touched == touched);
    end
  end

  // reach
  always_comb begin
    if (started) begin
      snap_seen: cover (scan_snap);
      snap_with_write: cover (scan_snap && write_valid);
      start_with_update: cover (start && upd_valid);
    end
  end

endmodule
