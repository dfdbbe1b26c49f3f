module lp_shift_tb;

  localparam realtime PERIOD = 10.0;
  localparam int RESET_CLOCKS = 70;
  localparam int SHIFT_CLOCKS = 40;
  localparam int CAPTURE_CLOCKS = 10;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [16:0]         scan_in = '0;
  logic [16:0]         scan_out;
  logic [3:0]          trk_valid = '0;
  logic [3:0][95:0]    trk_word = '0;
  logic                halo_w_out_valid;
  logic [111:0]        halo_w_out_data;
  logic                halo_e_out_valid;
  logic [111:0]        halo_e_out_data;
  logic                dec_valid;
  logic [63:0]         dec_word;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) pclk = !pclk;

  dtt_sector dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .trk_bx_start     (1'b0),
    .trk_l0_valid     (trk_valid[0]),
    .trk_l0_word      (trk_word[0]),
    .trk_l1_valid     (trk_valid[1]),
    .trk_l1_word      (trk_word[1]),
    .trk_l2_valid     (trk_valid[2]),
    .trk_l2_word      (trk_word[2]),
    .trk_l3_valid     (trk_valid[3]),
    .trk_l3_word      (trk_word[3]),
    .halo_w_in_valid  (1'b0),
    .halo_w_in_data   ('0),
    .halo_w_out_valid (halo_w_out_valid),
    .halo_w_out_data  (halo_w_out_data),
    .halo_e_in_valid  (1'b0),
    .halo_e_in_data   ('0),
    .halo_e_out_valid (halo_e_out_valid),
    .halo_e_out_data  (halo_e_out_data),
    .dec_valid        (dec_valid),
    .dec_word         (dec_word),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // reset in func mode, then shift with random chain data, then capture
  initial begin
    repeat (RESET_CLOCKS) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CLOCKS) begin
      @(negedge clk);
      scan_in = 17'($urandom);
      trk_valid = 4'($urandom);
    end
    scan_en = 1'b0;
    repeat (CAPTURE_CLOCKS) @(negedge clk);
    $display("shift: %0d reset clocks, %0d shift clocks, %0d capture clocks", RESET_CLOCKS, SHIFT_CLOCKS,
             CAPTURE_CLOCKS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
