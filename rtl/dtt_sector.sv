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

endmodule
