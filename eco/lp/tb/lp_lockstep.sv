module lp_lockstep;

  localparam int REPORTS = 8;

  logic         ref_halo_w_out_valid;
  logic [111:0] ref_halo_w_out_data;
  logic         ref_halo_e_out_valid;
  logic [111:0] ref_halo_e_out_data;
  logic         ref_dec_valid;
  logic [63:0]  ref_dec_word;
  logic [31:0]  ref_apb_prdata;
  logic         ref_apb_pready;
  logic         ref_apb_pslverr;
  logic [16:0]  ref_scan_out;

  int unsigned clk_compares;
  int unsigned pclk_compares;
  int unsigned errors;

  // the metal revision with its own register-file models, on the bench's inputs
  metal_dtt_sector u_metal (
    .clk              (dtt_sector_tb.clk),
    .rst_n            (dtt_sector_tb.rst_n),
    .pclk             (dtt_sector_tb.pclk),
    .presetn          (dtt_sector_tb.presetn),
    .trk_bx_start     (dtt_sector_tb.trk_bx_start),
    .trk_l0_valid     (dtt_sector_tb.trk_valid[0]),
    .trk_l0_word      (dtt_sector_tb.trk_word[0]),
    .trk_l1_valid     (dtt_sector_tb.trk_valid[1]),
    .trk_l1_word      (dtt_sector_tb.trk_word[1]),
    .trk_l2_valid     (dtt_sector_tb.trk_valid[2]),
    .trk_l2_word      (dtt_sector_tb.trk_word[2]),
    .trk_l3_valid     (dtt_sector_tb.trk_valid[3]),
    .trk_l3_word      (dtt_sector_tb.trk_word[3]),
    .halo_w_in_valid  (dtt_sector_tb.halo_w_in_valid),
    .halo_w_in_data   (dtt_sector_tb.halo_w_in_data),
    .halo_w_out_valid (ref_halo_w_out_valid),
    .halo_w_out_data  (ref_halo_w_out_data),
    .halo_e_in_valid  (dtt_sector_tb.halo_e_in_valid),
    .halo_e_in_data   (dtt_sector_tb.halo_e_in_data),
    .halo_e_out_valid (ref_halo_e_out_valid),
    .halo_e_out_data  (ref_halo_e_out_data),
    .dec_valid        (ref_dec_valid),
    .dec_word         (ref_dec_word),
    .apb_psel         (dtt_sector_tb.apb_psel),
    .apb_penable      (dtt_sector_tb.apb_penable),
    .apb_pwrite       (dtt_sector_tb.apb_pwrite),
    .apb_paddr        (dtt_sector_tb.apb_paddr),
    .apb_pwdata       (dtt_sector_tb.apb_pwdata),
    .apb_prdata       (ref_apb_prdata),
    .apb_pready       (ref_apb_pready),
    .apb_pslverr      (ref_apb_pslverr),
    .test_mode        (dtt_sector_tb.test_mode),
    .scan_en          (dtt_sector_tb.scan_en),
    .scan_in          (dtt_sector_tb.scan_in),
    .scan_out         (ref_scan_out)
  );

  task automatic compare(string name, logic [127:0] lp_value, logic [127:0] metal_value);
    if (lp_value !== metal_value) begin
      errors++;
      if (errors <= REPORTS) begin
        $display("LOCKSTEP ERROR at %0.3f ns: %s lp %h metal %h", $realtime, name, lp_value, metal_value);
      end
    end
  endtask

  // Outputs are compared half a period after each edge of either clock, once every register has settled.
  always @(negedge dtt_sector_tb.clk) begin
    clk_compares++;
    compare("halo_w_out_valid", dtt_sector_tb.halo_w_out_valid, ref_halo_w_out_valid);
    compare("halo_w_out_data", dtt_sector_tb.halo_w_out_data, ref_halo_w_out_data);
    compare("halo_e_out_valid", dtt_sector_tb.halo_e_out_valid, ref_halo_e_out_valid);
    compare("halo_e_out_data", dtt_sector_tb.halo_e_out_data, ref_halo_e_out_data);
    compare("dec_valid", dtt_sector_tb.dec_valid, ref_dec_valid);
    compare("dec_word", dtt_sector_tb.dec_word, ref_dec_word);
    compare("scan_out", dtt_sector_tb.scan_out, ref_scan_out);
  end

  always @(negedge dtt_sector_tb.pclk) begin
    pclk_compares++;
    compare("apb_prdata", dtt_sector_tb.apb_prdata, ref_apb_prdata);
    compare("apb_pready", dtt_sector_tb.apb_pready, ref_apb_pready);
    compare("apb_pslverr", dtt_sector_tb.apb_pslverr, ref_apb_pslverr);
  end

  final begin
    $display("LOCKSTEP CHECK: %0d clk and %0d pclk compares, %0d errors", clk_compares, pclk_compares, errors);
  end

endmodule

bind dtt_sector_tb lp_lockstep u_lp_lockstep ();
