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

  input  logic        cfg_sel,
  input  logic [9:0]  s_min [2],
  input  logic [11:0] z_window [2],

  output logic        pass
);

  logic gate_enable;
  logic gated_clk;

  logic        a_valid;
  logic        a_backward;
  logic [6:0]  a_angle_forward;
  logic [6:0]  a_angle_backward;
  logic [12:0] a_dz_forward;
  logic [12:0] a_dz_backward;

  logic [12:0] dphi_forward;
  logic [12:0] dphi_backward;
  logic [6:0]  angle_index;
  logic [7:0]  versine;
  logic [9:0]  sine;
  logic        flip;
  logic        z_ok;

  logic               b_valid;
  logic               b_sel;
  logic               b_z_ok;
  logic [7:0]         b_versine;
  logic [9:0]         b_sine;
  logic signed [12:0] b_d0_i;
  logic signed [12:0] b_d0_j;
  logic [11:0]        b_lower;
  logic [11:0]        b_upper;

  logic signed [16:0] ni_low;
  logic signed [16:0] ni_high;
  logic signed [16:0] nj_low;
  logic signed [16:0] nj_high;

  logic               c_valid;
  logic               c_ok;
  logic signed [13:0] c_d0_difference;
  logic signed [16:0] c_ni_low;
  logic signed [16:0] c_ni_high;
  logic signed [16:0] c_nj_low;
  logic signed [16:0] c_nj_high;
  logic [16:0]        c_lower_low;
  logic [16:0]        c_lower_high;
  logic [16:0]        c_upper_low;
  logic [16:0]        c_upper_high;

  logic signed [23:0] ni;
  logic signed [23:0] nj;

  logic               d_valid;
  logic signed [23:0] d_ni;
  logic signed [23:0] d_nj;
  logic [21:0]        d_lower;
  logic [21:0]        d_upper;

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

  always_ff @(posedge clk) begin
    a_backward <= dphi_forward[12];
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
  assign flip = a_backward;
  assign angle_index = flip ? a_angle_backward : a_angle_forward;

  pair_trig_rom u_trig_rom (
    .index   (angle_index),
    .versine (versine),
    .sine    (sine)
  );

  assign z_ok = $signed(a_dz_forward) <= $signed({1'b0, z_window[cfg_sel]}) && $signed(a_dz_backward) <= $signed({1'b0, z_window[cfg_sel]});

  // stage b folds the sign of S into both d0, so that Ni and Nj must come out positive
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_sel <= cfg_sel;
    b_z_ok <= z_ok;
    b_versine <= versine;
    b_sine <= sine;
    b_d0_i <= flip ? -{d0_i[11], d0_i} : {d0_i[11], d0_i};
    b_d0_j <= flip ? -{d0_j[11], d0_j} : {d0_j[11], d0_j};
    b_lower <= lower_i;
    b_upper <= upper_i;
  end

  // stage c forms partial products on the low and high halves of the table values
  // d0 Cq is formed as 1024 d0 - d0 (1024 - Cq), which needs only the 8-bit versine
  assign ni_low = b_d0_i * $signed({1'b0, b_versine[3:0]});
  assign ni_high = b_d0_i * $signed({1'b0, b_versine[7:4]});
  assign nj_low = b_d0_j * $signed({1'b0, b_versine[3:0]});
  assign nj_high = b_d0_j * $signed({1'b0, b_versine[7:4]});

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_ok <= b_z_ok && b_sine >= s_min[b_sel];
    c_d0_difference <= 14'(b_d0_i) - 14'(b_d0_j);
    c_ni_low <= ni_low;
    c_ni_high <= ni_high;
    c_nj_low <= nj_low;
    c_nj_high <= nj_high;
    c_lower_low <= b_lower * b_sine[4:0];
    c_lower_high <= b_lower * b_sine[9:5];
    c_upper_low <= b_upper * b_sine[4:0];
    c_upper_high <= b_upper * b_sine[9:5];
  end

  // stage d sums Ni = d0_i Cq - 1024 d0_j, Nj = 1024 d0_i - d0_j Cq and the bounds L Sm and U Sm
  assign ni = (24'(c_d0_difference) <<< 10) - 24'(c_ni_low) - (24'(c_ni_high) <<< 4);
  assign nj = (24'(c_d0_difference) <<< 10) + 24'(c_nj_low) + (24'(c_nj_high) <<< 4);

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid && c_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    d_ni <= ni;
    d_nj <= nj;
    d_lower <= 22'(c_lower_low) + (22'(c_lower_high) << 5);
    d_upper <= 22'(c_upper_low) + (22'(c_upper_high) << 5);
  end

  // stage e passes a pair with both flight distances ahead and the radius within its bounds
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      pass <= 1'b0;
    end else begin
      pass <= d_valid && d_ni > 24'sd0 && d_nj > 24'sd0 && d_ni >= $signed({2'b00, d_lower}) && d_ni <= $signed({2'b00, d_upper});
    end
  end

endmodule
