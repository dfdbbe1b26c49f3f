`timescale 1ns/1ps

module scan_shift_tb;
  import dtt_pkg::*;

  localparam realtime HALF_PERIOD = 5ns;
  localparam realtime PCLK_OFFSET = 3ns;
  localparam int EXTRA_BITS = 200;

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
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dtt_sector dut (.*);

  always #HALF_PERIOD clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #HALF_PERIOD pclk = ~pclk;
  end

  // chain table: index, flip-flops, inversion, clock (0 clk, 1 pclk)
  int length [SCAN_CHAINS];
  bit inverted [SCAN_CHAINS];
  int clock [SCAN_CHAINS];
  bit pattern [SCAN_CHAINS][$];
  int compared [SCAN_CHAINS];
  int wrong [SCAN_CHAINS];
  int first_wrong [SCAN_CHAINS];
  int total_bits = 0;

  initial begin
    string path;
    int file;
    int index;
    int fields;
    int chains;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL scan shift: cannot read %s", path);
    foreach (length[chain]) length[chain] = -1;
    chains = 0;
    while (!$feof(file)) begin
      int flops;
      int inversion;
      int domain;
      fields = $fscanf(file, "%d %d %d %d\n", index, flops, inversion, domain);
      if (fields != 4 || index < 0 || index >= SCAN_CHAINS || flops < 1 || domain > 1) begin
        $fatal(1, "FAIL scan shift: line %0d of %s not read", chains + 1, path);
      end
      length[index] = flops;
      inverted[index] = inversion[0];
      clock[index] = domain;
      chains++;
    end
    $fclose(file);
    foreach (length[chain]) begin
      if (length[chain] < 0) $fatal(1, "FAIL scan shift: chain %0d missing from %s", chain, path);
      if (length[chain] + EXTRA_BITS > total_bits) total_bits = length[chain] + EXTRA_BITS;
    end

    // patterns
    void'($urandom(1));
    foreach (pattern[chain]) begin
      repeat (total_bits) pattern[chain].push_back($urandom_range(1));
      scan_in[chain] = pattern[chain][0];
      first_wrong[chain] = -1;
    end
  end

  // The output after edge m shows the bit that went in at edge m - length + 1.
  task automatic step(input int domain, input int edge_count);
    foreach (length[chain]) begin
      if (clock[chain] != domain) continue;
      if (edge_count >= length[chain] - 1) begin
        logic expected;
        expected = pattern[chain][edge_count - length[chain] + 1] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = edge_count;
        end
      end
      if (edge_count + 1 < total_bits) scan_in[chain] = pattern[chain][edge_count + 1];
    end
  endtask

  bit clk_done = 1'b0;
  bit pclk_done = 1'b0;

  initial begin
    #1;
    for (int edge_count = 0; edge_count < total_bits; edge_count++) begin
      @(negedge clk);
      step(0, edge_count);
    end
    clk_done = 1'b1;
  end

  initial begin
    #1;
    for (int edge_count = 0; edge_count < total_bits; edge_count++) begin
      @(negedge pclk);
      step(1, edge_count);
    end
    pclk_done = 1'b1;
  end

  initial begin
    int failed;
    int flops;

    wait (clk_done && pclk_done);
    failed = 0;
    flops = 0;
    foreach (length[chain]) begin
      flops += length[chain];
      $display("chain %2d: %4d flip-flops on %s, %s, %0d bits compared, %0d wrong%s", chain, length[chain],
               clock[chain] ? "pclk" : "clk", inverted[chain] ? "inverting" : "not inverting", compared[chain],
               wrong[chain], first_wrong[chain] < 0 ? "" : $sformatf(" from edge %0d", first_wrong[chain]));
      if (wrong[chain] || compared[chain] < EXTRA_BITS) failed++;
    end
    if (failed) begin
      $display("FAIL scan shift: %0d of %0d chains do not return their pattern after their length", failed,
               SCAN_CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS scan shift: %0d chains, %0d flip-flops, every pattern out after its chain's length", SCAN_CHAINS,
             flops);
    $finish;
  end

endmodule
