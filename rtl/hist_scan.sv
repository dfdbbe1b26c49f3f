module hist_scan
  import dtt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   xend,
  input  logic [7:0]             xend_xnum,
  input  logic                   xend_cfg_sel,
  input  cfg_t                   cfg0,
  input  cfg_t                   cfg1,

  output logic                   scan_rd,
  output logic                   scan_bank,
  output logic [4:0]             scan_addr,
  output logic                   scan_snap,
  input  logic [LANES-1:0][39:0] scan_even,
  input  logic [LANES-1:0][39:0] scan_odd,

  input  logic                   halo_w_in_valid,
  input  logic [111:0]           halo_w_in_data,
  input  logic                   halo_e_in_valid,
  input  logic [111:0]           halo_e_in_data,
  output logic                   halo_w_out_valid,
  output logic [111:0]           halo_w_out_data,
  output logic                   halo_e_out_valid,
  output logic [111:0]           halo_e_out_data,

  output logic                   win_done,
  output logic [7:0]             win_xnum,
  output logic [7:0]             win_fire,
  output logic [9:0]             win_max,
  output logic                   win_halo_w_miss,
  output logic                   win_halo_e_miss
);

  localparam int COUNT_BITS = 5;
  localparam int MERGE_BITS = 7;

  logic                   gated_clk;
  logic                   window_busy;
  logic                   busy;

  logic                   start_wait;
  logic                   start;
  logic [7:0]             scan_xnum;
  logic                   scan_cfg_sel;

  logic                   data_valid;
  logic [4:0]             data_addr;
  logic                   lane_valid;
  logic [4:0]             lane_addr;
  logic                   merge_valid;
  logic [4:0]             merge_addr;
  logic [111:0]           merge_pair;
  logic [LANES-1:0][FIELDS-1:0][COUNT_BITS-1:0] even_count;
  logic [LANES-1:0][FIELDS-1:0][COUNT_BITS-1:0] odd_count;
  logic [1:0][FIELDS-1:0][COUNT_BITS:0]         half_even;
  logic [1:0][FIELDS-1:0][COUNT_BITS:0]         half_odd;
  logic [1:0][FIELDS-1:0][MERGE_BITS-1:0]       lane_sum;

  logic                   merge_bins_62;
  logic                   merge_bins_0;
  logic                   halo_w_valid;
  logic [111:0]           halo_w_data;
  logic                   halo_e_valid;
  logic [111:0]           halo_e_data;

  // clock gate
  // The gate stays open during reset so that the synchronous reset reaches every register.
  assign busy = !rst_sync_n || xend || start_wait || start || scan_rd || data_valid || lane_valid || merge_valid || window_busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      start_wait <= 1'b0;
      start <= 1'b0;
      scan_rd <= 1'b0;
      scan_snap <= 1'b0;
    end else begin
      start_wait <= xend;
      start <= start_wait;
      scan_snap <= start;
      if (start) begin
        scan_rd <= 1'b1;
      end else if (scan_rd && scan_addr == 5'd30) begin
        scan_rd <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (xend) begin
      scan_xnum <= xend_xnum;
      scan_cfg_sel <= xend_cfg_sel;
    end
    if (start) begin
      scan_bank <= scan_xnum[0];
      scan_addr <= 5'd31;
    end else if (scan_rd) begin
      scan_addr <= scan_addr + 1'b1;
    end
  end

  // read data tags
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      data_valid <= 1'b0;
      lane_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      data_valid <= scan_rd;
      lane_valid <= data_valid;
      merge_valid <= lane_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_addr <= scan_addr;
    lane_addr <= data_addr;
    merge_addr <= lane_addr;
  end

  // lane merge
  // The lanes' read data are added in pairs, lanes 0 and 1 and lanes 2 and 3, in the clock in which they
  // leave the macros, so that only two partial sums travel to the centre. Both sums and the merged pair
  // are loaded in every clock and hold valid data only in the clocks that the tags mark.
  assign even_count = scan_even;
  assign odd_count = scan_odd;

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int f = 0; f < FIELDS; f++) begin
        half_even[h][f] <= (COUNT_BITS+1)'(even_count[2*h][f]) + (COUNT_BITS+1)'(even_count[2*h+1][f]);
        half_odd[h][f] <= (COUNT_BITS+1)'(odd_count[2*h][f]) + (COUNT_BITS+1)'(odd_count[2*h+1][f]);
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      lane_sum[0][f] = MERGE_BITS'(half_even[0][f]) + MERGE_BITS'(half_even[1][f]);
      lane_sum[1][f] = MERGE_BITS'(half_odd[0][f]) + MERGE_BITS'(half_odd[1][f]);
    end
  end

  always_ff @(posedge gated_clk) begin
    merge_pair <= lane_sum;
  end

  // halo port flops
  assign merge_bins_62 = merge_valid && merge_addr == 5'd31;
  assign merge_bins_0 = merge_valid && merge_addr == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      halo_e_out_valid <= 1'b0;
      halo_e_out_data <= '0;
      halo_w_out_valid <= 1'b0;
      halo_w_out_data <= '0;
    end else begin
      halo_e_out_valid <= merge_bins_62;
      halo_e_out_data <= merge_bins_62 ? merge_pair : '0;
      halo_w_out_valid <= merge_bins_0;
      halo_w_out_data <= merge_bins_0 ? merge_pair : '0;
    end
  end

  // The input port flops sample in every clock, because the window logic reads the west word in the clock
  // after the merge of bins 0 and 1 and the east word in the clock after bins 2 and 3, and an enable would
  // cost time on the links' short budget.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      halo_w_valid <= 1'b0;
      halo_e_valid <= 1'b0;
    end else begin
      halo_w_valid <= halo_w_in_valid;
      halo_e_valid <= halo_e_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    halo_w_data <= halo_w_in_data;
    halo_e_data <= halo_e_in_data;
  end

  window_sum u_window (
    .clk             (gated_clk),
    .rst_sync_n      (rst_sync_n),
    .xnum            (scan_xnum),
    .cfg_sel         (scan_cfg_sel),
    .cfg0            (cfg0),
    .cfg1            (cfg1),
    .merge_valid     (merge_valid),
    .merge_addr      (merge_addr),
    .merge_pair      (merge_pair),
    .halo_w_valid    (halo_w_valid),
    .halo_w_data     (halo_w_data),
    .halo_e_valid    (halo_e_valid),
    .halo_e_data     (halo_e_data),
    .busy            (window_busy),
    .win_done        (win_done),
    .win_xnum        (win_xnum),
    .win_fire        (win_fire),
    .win_max         (win_max),
    .win_halo_w_miss (win_halo_w_miss),
    .win_halo_e_miss (win_halo_e_miss)
  );

endmodule
