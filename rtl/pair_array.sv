module pair_array
#(
  parameter int TESTERS = dtt_pkg::TESTERS
)
(
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            scan_en,

  input  dtt_pkg::cfg_t                   cfg0,
  input  dtt_pkg::cfg_t                   cfg1,

  input  logic [dtt_pkg::LANES-1:0]       cand_valid,
  input  logic [dtt_pkg::LANES-1:0][63:0] cand_entry,
  input  logic                            cand_slot_live,
  input  logic                            cand_first,
  input  logic [7:0]                      cand_xnum,

  input  logic                            xend,
  input  logic [7:0]                      xend_xnum,
  input  logic                            xend_cfg_sel,

  output logic                            pair_done,
  output logic [7:0]                      pair_xnum,
  output logic [7:0]                      pair_pass,
  output logic [8:0]                      pair_tests,
  output logic [7:0]                      pair_cands,
  output logic                            pair_overflow,
  output logic                            pair_untested
);

  localparam int LANES = dtt_pkg::LANES;
  localparam int POSITIONS = 2 * TESTERS;

  logic [3:0]            store_wr_en;
  logic [3:0][5:0]       store_wr_addr;
  logic [3:0][63:0]      store_wr_data;
  logic [3:0]            store_rd_en;
  logic [3:0][5:0]       store_rd_addr;
  logic [3:0][63:0]      store_rd_data;
  logic [LANES-1:0]      stage_wr_en;
  logic [LANES-1:0][4:0] stage_wr_position;
  logic [7:0]            cand_count;

  logic [3:0]           shadow_wr_en;
  logic [3:0][4:0]      shadow_wr_position;
  logic [TESTERS-1:0]   load_stage;
  logic [TESTERS-1:0]   load_shadow;
  logic [TESTERS-1:0]   rotate;
  logic                 rotate_circle;
  logic [POSITIONS-1:0] load_mask;
  logic                 slot_start;
  logic                 slot_start_cfg_sel;
  logic                 slot_first;
  logic                 slot_last;
  logic [7:0]           slot_xnum;
  logic [7:0]           slot_cands;

  logic [POSITIONS-1:0][59:0] ring_data;
  logic [POSITIONS-1:0]       ring_valid;
  logic [POSITIONS-1:0][59:0] next_data;
  logic [POSITIONS-1:0]       next_valid;
  logic [TESTERS-1:0]         pass;

  logic        s_min_load;
  logic [11:0] slot_z_window;
  logic [9:0]  slot_s_min;

  track_xbar #(
    .TESTERS (TESTERS)
  ) u_xbar (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .cand_valid        (cand_valid),
    .cand_entry        (cand_entry),
    .cand_slot_live    (cand_slot_live),
    .cand_first        (cand_first),
    .cand_xnum         (cand_xnum),
    .store_wr_en       (store_wr_en),
    .store_wr_addr     (store_wr_addr),
    .store_wr_data     (store_wr_data),
    .stage_wr_en       (stage_wr_en),
    .stage_wr_position (stage_wr_position),
    .cand_count        (cand_count)
  );

  // track stores, one per candidate number mod 4
  track_ram u_store0 (
    .clk     (clk),
    .rd_en   (store_rd_en[0]),
    .rd_addr (store_rd_addr[0]),
    .rd_data (store_rd_data[0]),
    .wr_en   (store_wr_en[0]),
    .wr_addr (store_wr_addr[0]),
    .wr_data (store_wr_data[0])
  );

  track_ram u_store1 (
    .clk     (clk),
    .rd_en   (store_rd_en[1]),
    .rd_addr (store_rd_addr[1]),
    .rd_data (store_rd_data[1]),
    .wr_en   (store_wr_en[1]),
    .wr_addr (store_wr_addr[1]),
    .wr_data (store_wr_data[1])
  );

  track_ram u_store2 (
    .clk     (clk),
    .rd_en   (store_rd_en[2]),
    .rd_addr (store_rd_addr[2]),
    .rd_data (store_rd_data[2]),
    .wr_en   (store_wr_en[2]),
    .wr_addr (store_wr_addr[2]),
    .wr_data (store_wr_data[2])
  );

  track_ram u_store3 (
    .clk     (clk),
    .rd_en   (store_rd_en[3]),
    .rd_addr (store_rd_addr[3]),
    .rd_data (store_rd_data[3]),
    .wr_en   (store_wr_en[3]),
    .wr_addr (store_wr_addr[3]),
    .wr_data (store_wr_data[3])
  );

  pair_seq #(
    .TESTERS (TESTERS)
  ) u_seq (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .xend               (xend),
    .xend_xnum          (xend_xnum),
    .xend_cfg_sel       (xend_cfg_sel),
    .cand_count         (cand_count),
    .store_rd_en        (store_rd_en),
    .store_rd_addr      (store_rd_addr),
    .shadow_wr_en       (shadow_wr_en),
    .shadow_wr_position (shadow_wr_position),
    .load_stage         (load_stage),
    .load_shadow        (load_shadow),
    .rotate             (rotate),
    .rotate_circle      (rotate_circle),
    .load_mask          (load_mask),
    .slot_start         (slot_start),
    .slot_start_cfg_sel (slot_start_cfg_sel),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .slot_xnum          (slot_xnum),
    .slot_cands         (slot_cands)
  );

  pair_ring #(
    .TESTERS (TESTERS)
  ) u_ring (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .stage_wr_en        (stage_wr_en),
    .stage_wr_position  (stage_wr_position),
    .cand_entry         (cand_entry),
    .shadow_wr_en       (shadow_wr_en),
    .shadow_wr_position (shadow_wr_position),
    .shadow_wr_data     (store_rd_data),
    .load_stage         (load_stage),
    .load_shadow        (load_shadow),
    .rotate             (rotate),
    .rotate_circle      (rotate_circle),
    .load_mask          (load_mask),
    .ring_data          (ring_data),
    .ring_valid         (ring_valid),
    .next_data          (next_data),
    .next_valid         (next_valid)
  );

  // pair-test constants of the slot's copy, loaded by every tester into its own registers
  // The testers compare z0 in the first clock of a pair and Sm one clock later, so S_MIN
  // changes one clock after Z_WINDOW and both apply from the slot's first pair.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s_min_load <= 1'b0;
    end else begin
      s_min_load <= slot_start;
    end
  end

  assign slot_z_window = slot_start_cfg_sel ? cfg1.z_window : cfg0.z_window;
  assign slot_s_min = slot_start_cfg_sel ? cfg1.s_min : cfg0.s_min;

  // tester t takes position t as track i and position 2T-1-t as track j
  for (genvar t = 0; t < TESTERS; t++) begin : g_tester
    localparam int TOP = t;
    localparam int BOTTOM = POSITIONS - 1 - t;

    pair_tester u_tester (
      .clk           (clk),
      .rst_sync_n    (rst_sync_n),
      .scan_en       (scan_en),
      .next_valid    (next_valid[TOP] && next_valid[BOTTOM]),
      .next_phi_i    (next_data[TOP][dtt_pkg::E_PHI0_LSB +: 12]),
      .next_phi_j    (next_data[BOTTOM][dtt_pkg::E_PHI0_LSB +: 12]),
      .next_z_i      (next_data[TOP][dtt_pkg::E_Z0_LSB +: 12]),
      .next_z_j      (next_data[BOTTOM][dtt_pkg::E_Z0_LSB +: 12]),
      .d0_i          (ring_data[TOP][dtt_pkg::E_D0_LSB +: 12]),
      .d0_j          (ring_data[BOTTOM][dtt_pkg::E_D0_LSB +: 12]),
      .lower_i       (ring_data[TOP][dtt_pkg::E_L_LSB +: 12]),
      .upper_i       (ring_data[TOP][dtt_pkg::E_U_LSB +: 12]),
      .z_window_load (slot_start),
      .z_window_next (slot_z_window),
      .s_min_load    (s_min_load),
      .s_min_next    (slot_s_min),
      .pass          (pass[t])
    );
  end

  pair_count #(
    .TESTERS (TESTERS)
  ) u_count (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .pass          (pass),
    .ring_valid    (ring_valid),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_xnum     (slot_xnum),
    .slot_cands    (slot_cands),
    .pair_done     (pair_done),
    .pair_xnum     (pair_xnum),
    .pair_pass     (pair_pass),
    .pair_tests    (pair_tests),
    .pair_cands    (pair_cands),
    .pair_overflow (pair_overflow),
    .pair_untested (pair_untested)
  );

endmodule
