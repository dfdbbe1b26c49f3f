package dtt_pkg;

  // sizing
  parameter int TESTERS = 10;
  parameter int LANES = 4;
  parameter int BINS = 64;
  parameter int FIELDS = 8;
  parameter int SCAN_CHAINS = 17;

  // frame lengths
  parameter int FRAME_MIN = 33;
  parameter int FRAME_MAX = 34;

  // track word fields
  parameter int W_RINV_LSB = 0;
  parameter int W_PHI0_LSB = 15;
  parameter int W_TANL_LSB = 27;
  parameter int W_Z0_LSB = 43;
  parameter int W_D0_LSB = 55;
  parameter int W_CHI2RPHI_LSB = 68;
  parameter int W_CHI2RZ_LSB = 72;
  parameter int W_BENDCHI2_LSB = 76;
  parameter int W_HITPATTERN_LSB = 79;
  parameter int W_MVA_LSB = 86;
  parameter int W_MVA_EXTRA_LSB = 89;
  parameter int W_VALID_BIT = 95;

  // store entry fields
  parameter int E_PHI0_LSB = 0;
  parameter int E_D0_LSB = 12;
  parameter int E_Z0_LSB = 24;
  parameter int E_L_LSB = 36;
  parameter int E_U_LSB = 48;
  parameter int E_LANE_LSB = 60;
  parameter int E_RING_LSB = 62;

  // configuration set
  typedef struct packed {
    logic [12:0] d0_max;
    logic [14:0] rinv_max;
    logic [2:0]  mva_min;
    logic [3:0]  chi2rphi_max;
    logic [3:0]  chi2rz_max;
    logic [2:0]  bendchi2_max;
    logic [12:0] d0_disp;
    logic [15:0] eta_b0;
    logic [15:0] eta_b1;
    logic [15:0] eta_b2;
    logic [21:0] rmin_sq;
    logic [21:0] rmax_sq;
    logic [9:0]  s_min;
    logic [11:0] z_window;
    logic [7:0]  vtx_count;
    logic [FIELDS-1:0][9:0] thr;
  } cfg_t;

endpackage
