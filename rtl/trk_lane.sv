module trk_lane
  import dtt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        link_valid,
  input  logic [95:0] link_word,

  input  logic        slot_live,
  input  logic [7:0]  slot_xnum,
  input  logic        slot_cfg_sel,

  input  cfg_t        cfg0,
  input  cfg_t        cfg1,

  input  logic        scan_rd,
  input  logic        scan_bank,
  input  logic [4:0]  scan_addr,
  input  logic        scan_snap,
  output logic [39:0] scan_even,
  output logic [39:0] scan_odd,

  output logic        cand_valid,
  output logic [63:0] cand_entry
);

  localparam int SQRT_LATENCY = 4;

  // port flops
  logic        port_valid;
  logic [95:0] port_word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= link_word;
  end

  // pipeline clock gate
  logic [SQRT_LATENCY:0] live_pipe;
  logic                  gated_clk;
  logic                  pipe_enable;

  assign pipe_enable = !rst_sync_n || slot_live || (|live_pipe);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      live_pipe <= '0;
    end else begin
      live_pipe <= {live_pipe[SQRT_LATENCY-1:0], slot_live};
    end
  end

  // stage 1 magnitudes and quality
  cfg_t        cfg_first;
  logic [12:0] word_d0;
  logic [14:0] word_rinv;
  logic [15:0] word_tanl;
  logic [12:0] abs_d0_next;
  logic [14:0] abs_rinv_next;
  logic [15:0] abs_tanl_next;
  logic        quality_next;

  assign cfg_first = slot_cfg_sel ? cfg1 : cfg0;
  assign word_d0 = port_word[W_D0_LSB +: 13];
  assign word_rinv = port_word[W_RINV_LSB +: 15];
  assign word_tanl = port_word[W_TANL_LSB +: 16];

  assign abs_d0_next = (word_d0 ^ {13{word_d0[12]}}) + 13'(word_d0[12]);
  assign abs_rinv_next = (word_rinv ^ {15{word_rinv[14]}}) + 15'(word_rinv[14]);
  assign abs_tanl_next = (word_tanl ^ {16{word_tanl[15]}}) + 16'(word_tanl[15]);

  assign quality_next = port_word[W_VALID_BIT]
                     && port_word[W_MVA_LSB +: 3] >= cfg_first.mva_min
                     && port_word[W_CHI2RPHI_LSB +: 4] <= cfg_first.chi2rphi_max
                     && port_word[W_CHI2RZ_LSB +: 4] <= cfg_first.chi2rz_max
                     && port_word[W_BENDCHI2_LSB +: 3] <= cfg_first.bendchi2_max;

  // stage 1 d0 squared in carry-save form and taken from both radius limits
  // with y = d0 ^ sign, |d0|^2 = y^2 + sign * (2y + 1) for every |d0| up to 2047
  logic        d0_sign;
  logic [10:0] square_base;
  logic [22:0] square_rows [7];
  logic [22:0] level1_sum [2];
  logic [22:0] level1_carry [2];
  logic [22:0] level2_sum;
  logic [22:0] level2_carry;
  logic [22:0] level3_sum;
  logic [22:0] level3_carry;
  logic [22:0] square_sum;
  logic [22:0] square_carry;
  logic [22:0] rmin_bias;
  logic [22:0] rmax_bias;
  logic [22:0] lower_sum_next;
  logic [22:0] lower_carry_next;
  logic [22:0] upper_sum_next;
  logic [22:0] upper_carry_next;

  function automatic logic [22:0] csa_sum(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [22:0] csa_carry(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[21:0], 1'b0};
  endfunction

  assign d0_sign = word_d0[12];
  assign square_base = word_d0[10:0] ^ {11{d0_sign}};

  // diagonal terms, then the cross terms of rows m and m + 5, which do not overlap, and the sign correction
  always_comb begin
    for (int r = 0; r < 7; r++) begin
      square_rows[r] = '0;
    end

    for (int i = 0; i < 11; i++) begin
      square_rows[0][2*i] = square_base[i];
    end

    for (int m = 0; m < 5; m++) begin
      for (int j = m + 1; j < 11; j++) begin
        square_rows[m+1][m+j+1] = square_base[m] & square_base[j];
      end
      for (int j = m + 6; j < 11; j++) begin
        square_rows[m+1][m+j+6] = square_base[m+5] & square_base[j];
      end
    end

    square_rows[6][11:0] = {square_base, 1'b1} & {12{d0_sign}};
  end

  assign level1_sum[0] = csa_sum(square_rows[0], square_rows[1], square_rows[2]);
  assign level1_carry[0] = csa_carry(square_rows[0], square_rows[1], square_rows[2]);
  assign level1_sum[1] = csa_sum(square_rows[3], square_rows[4], square_rows[5]);
  assign level1_carry[1] = csa_carry(square_rows[3], square_rows[4], square_rows[5]);

  assign level2_sum = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);

  assign level3_sum = csa_sum(level2_sum, level2_carry, level1_carry[1]);
  assign level3_carry = csa_carry(level2_sum, level2_carry, level1_carry[1]);

  assign square_sum = csa_sum(level3_sum, level3_carry, square_rows[6]);
  assign square_carry = csa_carry(level3_sum, level3_carry, square_rows[6]);

  // r^2 - a - b = r^2 + 2 + ~a + ~b in 23-bit two's complement
  assign rmin_bias = {1'b0, cfg_first.rmin_sq} + 23'd2;
  assign rmax_bias = {1'b0, cfg_first.rmax_sq} + 23'd2;

  assign lower_sum_next = csa_sum(rmin_bias, ~square_sum, ~square_carry);
  assign lower_carry_next = csa_carry(rmin_bias, ~square_sum, ~square_carry);
  assign upper_sum_next = csa_sum(rmax_bias, ~square_sum, ~square_carry);
  assign upper_carry_next = csa_carry(rmax_bias, ~square_sum, ~square_carry);

  // stage 2 registers
  logic        valid_second;
  logic        quality_second;
  logic        cfg_sel_second;
  logic        bank_second;
  logic [12:0] abs_d0_second;
  logic [14:0] abs_rinv_second;
  logic [15:0] abs_tanl_second;
  logic [11:0] phi0_second;
  logic [11:0] d0_second;
  logic [11:0] z0_second;
  logic [22:0] lower_sum_second;
  logic [22:0] lower_carry_second;
  logic [22:0] upper_sum_second;
  logic [22:0] upper_carry_second;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      valid_second <= 1'b0;
    end else begin
      valid_second <= port_valid && slot_live;
    end
  end

  always_ff @(posedge gated_clk) begin
    quality_second <= quality_next;
    cfg_sel_second <= slot_cfg_sel;
    bank_second <= slot_xnum[0];
    abs_d0_second <= abs_d0_next;
    abs_rinv_second <= abs_rinv_next;
    abs_tanl_second <= abs_tanl_next;
    phi0_second <= port_word[W_PHI0_LSB +: 12];
    d0_second <= word_d0[11:0];
    z0_second <= port_word[W_Z0_LSB +: 12];
    lower_sum_second <= lower_sum_next;
    lower_carry_second <= lower_carry_next;
    upper_sum_second <= upper_sum_next;
    upper_carry_second <= upper_carry_next;
  end

  // stage 2 cuts and binning
  cfg_t        cfg_second;
  logic        pass;
  logic [1:0]  ring;
  logic        displaced;
  logic        candidate;
  logic [22:0] lower_radicand;
  logic [22:0] upper_radicand;

  assign cfg_second = cfg_sel_second ? cfg1 : cfg0;

  assign pass = valid_second
             && quality_second
             && abs_d0_second <= cfg_second.d0_max
             && abs_rinv_second <= cfg_second.rinv_max;

  assign ring = 2'(abs_tanl_second >= cfg_second.eta_b0)
              + 2'(abs_tanl_second >= cfg_second.eta_b1)
              + 2'(abs_tanl_second >= cfg_second.eta_b2);

  assign displaced = abs_d0_second >= cfg_second.d0_disp;

  // stage 2 radicands, negative when the limit is below |d0|
  assign lower_radicand = lower_sum_second + lower_carry_second;
  assign upper_radicand = upper_sum_second + upper_carry_second;

  assign candidate = pass && displaced && abs_d0_second[12:11] == 2'b00 && !upper_radicand[22];

  // histogram request
  logic       upd_valid;
  logic       upd_bank;
  logic [5:0] upd_bin;
  logic [2:0] upd_field;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    upd_bank <= bank_second;
    upd_bin <= phi0_second[11:6];
    upd_field <= {ring, displaced};
  end

  hist_update u_hist (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .upd_valid  (upd_valid),
    .upd_bank   (upd_bank),
    .upd_bin    (upd_bin),
    .upd_field  (upd_field),
    .scan_rd    (scan_rd),
    .scan_bank  (scan_bank),
    .scan_addr  (scan_addr),
    .scan_snap  (scan_snap),
    .scan_even  (scan_even),
    .scan_odd   (scan_odd)
  );

  // stages 3 to 6: radius terms
  logic [10:0] lower_root;
  logic [10:0] upper_root;

  isqrt u_sqrt_lower (
    .clk      (gated_clk),
    .radicand (lower_radicand[21:0]),
    .clear    (lower_radicand[22]),
    .root     (lower_root)
  );

  isqrt u_sqrt_upper (
    .clk      (gated_clk),
    .radicand (upper_radicand[21:0]),
    .clear    (upper_radicand[22]),
    .root     (upper_root)
  );

  // entry fields alongside the square roots
  logic [SQRT_LATENCY-1:0]       candidate_pipe;
  logic [SQRT_LATENCY-1:0][37:0] fields_pipe;
  logic [37:0]                   fields_third;

  assign fields_third = {ring, z0_second, d0_second, phi0_second};

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      candidate_pipe <= '0;
    end else begin
      candidate_pipe <= {candidate_pipe[SQRT_LATENCY-2:0], candidate};
    end
  end

  always_ff @(posedge gated_clk) begin
    fields_pipe <= {fields_pipe[SQRT_LATENCY-2:0], fields_third};
  end

  // store entry
  logic [37:0] fields_last;
  logic [1:0]  lane_number;

  assign fields_last = fields_pipe[SQRT_LATENCY-1];
  assign lane_number = 2'(LANE);
  assign cand_valid = candidate_pipe[SQRT_LATENCY-1];

  always_comb begin
    cand_entry = '0;
    cand_entry[E_PHI0_LSB +: 12] = fields_last[11:0];
    cand_entry[E_D0_LSB +: 12] = fields_last[23:12];
    cand_entry[E_Z0_LSB +: 12] = fields_last[35:24];
    cand_entry[E_L_LSB +: 12] = {1'b0, lower_root};
    cand_entry[E_U_LSB +: 12] = {1'b0, upper_root};
    cand_entry[E_LANE_LSB +: 2] = lane_number;
    cand_entry[E_RING_LSB +: 2] = fields_last[37:36];
  end

endmodule
