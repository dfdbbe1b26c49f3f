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

  // stage 1 quality
  cfg_t        cfg_first;
  logic [12:0] word_d0;
  logic [14:0] word_rinv;
  logic [15:0] word_tanl;
  logic        quality_next;

  assign cfg_first = slot_cfg_sel ? cfg1 : cfg0;
  assign word_d0 = port_word[W_D0_LSB +: 13];
  assign word_rinv = port_word[W_RINV_LSB +: 15];
  assign word_tanl = port_word[W_TANL_LSB +: 16];

  assign quality_next = port_word[W_VALID_BIT]
                     && port_word[W_MVA_LSB +: 3] >= cfg_first.mva_min
                     && port_word[W_CHI2RPHI_LSB +: 4] <= cfg_first.chi2rphi_max
                     && port_word[W_CHI2RZ_LSB +: 4] <= cfg_first.chi2rz_max
                     && port_word[W_BENDCHI2_LSB +: 3] <= cfg_first.bendchi2_max;

  // stage 1 d0 squared in carry-save form and taken from both radius limits
  // With v = d0[10:0] and s the sign, d0^2 = v^2 - 2^12 s v + 2^22 s modulo 2^23 for every |d0| up to 2047,
  // so d0 needs no complement. r^2 - d0^2 is then the sum of the complemented rows of v^2, the row s v from
  // bit 12 with the 6 for the six complements in its low bits, and r^2 with s at bit 22. The limits join the
  // tree in its second level, which keeps it four levels deep.
  logic        d0_sign;
  logic [10:0] d0_low;
  logic [22:0] square_rows [6];
  logic [22:0] sign_row;
  logic [22:0] level1_sum [2];
  logic [22:0] level1_carry [2];
  logic [22:0] level2_sum;
  logic [22:0] level2_carry;
  logic [22:0] lower_limit;
  logic [22:0] upper_limit;
  logic [22:0] lower_level2_sum;
  logic [22:0] lower_level2_carry;
  logic [22:0] lower_level3_sum;
  logic [22:0] lower_level3_carry;
  logic [22:0] upper_level2_sum;
  logic [22:0] upper_level2_carry;
  logic [22:0] upper_level3_sum;
  logic [22:0] upper_level3_carry;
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
  assign d0_low = word_d0[10:0];

  // diagonal terms, then the cross terms of rows m and m + 5, which do not overlap
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      square_rows[r] = '0;
    end

    for (int i = 0; i < 11; i++) begin
      square_rows[0][2*i] = d0_low[i];
    end

    for (int m = 0; m < 5; m++) begin
      for (int j = m + 1; j < 11; j++) begin
        square_rows[m+1][m+j+1] = d0_low[m] & d0_low[j];
      end
      for (int j = m + 6; j < 11; j++) begin
        square_rows[m+1][m+j+6] = d0_low[m+5] & d0_low[j];
      end
    end
  end

  assign sign_row = {d0_low & {11{d0_sign}}, 9'b0, 3'b110};
  assign lower_limit = {d0_sign, cfg_first.rmin_sq};
  assign upper_limit = {d0_sign, cfg_first.rmax_sq};

  // levels shared by both limits
  assign level1_sum[0] = csa_sum(~square_rows[0], ~square_rows[1], ~square_rows[2]);
  assign level1_carry[0] = csa_carry(~square_rows[0], ~square_rows[1], ~square_rows[2]);
  assign level1_sum[1] = csa_sum(~square_rows[3], ~square_rows[4], ~square_rows[5]);
  assign level1_carry[1] = csa_carry(~square_rows[3], ~square_rows[4], ~square_rows[5]);

  assign level2_sum = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);

  // lower limit
  assign lower_level2_sum = csa_sum(level1_carry[1], sign_row, lower_limit);
  assign lower_level2_carry = csa_carry(level1_carry[1], sign_row, lower_limit);
  assign lower_level3_sum = csa_sum(level2_sum, level2_carry, lower_level2_sum);
  assign lower_level3_carry = csa_carry(level2_sum, level2_carry, lower_level2_sum);
  assign lower_sum_next = csa_sum(lower_level3_sum, lower_level3_carry, lower_level2_carry);
  assign lower_carry_next = csa_carry(lower_level3_sum, lower_level3_carry, lower_level2_carry);

  // upper limit
  assign upper_level2_sum = csa_sum(level1_carry[1], sign_row, upper_limit);
  assign upper_level2_carry = csa_carry(level1_carry[1], sign_row, upper_limit);
  assign upper_level3_sum = csa_sum(level2_sum, level2_carry, upper_level2_sum);
  assign upper_level3_carry = csa_carry(level2_sum, level2_carry, upper_level2_sum);
  assign upper_sum_next = csa_sum(upper_level3_sum, upper_level3_carry, upper_level2_carry);
  assign upper_carry_next = csa_carry(upper_level3_sum, upper_level3_carry, upper_level2_carry);

  // stage 2 registers
  logic        valid_second;
  logic        quality_second;
  logic        cfg_sel_second;
  logic        bank_second;
  logic [12:0] d0_second;
  logic [14:0] rinv_second;
  logic [15:0] tanl_second;
  logic [11:0] phi0_second;
  logic [11:0] z0_second;
  logic [22:0] lower_sum_second;
  logic [22:2] lower_carry_second;
  logic [22:0] upper_sum_second;
  logic [22:2] upper_carry_second;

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
    d0_second <= word_d0;
    rinv_second <= word_rinv;
    tanl_second <= word_tanl;
    phi0_second <= port_word[W_PHI0_LSB +: 12];
    z0_second <= port_word[W_Z0_LSB +: 12];
    lower_sum_second <= lower_sum_next;
    lower_carry_second <= lower_carry_next[22:2];
    upper_sum_second <= upper_sum_next;
    upper_carry_second <= upper_carry_next[22:2];
  end

  // stage 2 cuts and binning
  cfg_t        cfg_second;
  logic        pass;
  logic [1:0]  ring;
  logic        displaced;
  logic        candidate;
  logic [22:0] lower_radicand;
  logic [22:0] upper_radicand;

  // A magnitude is compared with a limit by the sign of the word, |x| <= m being x <= m or x + m >= 0,
  // so that no word is negated on the way.
  function automatic logic magnitude_within(input logic signed [17:0] value, input logic signed [17:0] limit);
    return value < 0 ? value + limit >= 0 : value <= limit;
  endfunction

  function automatic logic magnitude_reaches(input logic signed [17:0] value, input logic signed [17:0] limit);
    return value < 0 ? value + limit <= 0 : value >= limit;
  endfunction

  assign cfg_second = cfg_sel_second ? cfg1 : cfg0;

  assign pass = valid_second
             && quality_second
             && magnitude_within(18'($signed(d0_second)), 18'(cfg_second.d0_max))
             && magnitude_within(18'($signed(rinv_second)), 18'(cfg_second.rinv_max));

  assign ring = 2'(magnitude_reaches(18'($signed(tanl_second)), 18'(cfg_second.eta_b0)))
              + 2'(magnitude_reaches(18'($signed(tanl_second)), 18'(cfg_second.eta_b1)))
              + 2'(magnitude_reaches(18'($signed(tanl_second)), 18'(cfg_second.eta_b2)));

  assign displaced = magnitude_reaches(18'($signed(d0_second)), 18'(cfg_second.d0_disp));

  // stage 2 radicands, negative when the limit is below |d0|
  // The last carry rows are 0 in their two low bits, so those are not registered.
  assign lower_radicand = lower_sum_second + {lower_carry_second, 2'b0};
  assign upper_radicand = upper_sum_second + {upper_carry_second, 2'b0};

  assign candidate = pass && displaced && magnitude_within(18'($signed(d0_second)), 18'd2047) && !upper_radicand[22];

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

  assign fields_third = {ring, z0_second, d0_second[11:0], phi0_second};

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
