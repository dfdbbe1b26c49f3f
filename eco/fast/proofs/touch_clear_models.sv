// library clock gate, latch and and-gate as in the cell
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// register-file pair with free read data
module hist_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [39:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [39:0] wr_data
);

  (* anyseq *) logic [39:0] free_data;

  assign rd_data = free_data;

endmodule

// window sums with free outputs
// Only busy reaches the read sequence, through the scan clock gate, so a free
// busy covers every behaviour of the real block.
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

  (* anyseq *) logic free_busy;

  assign busy = free_busy;
  assign win_done = 1'b0;
  assign win_xnum = '0;
  assign win_fire = '0;
  assign win_max = '0;
  assign win_halo_w_miss = 1'b0;
  assign win_halo_e_miss = 1'b0;

endmodule
