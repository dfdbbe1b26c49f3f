`timescale 1ns/1ps

module xprop_tb;
  import dtt_pkg::*;

  localparam realtime CLK_PERIOD = 0.756ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 80;
  localparam int CROSSINGS = 12;
  localparam int DRAIN_CYCLES = 120;
  localparam int POLL_LIMIT = 400;

  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STAT_XINGS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h010;
  localparam logic [11:0] ADDR_UNUSED = 12'h100;
  localparam int CONFIG_REGS = 20;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trk_bx_start = 1'b0;
  logic         trk_l0_valid = 1'b0;
  logic [95:0]  trk_l0_word = '0;
  logic         trk_l1_valid = 1'b0;
  logic [95:0]  trk_l1_word = '0;
  logic         trk_l2_valid = 1'b0;
  logic [95:0]  trk_l2_word = '0;
  logic         trk_l3_valid = 1'b0;
  logic [95:0]  trk_l3_word = '0;
  logic         halo_w_in_valid = 1'b0;
  logic [111:0] halo_w_in_data = '0;
  logic         halo_w_out_valid;
  logic [111:0] halo_w_out_data;
  logic         halo_e_in_valid = 1'b0;
  logic [111:0] halo_e_in_data = '0;
  logic         halo_e_out_valid;
  logic [111:0] halo_e_out_data;
  logic         dec_valid;
  logic [63:0]  dec_word;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dtt_sector dut (.*);

  apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.371ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // output monitors
  // Outputs are sampled a quarter period after the edge, once the reset has
  // had two edges of its domain.
  bit clk_watch = 1'b0;
  bit pclk_watch = 1'b0;
  bit finished = 1'b0;
  int clk_cycles = 0;
  int pclk_cycles = 0;
  int unknown = 0;
  int decisions = 0;
  int halo_words = 0;
  int apb_errors = 0;
  int rst_low_edges = 0;
  int preset_low_edges = 0;

  int unknown_cycles [string];
  realtime last_unknown [string];
  string last_value [string];

  function automatic void report_unknown(string name, string value);
    if (unknown < 10) $display("%0.3f ns: %s is %s", $realtime, name, value);
    unknown++;
    if (!unknown_cycles.exists(name)) unknown_cycles[name] = 0;
    unknown_cycles[name]++;
    last_unknown[name] = $realtime;
    last_value[name] = value;
  endfunction

  always @(posedge clk) begin
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (rst_low_edges >= 2) clk_watch = 1'b1;
    #(CLK_PERIOD / 4);
    if (clk_watch && !finished) begin
      clk_cycles++;
      if ($isunknown(dec_valid)) report_unknown("dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(halo_w_out_valid)) report_unknown("halo_w_out_valid", $sformatf("%b", halo_w_out_valid));
      if ($isunknown(halo_e_out_valid)) report_unknown("halo_e_out_valid", $sformatf("%b", halo_e_out_valid));
      if ($isunknown(scan_out[SCAN_CHAINS-2:0])) report_unknown("scan_out (clk)", $sformatf("%b", scan_out));
      decisions += dec_valid === 1'b1;
      halo_words += (halo_w_out_valid === 1'b1) + (halo_e_out_valid === 1'b1);
    end
  end

  always @(posedge pclk) begin
    preset_low_edges = presetn ? 0 : preset_low_edges + 1;
    if (preset_low_edges >= 2) pclk_watch = 1'b1;
    #(PCLK_PERIOD / 4);
    if (pclk_watch && !finished) begin
      pclk_cycles++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(scan_out[SCAN_CHAINS-1])) report_unknown("scan_out (pclk)", $sformatf("%b", scan_out));
      apb_errors += (apb_pready === 1'b1) && (apb_pslverr === 1'b1);
    end
  end

  // track and halo traffic
  // A crossing of 33 clocks with random words on random links. The halo
  // inputs answer every halo output of the block, as the neighbours would.
  bit traffic = 1'b0;

  always @(posedge clk) begin
    int position;
    #(CLK_PERIOD / 4);
    if (traffic) begin
      trk_bx_start <= position == 0;
      trk_l0_valid <= $urandom_range(3) != 0;
      trk_l1_valid <= $urandom_range(3) != 0;
      trk_l2_valid <= $urandom_range(3) != 0;
      trk_l3_valid <= $urandom_range(3) != 0;
      trk_l0_word <= {$urandom, $urandom, $urandom};
      trk_l1_word <= {$urandom, $urandom, $urandom};
      trk_l2_word <= {$urandom, $urandom, $urandom};
      trk_l3_word <= {$urandom, $urandom, $urandom};
      position = position == FRAME_MIN - 1 ? 0 : position + 1;
    end else begin
      trk_bx_start <= 1'b0;
      {trk_l0_valid, trk_l1_valid, trk_l2_valid, trk_l3_valid} <= '0;
      position = 0;
    end
    halo_w_in_valid <= halo_e_out_valid === 1'b1;
    halo_e_in_valid <= halo_w_out_valid === 1'b1;
    halo_w_in_data <= {$urandom, $urandom, $urandom, $urandom};
    halo_e_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // apb
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic error;
    int waits;
    int status;
    realtime done_time;
    apb.transfer(write, addr, wdata, rdata, error, waits, status, done_time);
  endtask

  task automatic wait_ready();
    logic [31:0] rdata;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      access(1'b0, ADDR_COMMIT, '0, rdata);
      if (rdata[1] === 1'b1 && rdata[0] === 1'b0) return;
    end
    $display("FAIL four-state outputs: COMMIT not ready after %0d reads", POLL_LIMIT);
    $fatal(1, "no ready");
  endtask

  task automatic configure();
    logic [31:0] rdata;
    for (int index = 0; index < CONFIG_REGS; index++) begin
      access(1'b1, ADDR_CONFIG + 12'(4 * index), $urandom, rdata);
    end
    access(1'b1, ADDR_COMMIT, 32'h1, rdata);
    access(1'b0, ADDR_UNUSED, '0, rdata);
    access(1'b0, ADDR_STAT_XINGS, '0, rdata);
  endtask

  task automatic release_resets();
    repeat (RESET_CYCLES) @(posedge clk);
    while (preset_low_edges < 5) @(posedge pclk);
    @(posedge pclk);
    #0.5ns;
    presetn = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    string view;
    string figures;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // both resets from power-up
    #1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    release_resets();
    @(posedge pclk);
    #1ns;
    wait_ready();
    configure();
    wait_ready();

    // traffic, then rst_n alone in mid-traffic, then presetn alone
    traffic = 1'b1;
    repeat (CROSSINGS / 2 * FRAME_MIN) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    @(posedge pclk);
    #1ns;
    wait_ready();
    repeat (CROSSINGS / 2 * FRAME_MIN) @(posedge clk);
    @(posedge pclk);
    #0.5ns;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #0.5ns;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #1ns;
    configure();
    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    finished = 1'b1;

    if (!$value$plusargs("view=%s", view)) view = "design";
    figures = $sformatf("%0d clk and %0d pclk cycles after reset, %0d decision words, %0d halo words, %0d APB errors",
                        clk_cycles, pclk_cycles, decisions, halo_words, apb_errors);
    foreach (unknown_cycles[name]) begin
      $display("unknown: %s in %0d cycles, last at %0.3f ns as %s", name, unknown_cycles[name], last_unknown[name],
               last_value[name]);
    end
    if (unknown) begin
      $display("FAIL four-state outputs (%s): %0d samples of an unknown control output in %s", view, unknown, figures);
      $fatal(1, "unknown outputs");
    end
    if (decisions == 0 || halo_words == 0 || apb_errors == 0) begin
      $display("FAIL four-state outputs (%s): the run did not reach every output, %s", view, figures);
      $fatal(1, "outputs not exercised");
    end
    $display("PASS four-state outputs (%s): no control output unknown in %s", view, figures);
    $finish;
  end

endmodule
