module pair_tester (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        next_valid,
  input  logic [11:0] next_phi_i,
  input  logic [11:0] next_phi_j,
  input  logic [11:0] next_z_i,
  input  logic [11:0] next_z_j,

  input  logic [11:0] d0_i,
  input  logic [11:0] d0_j,
  input  logic [11:0] lower_i,
  input  logic [11:0] upper_i,

  input  logic        z_window_load,
  input  logic [11:0] z_window_next,
  input  logic        s_min_load,
  input  logic [9:0]  s_min_next,

  output logic        pass
);

  logic gate_enable;
  logic gated_clk;

  logic [11:0] z_window;
  logic [9:0]  s_min;

  logic        a_valid;
  logic        a_backward;
  logic        a_flip;
  logic [6:0]  a_angle_forward;
  logic [6:0]  a_angle_backward;
  logic [12:0] a_dz_forward;
  logic [12:0] a_dz_backward;

  logic [12:0] dphi_forward;
  logic [12:0] dphi_backward;
  logic [6:0]  angle_index;
  logic [7:0]  versine;
  logic [9:0]  sine;
  logic        z_ok;

  logic               b_valid;
  logic               b_flip;
  logic               b_z_ok;
  logic [7:0]         b_versine_i;
  logic [7:0]         b_versine_j;
  logic [9:0]         b_sine_lower;
  logic [9:0]         b_sine_upper;
  logic [11:0]        b_d0_i;
  logic [11:0]        b_d0_j;
  logic [12:0]        b_d0_difference;
  logic [11:0]        b_lower;
  logic [11:0]        b_upper;

  logic [19:0]        product_i_sum;
  logic [19:0]        product_i_carry;
  logic [19:0]        product_j_sum;
  logic [19:0]        product_j_carry;
  logic [21:0]        lower_sum;
  logic [21:0]        lower_carry;
  logic [21:0]        upper_sum;
  logic [21:0]        upper_carry;

  logic               c_valid;
  logic [18:0]        correction;
  logic [23:0]        c_base_i;
  logic [23:0]        c_base_j;
  logic               c_ok;
  logic [18:0]        c_product_i_sum;
  logic [19:5]        c_product_i_carry;
  logic [18:0]        c_product_j_sum;
  logic [19:5]        c_product_j_carry;
  logic [20:0]        c_lower_sum;
  logic [21:6]        c_lower_carry;
  logic [20:0]        c_upper_sum;
  logic [21:6]        c_upper_carry;

  logic signed [23:0] ni;
  logic [12:0]        lower_low;
  logic [12:0]        upper_low;
  logic [23:0]        nj_less_one;

  logic               d_valid;
  logic signed [11:0] d_ni_high;
  logic               d_ni_low_set;
  logic               d_lower_low_ok;
  logic               d_upper_low_ok;
  logic               d_nj_ahead;
  logic [8:0]         d_lower_high_sum;
  logic [9:0]         d_lower_high_carry;
  logic               d_lower_high_in;
  logic [8:0]         d_upper_high_sum;
  logic [9:0]         d_upper_high_carry;
  logic               d_upper_high_in;
  logic [9:0]         lower_high;
  logic [9:0]         upper_high;

  logic               ni_ahead;
  logic               above_lower;
  logic               below_upper;

  // pair-test constants of the slot, held next to their compares on the free-running clock
  always_ff @(posedge clk) begin
    if (z_window_load) begin
      z_window <= z_window_next;
    end
    if (s_min_load) begin
      s_min <= s_min_next;
    end
  end

  // stage a works on the ring's next state, so it holds the pair that the ring shows in this clock
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= next_valid;
    end
  end

  // both differences are formed, so that stage b needs no negation
  assign dphi_forward = {1'b0, next_phi_j} - {1'b0, next_phi_i};
  assign dphi_backward = {1'b0, next_phi_i} - {1'b0, next_phi_j};

  // the sign of dphi is registered twice, once for the table index and once for the flip of d0
  always_ff @(posedge clk) begin
    a_backward <= dphi_forward[12];
    a_flip <= dphi_forward[12];
    a_angle_forward <= dphi_forward[11:5];
    a_angle_backward <= dphi_backward[11:5];
    a_dz_forward <= {next_z_i[11], next_z_i} - {next_z_j[11], next_z_j};
    a_dz_backward <= {next_z_j[11], next_z_j} - {next_z_i[11], next_z_i};
  end

  // idle testers stop their clock once the pipeline is empty
  assign gate_enable = a_valid || b_valid || c_valid || d_valid || pass || !rst_sync_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // table index of |dphi| div 32
  assign angle_index = a_backward ? a_angle_backward : a_angle_forward;

  pair_trig_rom u_trig_rom (
    .index   (angle_index),
    .versine (versine),
    .sine    (sine)
  );

  assign z_ok = $signed(a_dz_forward) <= $signed({1'b0, z_window}) && $signed(a_dz_backward) <= $signed({1'b0, z_window});

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // stage b complements both d0 when S is negative, so that Ni and Nj must come out positive, and adds 2048
  // to make them unsigned. Stage c makes up for both. The table values are registered twice, one copy for
  // each pair of products, to halve their fan-out.
  always_ff @(posedge gated_clk) begin
    b_flip <= a_flip;
    b_z_ok <= z_ok;
    b_versine_i <= versine;
    b_versine_j <= versine;
    b_sine_lower <= sine;
    b_sine_upper <= sine;
    b_d0_i <= d0_i ^ {!a_flip, {11{a_flip}}};
    b_d0_j <= d0_j ^ {!a_flip, {11{a_flip}}};
    b_d0_difference <= a_flip ? 13'($signed(d0_j)) - 13'($signed(d0_i)) : 13'($signed(d0_i)) - 13'($signed(d0_j));
    b_lower <= lower_i;
    b_upper <= upper_i;
  end

  // stage c forms the four products in carry-save form, so that their carry chains fall into stage d
  // d0 Cq is formed as 1024 d0 - d0 (1024 - Cq), which needs only the 8-bit versine
  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (8)
  ) u_product_i (
    .a     (b_d0_i),
    .b     (b_versine_i),
    .sum   (product_i_sum),
    .carry (product_i_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (8)
  ) u_product_j (
    .a     (b_d0_j),
    .b     (b_versine_j),
    .sum   (product_j_sum),
    .carry (product_j_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (10)
  ) u_product_lower (
    .a     (b_lower),
    .b     (b_sine_lower),
    .sum   (lower_sum),
    .carry (lower_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (10)
  ) u_product_upper (
    .a     (b_upper),
    .b     (b_sine_upper),
    .sum   (upper_sum),
    .carry (upper_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  // The correction 2048 V, less V when S is negative, turns each product back into d0 times the versine.
  // It is added to 1024 (d0_i - d0_j), formed in stage b, so that stage d adds three rows, and the base of
  // Nj already holds the 1 taken off for its sign. Only the row bits that the trees can set are registered.
  // The carry rows start at bit 5 with 8 rows and at bit 6 with 10 rows, and no sum row reaches the top bit.
  assign correction = {b_versine_i, 11'b0} - (b_flip ? 19'(b_versine_i) : '0);

  always_ff @(posedge gated_clk) begin
    c_base_i <= (24'($signed(b_d0_difference)) <<< 10) + 24'(correction);
    c_base_j <= (24'($signed(b_d0_difference)) <<< 10) - 24'(correction) - 24'd1;
    c_ok <= b_z_ok && b_sine_upper >= s_min;
    c_product_i_sum <= product_i_sum[18:0];
    c_product_i_carry <= product_i_carry[19:5];
    c_product_j_sum <= product_j_sum[18:0];
    c_product_j_carry <= product_j_carry[19:5];
    c_lower_sum <= lower_sum[20:0];
    c_lower_carry <= lower_carry[21:6];
    c_upper_sum <= upper_sum[20:0];
    c_upper_carry <= upper_carry[21:6];
  end

  // stage d sums Ni = d0_i Cq - 1024 d0_j, Nj = 1024 d0_i - d0_j Cq and the bounds L Sm and U Sm
  // Only the sign of Nj - 1 is kept. The compares of Ni with its bounds are split at bit 12: the low halves,
  // which leave the adders first, are compared here and the high halves in stage e, where the bounds' high
  // halves are added from their two rows and the carry out of the low half.
  assign ni = c_base_i - 24'(c_product_i_sum) - 24'({c_product_i_carry, 5'b0});
  assign nj_less_one = c_base_j + 24'(c_product_j_sum) + 24'({c_product_j_carry, 5'b0});
  assign lower_low = 13'(c_lower_sum[11:0]) + 13'({c_lower_carry[11:6], 6'b0});
  assign upper_low = 13'(c_upper_sum[11:0]) + 13'({c_upper_carry[11:6], 6'b0});

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid && c_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    d_nj_ahead <= !nj_less_one[23];
    d_ni_high <= ni[23:12];
    d_ni_low_set <= ni[11:0] != '0;
    d_lower_low_ok <= ni[11:0] >= lower_low[11:0];
    d_upper_low_ok <= ni[11:0] <= upper_low[11:0];
    d_lower_high_sum <= c_lower_sum[20:12];
    d_lower_high_carry <= c_lower_carry[21:12];
    d_lower_high_in <= lower_low[12];
    d_upper_high_sum <= c_upper_sum[20:12];
    d_upper_high_carry <= c_upper_carry[21:12];
    d_upper_high_in <= upper_low[12];
  end

  // stage e passes a pair with both flight distances ahead and the radius within its bounds
  assign ni_ahead = !d_ni_high[11] && (d_ni_high != '0 || d_ni_low_set);
  assign lower_high = 10'(d_lower_high_sum) + d_lower_high_carry + 10'(d_lower_high_in);
  assign upper_high = 10'(d_upper_high_sum) + d_upper_high_carry + 10'(d_upper_high_in);
  assign above_lower = d_ni_high > $signed({2'b00, lower_high}) || (d_ni_high == $signed({2'b00, lower_high}) && d_lower_low_ok);
  assign below_upper = d_ni_high < $signed({2'b00, upper_high}) || (d_ni_high == $signed({2'b00, upper_high}) && d_upper_low_ok);

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      pass <= 1'b0;
    end else begin
      pass <= d_valid && d_nj_ahead && ni_ahead && above_lower && below_upper;
    end
  end

endmodule
