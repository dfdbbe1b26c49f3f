module fast_lockstep_lp;

  localparam int REPORTS = 8;
  localparam int FRAME_LAST = 35;
  localparam int ACCEPT_FIRST = 34;
  localparam logic [11:0] ADDR_ID = 12'h000;

  logic         lp_halo_w_out_valid;
  logic [111:0] lp_halo_w_out_data;
  logic         lp_halo_e_out_valid;
  logic [111:0] lp_halo_e_out_data;
  logic         lp_dec_valid;
  logic [63:0]  lp_dec_word;
  logic [31:0]  lp_apb_prdata;
  logic         lp_apb_pready;
  logic         lp_apb_pslverr;
  logic [16:0]  lp_scan_out;

  int unsigned clk_compares;
  int unsigned pclk_compares;
  int unsigned id_reads;
  int unsigned errors;

  // framing seen at the inputs
  bit frame_open;
  int frame_clock;
  int frame_first;
  int starts_accepted;
  int starts_ignored;
  bit bound_reached;
  int bound_clock;

  // the lp revision with its own register-file models, on the bench's inputs
  lp_dtt_sector u_lp (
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
    .halo_w_out_valid (lp_halo_w_out_valid),
    .halo_w_out_data  (lp_halo_w_out_data),
    .halo_e_in_valid  (dtt_sector_tb.halo_e_in_valid),
    .halo_e_in_data   (dtt_sector_tb.halo_e_in_data),
    .halo_e_out_valid (lp_halo_e_out_valid),
    .halo_e_out_data  (lp_halo_e_out_data),
    .dec_valid        (lp_dec_valid),
    .dec_word         (lp_dec_word),
    .apb_psel         (dtt_sector_tb.apb_psel),
    .apb_penable      (dtt_sector_tb.apb_penable),
    .apb_pwrite       (dtt_sector_tb.apb_pwrite),
    .apb_paddr        (dtt_sector_tb.apb_paddr),
    .apb_pwdata       (dtt_sector_tb.apb_pwdata),
    .apb_prdata       (lp_apb_prdata),
    .apb_pready       (lp_apb_pready),
    .apb_pslverr      (lp_apb_pslverr),
    .test_mode        (dtt_sector_tb.test_mode),
    .scan_en          (dtt_sector_tb.scan_en),
    .scan_in          (dtt_sector_tb.scan_in),
    .scan_out         (lp_scan_out)
  );

  task automatic compare(string name, logic [127:0] fast_value, logic [127:0] lp_value);
    if (fast_value !== lp_value) begin
      errors++;
      if (errors <= REPORTS) begin
        $display("LOCKSTEP ERROR at %0.3f ns, clock %0d: %s fast %h lp %h", $realtime, dtt_sector_tb.cycle, name,
                 fast_value, lp_value);
      end
    end
  endtask

  // earliest reload
  // The clk domain has no configuration until the reload after rst_n, which cannot arrive before rst_n has
  // passed the pclk side's synchronizer and the request has passed the clk side's. A start from idle before
  // then is taken as ignored and any later one as accepted, which can only move the bound earlier.
  int reload_pclk_edges;
  int reload_clk_edges;
  bit reload_possible;

  assign reload_possible = reload_clk_edges >= 2;

  always @(negedge dtt_sector_tb.rst_n) begin
    reload_pclk_edges = 0;
    reload_clk_edges = 0;
  end

  always @(posedge dtt_sector_tb.pclk) begin
    if (dtt_sector_tb.rst_n && reload_pclk_edges < 2) reload_pclk_edges++;
  end

  always @(posedge dtt_sector_tb.clk) begin
    if (dtt_sector_tb.rst_n && reload_pclk_edges >= 2 && reload_clk_edges < 2) reload_clk_edges++;
  end

  // clk side
  // Inputs are driven a quarter period after the edge, so at the falling edge both the outputs and this
  // clock's trk_bx_start and rst_n have settled. The outputs of the bound clock are still compared, because
  // its start is seen by the registers only at the edge that ends it.
  always @(negedge dtt_sector_tb.clk) begin
    if (!bound_reached) begin
      clk_compares++;
      compare("halo_w_out_valid", dtt_sector_tb.halo_w_out_valid, lp_halo_w_out_valid);
      compare("halo_w_out_data", dtt_sector_tb.halo_w_out_data, lp_halo_w_out_data);
      compare("halo_e_out_valid", dtt_sector_tb.halo_e_out_valid, lp_halo_e_out_valid);
      compare("halo_e_out_data", dtt_sector_tb.halo_e_out_data, lp_halo_e_out_data);
      compare("dec_valid", dtt_sector_tb.dec_valid, lp_dec_valid);
      compare("dec_word", dtt_sector_tb.dec_word, lp_dec_word);
      compare("scan_out", dtt_sector_tb.scan_out, lp_scan_out);
      track_frame();
    end
  end

  task automatic track_frame();
    bit start;
    start = dtt_sector_tb.trk_bx_start === 1'b1;

    if (dtt_sector_tb.rst_n !== 1'b1) begin
      frame_open = 1'b0;
      if (start) starts_ignored++;
      return;
    end

    if (frame_open) begin
      frame_clock++;
      if (frame_clock == FRAME_LAST && !start) begin
        bound_reached = 1'b1;
        bound_clock = dtt_sector_tb.cycle;
        $display("LOCKSTEP BOUND at %0.3f ns, clock %0d: 35th clock of the frame opened in clock %0d, no start",
                 $realtime, bound_clock, frame_first);
      end else if (start && frame_clock >= ACCEPT_FIRST) begin
        open_frame();
      end else if (start) begin
        starts_ignored++;
      end
    end else if (start && reload_possible) begin
      open_frame();
    end else if (start) begin
      starts_ignored++;
    end
  endtask

  task automatic open_frame();
    frame_open = 1'b1;
    frame_clock = 1;
    frame_first = dtt_sector_tb.cycle;
    starts_accepted++;
  endtask

  // pclk side
  // apb_prdata is left out while the bench addresses ID for a read, setup phase included, and scan_out is
  // compared here as well since chain 16 shifts on pclk.
  always @(negedge dtt_sector_tb.pclk) begin
    if (!bound_reached) begin
      pclk_compares++;
      if (dtt_sector_tb.apb_psel === 1'b1 && dtt_sector_tb.apb_pwrite === 1'b0 && dtt_sector_tb.apb_paddr === ADDR_ID) begin
        id_reads++;
      end else begin
        compare("apb_prdata", dtt_sector_tb.apb_prdata, lp_apb_prdata);
      end
      compare("apb_pready", dtt_sector_tb.apb_pready, lp_apb_pready);
      compare("apb_pslverr", dtt_sector_tb.apb_pslverr, lp_apb_pslverr);
      compare("scan_out", dtt_sector_tb.scan_out, lp_scan_out);
    end
  end

  final begin
    $display("LOCKSTEP FRAMES: %0d starts accepted, %0d ignored, %0d pclk compares in an ID read without apb_prdata",
             starts_accepted, starts_ignored, id_reads);
    $display("LOCKSTEP CHECK: %0d clk compares, %0d pclk compares, bound at clock %s, %0d errors", clk_compares,
             pclk_compares, bound_reached ? $sformatf("%0d", bound_clock) : "none", errors);
  end

endmodule

bind dtt_sector_tb fast_lockstep_lp u_fast_lockstep_lp ();
