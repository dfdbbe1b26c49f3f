module decision
  import dtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,

  input  cfg_t        cfg0,
  input  cfg_t        cfg1,

  input  logic        xend,
  input  logic [7:0]  xend_xnum,
  input  logic        xend_cfg_sel,
  input  logic        xend_ferr,
  input  logic        xend_cfgchg,

  input  logic        win_done,
  input  logic [7:0]  win_xnum,
  input  logic [7:0]  win_fire,
  input  logic [9:0]  win_max,
  input  logic        win_halo_w_miss,
  input  logic        win_halo_e_miss,

  input  logic        pair_done,
  input  logic [7:0]  pair_xnum,
  input  logic [7:0]  pair_pass,
  input  logic [8:0]  pair_tests,
  input  logic [7:0]  pair_cands,
  input  logic        pair_overflow,
  input  logic        pair_untested,

  output logic        dec_valid,
  output logic [63:0] dec_word,
  output logic        dec_cfg_sel,

  output logic [63:0] stat_counters
);

  // frame flags and window results, held per crossing parity until the pair counts arrive
  logic [1:0]  frame_cfg_sel;
  logic [1:0]  frame_ferr;
  logic [1:0]  frame_cfgchg;
  logic [7:0]  hold_fire [2];
  logic [9:0]  hold_max [2];
  logic [1:0]  hold_west_miss;
  logic [1:0]  hold_east_miss;

  always_ff @(posedge clk) begin
    if (xend) begin
      frame_cfg_sel[xend_xnum[0]] <= xend_cfg_sel;
      frame_ferr[xend_xnum[0]] <= xend_ferr;
      frame_cfgchg[xend_xnum[0]] <= xend_cfgchg;
    end
    if (win_done) begin
      hold_fire[win_xnum[0]] <= win_fire;
      hold_max[win_xnum[0]] <= win_max;
      hold_west_miss[win_xnum[0]] <= win_halo_w_miss;
      hold_east_miss[win_xnum[0]] <= win_halo_e_miss;
    end
  end

  // pair results
  logic       first_valid;
  logic [7:0] first_xnum;
  logic [7:0] first_pass;
  logic [8:0] first_tests;
  logic [7:0] first_cands;
  logic       first_overflow;
  logic       first_untested;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    first_xnum <= pair_xnum;
    first_pass <= pair_pass;
    first_tests <= pair_tests;
    first_cands <= pair_cands;
    first_overflow <= pair_overflow;
    first_untested <= pair_untested;
  end

  // word assembly
  logic        parity;
  logic        word_cfg_sel;
  logic [7:0]  vtx_count;
  logic [57:0] word_next;

  assign parity = first_xnum[0];
  assign word_cfg_sel = frame_cfg_sel[parity];
  assign vtx_count = word_cfg_sel ? cfg1.vtx_count : cfg0.vtx_count;

  always_comb begin
    word_next = '0;
    word_next[7:0] = first_xnum;
    word_next[15:8] = hold_fire[parity];
    word_next[25:16] = hold_max[parity];
    word_next[33:26] = first_pass;
    word_next[34] = first_pass >= vtx_count;
    word_next[35] = frame_ferr[parity];
    word_next[36] = hold_west_miss[parity];
    word_next[37] = hold_east_miss[parity];
    word_next[38] = first_overflow;
    word_next[39] = first_untested;
    word_next[40] = frame_cfgchg[parity];
    word_next[48:41] = first_cands;
    word_next[57:49] = first_tests;
  end

  // two more stages to the port flops
  logic        second_valid;
  logic        second_cfg_sel;
  logic [57:0] second_word;
  logic        third_valid;
  logic        third_cfg_sel;
  logic [57:0] third_word;
  logic [57:0] port_word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_cfg_sel <= word_cfg_sel;
    second_word <= word_next;
    third_cfg_sel <= second_cfg_sel;
    third_word <= second_word;
  end

  // port flops, zero outside the valid clock, with bits 63:58 tied to zero
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dec_valid <= 1'b0;
      port_word <= '0;
      dec_cfg_sel <= 1'b0;
    end else begin
      dec_valid <= third_valid;
      dec_cfg_sel <= third_cfg_sel;
      if (third_valid) begin
        port_word <= third_word;
      end else begin
        port_word <= '0;
      end
    end
  end

  assign dec_word = {6'd0, port_word};

  // status counters
  logic [31:0] count_words;
  logic [15:0] count_frame_errors;
  logic [15:0] count_overflows;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_words <= '0;
      count_frame_errors <= '0;
      count_overflows <= '0;
    end else if (dec_valid) begin
      count_words <= count_words + 32'd1;
      if (dec_word[35] && count_frame_errors != 16'hFFFF) begin
        count_frame_errors <= count_frame_errors + 16'd1;
      end
      if (dec_word[38] && count_overflows != 16'hFFFF) begin
        count_overflows <= count_overflows + 16'd1;
      end
    end
  end

  assign stat_counters = {count_overflows, count_frame_errors, count_words};

endmodule
