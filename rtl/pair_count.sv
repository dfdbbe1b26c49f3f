module pair_count #(
  parameter int TESTERS = dtt_pkg::TESTERS,
  parameter int POSITIONS = 2 * TESTERS
)
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic [TESTERS-1:0]   pass,
  input  logic [POSITIONS-1:0] ring_valid,

  input  logic                 slot_first,
  input  logic                 slot_last,
  input  logic [7:0]           slot_xnum,
  input  logic [7:0]           slot_cands,

  output logic                 pair_done,
  output logic [7:0]           pair_xnum,
  output logic [7:0]           pair_pass,
  output logic [8:0]           pair_tests,
  output logic [7:0]           pair_cands,
  output logic                 pair_overflow,
  output logic                 pair_untested
);

  localparam int TESTER_DEPTH = 4;

  logic [3:0]              tests_now;
  logic [8:0]              test_base;
  logic [8:0]              test_total;
  logic [8:0]              test_sum;
  logic [9:0]              small_cands;
  logic [8:0]              cand_pairs;
  logic [8:0]              pair_pairs;
  logic [TESTER_DEPTH-1:0] first_delay;
  logic [TESTER_DEPTH-1:0] last_delay;
  logic [3:0]              pass_now;
  logic [8:0]              pass_total;

  // a column tests when both of its positions are occupied
  always_comb begin
    tests_now = '0;
    for (int t = 0; t < TESTERS; t++) begin
      tests_now = tests_now + 4'(ring_valid[t] && ring_valid[POSITIONS-1-t]);
    end
  end

  assign test_base = slot_first ? 9'd0 : test_sum;
  assign test_total = test_base + 9'(tests_now);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      test_sum <= '0;
    end else begin
      test_sum <= test_total;
    end
  end

  // crossing record, held from the last slot clock until pair_done
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pair_xnum <= '0;
      pair_tests <= '0;
      pair_cands <= '0;
      pair_overflow <= 1'b0;
      pair_untested <= 1'b0;
    end else begin
      if (slot_last) begin
        pair_xnum <= slot_xnum;
        pair_tests <= test_total;
        pair_cands <= slot_cands;
        pair_overflow <= slot_cands > 8'd64;
      end
      if (last_delay[0]) begin
        pair_untested <= pair_cands >= 8'd32 || pair_tests < pair_pairs;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_last) begin
      pair_pairs <= cand_pairs;
    end
  end

  // n(n-1)/2 for fewer than 32 candidates, more pairs than any slot can test otherwise
  assign small_cands = 10'(slot_cands[4:0]);
  assign cand_pairs = 9'((small_cands * (small_cands - 10'd1)) >> 1);

  // pass bits leave the testers four clocks after the ring clock that holds the pair
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[TESTER_DEPTH-2:0], slot_first};
      last_delay <= {last_delay[TESTER_DEPTH-2:0], slot_last};
    end
  end

  always_comb begin
    pass_now = '0;
    for (int t = 0; t < TESTERS; t++) begin
      pass_now = pass_now + 4'(pass[t]);
    end
  end

  assign pass_total = (first_delay[TESTER_DEPTH-1] ? 9'd0 : 9'(pair_pass)) + 9'(pass_now);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pair_pass <= '0;
      pair_done <= 1'b0;
    end else begin
      pair_pass <= pass_total[8] ? 8'd255 : pass_total[7:0];
      pair_done <= last_delay[TESTER_DEPTH-1];
    end
  end

endmodule
