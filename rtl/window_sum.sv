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

  logic                             next_valid;
  logic [4:0]                       next_addr;
  pair_t                            next_pair;
  logic                             centre_valid;
  logic [4:0]                       centre_addr;
  pair_t                            centre_pair;
  logic                             window_valid;
  logic                             window_first;
  logic                             window_held;
  logic                             window_last;
  pair_t                            previous_pair;

  pair_t                            west_pair;
  logic                             west_miss;
  pair_t                            east_pair;
  logic                             east_miss;
  pair_t                            held_pair;
  logic [7:0]                       window_xnum;
  logic                             window_cfg_sel;
  logic                             window_w_miss;

  pair_t                            operand_a;
  pair_t                            operand_b;
  pair_t                            operand_c;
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
  // Pair j (bins 2j, 2j+1) is summed when it sits in the centre register, so the stream
  // runs three registers deep. Pair 31 arrives first and is held for the last two windows.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      next_valid <= 1'b0;
      centre_valid <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_held <= 1'b0;
      window_last <= 1'b0;
    end else begin
      next_valid <= merge_valid;
      centre_valid <= next_valid;
      window_valid <= centre_valid;
      window_first <= centre_valid && centre_addr == 5'd31;
      window_held <= centre_valid && centre_addr == 5'd29;
      window_last <= centre_valid && centre_addr == 5'd30;
    end
  end

  always_ff @(posedge clk) begin
    next_addr <= merge_addr;
    next_pair <= merge_pair;
    centre_addr <= next_addr;
    centre_pair <= next_pair;
    previous_pair <= centre_pair;
  end

  // halo stage and held pair
  always_ff @(posedge clk) begin
    if (centre_valid && centre_addr == 5'd31) begin
      west_pair <= halo_w_valid ? halo_w_data : '0;
      west_miss <= !halo_w_valid;
    end
    if (window_first) begin
      east_pair <= halo_e_valid ? halo_e_data : '0;
      east_miss <= !halo_e_valid;
      held_pair <= previous_pair;
      window_xnum <= xnum;
      window_cfg_sel <= cfg_sel;
      window_w_miss <= west_miss;
    end
  end

  // window sums
  always_comb begin
    operand_a = window_first ? west_pair : previous_pair;
    operand_b = window_last ? held_pair : centre_pair;
    if (window_last) begin
      operand_c = east_pair;
    end else if (window_held) begin
      operand_c = held_pair;
    end else begin
      operand_c = next_pair;
    end
  end

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      logic [SUM_BITS-1:0] inner;
      inner = (SUM_BITS'(operand_a[1][f]) + SUM_BITS'(operand_b[0][f])) + (SUM_BITS'(operand_b[1][f]) + SUM_BITS'(operand_c[0][f]));
      even_sum[f] = inner + SUM_BITS'(operand_a[0][f]);
      odd_sum[f] = inner + SUM_BITS'(operand_c[1][f]);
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

  always_ff @(posedge clk) begin
    if (window_valid) begin
      even_window <= even_sum;
      odd_window <= odd_sum;
    end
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
    if (sum_valid) begin
      peak_fire <= fire_now;
      peak_max <= group_max;
    end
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
