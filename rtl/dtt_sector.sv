module dtt_sector
  import dtt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // track links
  input  logic         trk_bx_start,
  input  logic         trk_l0_valid,
  input  logic [95:0]  trk_l0_word,
  input  logic         trk_l1_valid,
  input  logic [95:0]  trk_l1_word,
  input  logic         trk_l2_valid,
  input  logic [95:0]  trk_l2_word,
  input  logic         trk_l3_valid,
  input  logic [95:0]  trk_l3_word,

  // halo links
  input  logic         halo_w_in_valid,
  input  logic [111:0] halo_w_in_data,
  output logic         halo_w_out_valid,
  output logic [111:0] halo_w_out_data,
  input  logic         halo_e_in_valid,
  input  logic [111:0] halo_e_in_data,
  output logic         halo_e_out_valid,
  output logic [111:0] halo_e_out_data,

  // decision
  output logic         dec_valid,
  output logic [63:0]  dec_word,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets, each also synchronized into the other domain
  logic rst_sync_n;
  logic prst_sync_n;
  logic clk_rst_in_pclk_n;
  logic apb_rst_in_clk_n;

  reset_sync u_rst_clk (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_rst_pclk (
    .clk        (pclk),
    .arst_n     (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (prst_sync_n)
  );

  reset_sync u_rst_clk_to_pclk (
    .clk        (pclk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_in_pclk_n)
  );

  reset_sync u_rst_pclk_to_clk (
    .clk        (clk),
    .arst_n     (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_in_clk_n)
  );

  // both reset pins sampled in pclk, for the committed copy that only both clear
  logic prst_sampled_n;
  logic clk_rst_sampled_n;

  sync_2ff #(.WIDTH(2)) u_rst_sample_pclk (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({presetn, rst_n}),
    .q     ({prst_sampled_n, clk_rst_sampled_n})
  );

  // configuration
  cfg_t        committed;
  logic        commit_req;
  logic        commit_ack;
  logic        cfg_loaded;
  logic        cfg_busy;
  logic [63:0] stat_snapshot;
  logic [63:0] stat_counters;
  cfg_t        cfg0;
  cfg_t        cfg1;
  logic        cfg_active;
  logic        cfg_changed;

  apb_regs u_apb (
    .pclk              (pclk),
    .prst_sync_n       (prst_sync_n),
    .clk_rst_sync_n    (clk_rst_in_pclk_n),
    .prst_sampled_n    (prst_sampled_n),
    .clk_rst_sampled_n (clk_rst_sampled_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .commit_req        (commit_req),
    .committed         (committed),
    .commit_ack        (commit_ack),
    .cfg_loaded        (cfg_loaded),
    .cfg_busy          (cfg_busy),
    .stat_snapshot     (stat_snapshot)
  );

  logic frame_open;
  logic slot_live;
  logic [7:0] slot_xnum;
  logic slot_cfg_sel;
  logic [LANES-1:0] lane_cfg_sel;
  logic dec_cfg_sel;

  cfg_sync u_cfg (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .apb_rst_sync_n (apb_rst_in_clk_n),
    .commit_req     (commit_req),
    .committed      (committed),
    .commit_ack     (commit_ack),
    .cfg_loaded     (cfg_loaded),
    .cfg_busy       (cfg_busy),
    .stat_snapshot  (stat_snapshot),
    .cfg0           (cfg0),
    .cfg1           (cfg1),
    .cfg_active     (cfg_active),
    .cfg_changed    (cfg_changed),
    .frame_open     (frame_open),
    .frame_cfg_sel  (slot_cfg_sel),
    .dec_done       (dec_valid),
    .dec_cfg_sel    (dec_cfg_sel),
    .stat_counters  (stat_counters)
  );

  // framing
  logic       cand_slot_live;
  logic       cand_first;
  logic [7:0] cand_xnum;
  logic       xend;
  logic [7:0] xend_xnum;
  logic       xend_cfg_sel;
  logic       xend_ferr;
  logic       xend_cfgchg;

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

  // lanes
  logic                   scan_rd;
  logic                   scan_bank;
  logic [4:0]             scan_addr;
  logic                   scan_snap;
  logic [LANES-1:0][39:0] scan_even;
  logic [LANES-1:0][39:0] scan_odd;
  logic [LANES-1:0]       cand_valid;
  logic [LANES-1:0][63:0] cand_entry;

  trk_lane #(.LANE(0)) u_lane0 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .link_valid   (trk_l0_valid),
    .link_word    (trk_l0_word),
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
    .cand_valid   (cand_valid[0]),
    .cand_entry   (cand_entry[0])
  );

  trk_lane #(.LANE(1)) u_lane1 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .link_valid   (trk_l1_valid),
    .link_word    (trk_l1_word),
    .slot_live    (slot_live),
    .slot_xnum    (slot_xnum),
    .slot_cfg_sel (lane_cfg_sel[1]),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .scan_rd      (scan_rd),
    .scan_bank    (scan_bank),
    .scan_addr    (scan_addr),
    .scan_snap    (scan_snap),
    .scan_even    (scan_even[1]),
    .scan_odd     (scan_odd[1]),
    .cand_valid   (cand_valid[1]),
    .cand_entry   (cand_entry[1])
  );

  trk_lane #(.LANE(2)) u_lane2 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .link_valid   (trk_l2_valid),
    .link_word    (trk_l2_word),
    .slot_live    (slot_live),
    .slot_xnum    (slot_xnum),
    .slot_cfg_sel (lane_cfg_sel[2]),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .scan_rd      (scan_rd),
    .scan_bank    (scan_bank),
    .scan_addr    (scan_addr),
    .scan_snap    (scan_snap),
    .scan_even    (scan_even[2]),
    .scan_odd     (scan_odd[2]),
    .cand_valid   (cand_valid[2]),
    .cand_entry   (cand_entry[2])
  );

  trk_lane #(.LANE(3)) u_lane3 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .link_valid   (trk_l3_valid),
    .link_word    (trk_l3_word),
    .slot_live    (slot_live),
    .slot_xnum    (slot_xnum),
    .slot_cfg_sel (lane_cfg_sel[3]),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .scan_rd      (scan_rd),
    .scan_bank    (scan_bank),
    .scan_addr    (scan_addr),
    .scan_snap    (scan_snap),
    .scan_even    (scan_even[3]),
    .scan_odd     (scan_odd[3]),
    .cand_valid   (cand_valid[3]),
    .cand_entry   (cand_entry[3])
  );

  // histogram scan, halo exchange and window sums
  logic       win_done;
  logic [7:0] win_xnum;
  logic [7:0] win_fire;
  logic [9:0] win_max;
  logic       win_halo_w_miss;
  logic       win_halo_e_miss;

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

  // track stores and pair array
  logic       pair_done;
  logic [7:0] pair_xnum;
  logic [7:0] pair_pass;
  logic [8:0] pair_tests;
  logic [7:0] pair_cands;
  logic       pair_overflow;
  logic       pair_untested;

  pair_array u_pair (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .cfg0           (cfg0),
    .cfg1           (cfg1),
    .cand_valid     (cand_valid),
    .cand_entry     (cand_entry),
    .cand_slot_live (cand_slot_live),
    .cand_first     (cand_first),
    .cand_xnum      (cand_xnum),
    .xend           (xend),
    .xend_xnum      (xend_xnum),
    .xend_cfg_sel   (xend_cfg_sel),
    .pair_done      (pair_done),
    .pair_xnum      (pair_xnum),
    .pair_pass      (pair_pass),
    .pair_tests     (pair_tests),
    .pair_cands     (pair_cands),
    .pair_overflow  (pair_overflow),
    .pair_untested  (pair_untested)
  );

  // decision word
  decision u_decision (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .cfg0            (cfg0),
    .cfg1            (cfg1),
    .xend            (xend),
    .xend_xnum       (xend_xnum),
    .xend_cfg_sel    (xend_cfg_sel),
    .xend_ferr       (xend_ferr),
    .xend_cfgchg     (xend_cfgchg),
    .win_done        (win_done),
    .win_xnum        (win_xnum),
    .win_fire        (win_fire),
    .win_max         (win_max),
    .win_halo_w_miss (win_halo_w_miss),
    .win_halo_e_miss (win_halo_e_miss),
    .pair_done       (pair_done),
    .pair_xnum       (pair_xnum),
    .pair_pass       (pair_pass),
    .pair_tests      (pair_tests),
    .pair_cands      (pair_cands),
    .pair_overflow   (pair_overflow),
    .pair_untested   (pair_untested),
    .dec_valid       (dec_valid),
    .dec_word        (dec_word),
    .dec_cfg_sel     (dec_cfg_sel),
    .stat_counters   (stat_counters)
  );

  // chains are stitched by the scan stage
  assign scan_out = '0;

endmodule
