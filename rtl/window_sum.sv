module window_sum
  import dtt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic [7:0]   xnum,
  input  logic         cfg_sel,
  input  cfg_t         cfg0,
  input  cfg_t         cfg1,

  input  logic         merge_valid,
  input  logic [4:0]   merge_addr,
  input  logic [111:0] merge_pair,
  input  logic         halo_w_valid,
  input  logic [111:0] halo_w_data,
  input  logic         halo_e_valid,
  input  logic [111:0] halo_e_data,

  output logic         busy,
  output logic         win_done,
  output logic [7:0]   win_xnum,
  output logic [7:0]   win_fire,
  output logic [9:0]   win_max,
  output logic         win_halo_w_miss,
  output logic         win_halo_e_miss
);

  localparam int MERGE_BITS = 7;
  localparam int SUM_BITS = 10;
  localparam int GROUPS = FIELDS / 2;

  typedef logic [1:0][FIELDS-1:0][MERGE_BITS-1:0] pair_t;
  typedef logic [FIELDS-1:0][MERGE_BITS-1:0]      bin_t;
  typedef logic [FIELDS-1:0][MERGE_BITS:0]        pair_sum_t;

  logic                             next_valid;
  logic [4:0]                       next_addr;
  pair_t                            next_input;
  pair_t                            next_pair;
  pair_sum_t                        next_sum;
  logic                             centre_valid;
  logic [4:0]                       centre_addr;
  bin_t                             centre_odd;
  pair_sum_t                        centre_sum;
  logic                             window_valid;
  logic                             window_first;
  logic                             window_last;
  logic                             load_west;
  logic                             insert_held;
  logic                             insert_east;
  pair_t                            west_pair;
  bin_t                             previous_odd;
  pair_sum_t                        previous_sum;

  logic                             west_miss;
  pair_t                            east_pair;
  logic                             east_miss;
  pair_t                            held_pair;
  logic [7:0]                       window_xnum;
  logic                             window_cfg_sel;
  logic                             window_w_miss;

  logic [FIELDS-1:0][SUM_BITS-1:0]  even_sum;
  logic [FIELDS-1:0][SUM_BITS-1:0]  odd_sum;

  logic                             sum_valid;
  logic                             sum_first;
  logic                             sum_last;
  logic [FIELDS-1:0][SUM_BITS-1:0]  even_window;
  logic [FIELDS-1:0][SUM_BITS-1:0]  odd_window;

  logic [FIELDS-1:0][SUM_BITS-1:0]  threshold;
  logic [FIELDS-1:0]                fire_now;
  logic [GROUPS-1:0][SUM_BITS-1:0]  group_max;

  logic                             peak_valid;
  logic                             peak_first;
  logic                             peak_last;
  logic [FIELDS-1:0]                peak_fire;
  logic [GROUPS-1:0][SUM_BITS-1:0]  peak_max;

  logic [FIELDS-1:0]                fire_acc;
  logic [SUM_BITS-1:0]              max_acc;
  logic [FIELDS-1:0]                fire_next;
  logic [SUM_BITS-1:0]              max_previous;
  logic [SUM_BITS-1:0]              max_next;

  assign busy = next_valid || centre_valid || window_valid || sum_valid || peak_valid || win_done;

  // merged bin stream
  // Pair j (bins 2j, 2j+1) is summed when it sits in the centre register, between the previous and
  // the next register. Pair 31 arrives first: it is held and put back into the stream after pair 30,
  // followed by the east halo bins, and the west halo bins stand in for the pair before pair 0.
  // The window adders so take their operands straight from registers, and each pair's two bins are
  // added as it enters the stream. Pair 31 is held from the merge register, because the east bins
  // overwrite it in the next register when a crossing's stream follows the last with one idle clock.
  assign load_west = centre_valid && centre_addr == 5'd31;
  assign insert_held = next_valid && next_addr == 5'd30;
  assign west_pair = halo_w_valid ? halo_w_data : '0;

  always_comb begin
    if (insert_held) begin
      next_input = held_pair;
    end else if (insert_east) begin
      next_input = east_pair;
    end else begin
      next_input = merge_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      next_valid <= 1'b0;
      centre_valid <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      insert_east <= 1'b0;
    end else begin
      next_valid <= merge_valid;
      centre_valid <= next_valid;
      window_valid <= centre_valid;
      window_first <= load_west;
      window_last <= centre_valid && centre_addr == 5'd30;
      insert_east <= insert_held;
    end
  end

  always_ff @(posedge clk) begin
    next_addr <= merge_addr;
    centre_addr <= next_addr;
    next_pair <= next_input;
    centre_odd <= next_pair[1];
    centre_sum <= next_sum;
    for (int f = 0; f < FIELDS; f++) begin
      next_sum[f] <= (MERGE_BITS+1)'(next_input[0][f]) + (MERGE_BITS+1)'(next_input[1][f]);
    end
    if (load_west) begin
      previous_odd <= west_pair[1];
      for (int f = 0; f < FIELDS; f++) begin
        previous_sum[f] <= (MERGE_BITS+1)'(west_pair[0][f]) + (MERGE_BITS+1)'(west_pair[1][f]);
      end
    end else begin
      previous_odd <= centre_odd;
      previous_sum <= centre_sum;
    end
  end

  // halo stage and held pair
  always_ff @(posedge clk) begin
    if (merge_valid && merge_addr == 5'd31) begin
      held_pair <= merge_pair;
    end
    if (load_west) begin
      west_miss <= !halo_w_valid;
    end
    if (window_first) begin
      east_pair <= halo_e_valid ? halo_e_data : '0;
      east_miss <= !halo_e_valid;
      window_xnum <= xnum;
      window_cfg_sel <= cfg_sel;
      window_w_miss <= west_miss;
    end
  end

  // window sums: bins 2j-2 .. 2j+2 and 2j-1 .. 2j+3
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      even_sum[f] = SUM_BITS'(previous_sum[f]) + SUM_BITS'(centre_sum[f]) + SUM_BITS'(next_pair[0][f]);
      odd_sum[f] = SUM_BITS'(previous_odd[f]) + SUM_BITS'(centre_sum[f]) + SUM_BITS'(next_sum[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= window_valid;
      sum_first <= window_first;
      sum_last <= window_last;
    end
  end

  // The window and peak registers load in every clock, because only the accumulators below, which
  // follow the valid tags, keep their values.
  always_ff @(posedge clk) begin
    even_window <= even_sum;
    odd_window <= odd_sum;
  end

  // thresholds and group maxima
  assign threshold = window_cfg_sel ? cfg1.thr : cfg0.thr;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      fire_now[f] = even_window[f] >= threshold[f] || odd_window[f] >= threshold[f];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    window_max #(
      .COUNT (4),
      .WIDTH (SUM_BITS)
    ) u_max (
      .value   ({odd_window[2*g+1], even_window[2*g+1], odd_window[2*g], even_window[2*g]}),
      .largest (group_max[g])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      peak_valid <= 1'b0;
      peak_first <= 1'b0;
      peak_last <= 1'b0;
    end else begin
      peak_valid <= sum_valid;
      peak_first <= sum_first;
      peak_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    peak_fire <= fire_now;
    peak_max <= group_max;
  end

  // crossing result
  assign fire_next = (peak_first ? '0 : fire_acc) | peak_fire;
  assign max_previous = peak_first ? '0 : max_acc;

  window_max #(
    .COUNT (GROUPS + 1),
    .WIDTH (SUM_BITS)
  ) u_max (
    .value   ({peak_max, max_previous}),
    .largest (max_next)
  );

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      fire_acc <= fire_next;
      max_acc <= max_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      win_done <= 1'b0;
      win_xnum <= '0;
      win_fire <= '0;
      win_max <= '0;
      win_halo_w_miss <= 1'b0;
      win_halo_e_miss <= 1'b0;
    end else begin
      win_done <= peak_valid && peak_last;
      if (peak_valid && peak_last) begin
        win_xnum <= window_xnum;
        win_fire <= fire_next;
        win_max <= max_next;
        win_halo_w_miss <= window_w_miss;
        win_halo_e_miss <= east_miss;
      end
    end
  end

endmodule
