module apb_regs
  import dtt_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        clk_rst_sync_n,
  input  logic        prst_sampled_n,
  input  logic        clk_rst_sampled_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the clk domain
  output logic        commit_req,
  output cfg_t        committed,
  input  logic        commit_ack,
  input  logic        cfg_loaded,
  input  logic        cfg_busy,
  input  logic [63:0] stat_snapshot
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMIT = 10'h001;
  localparam logic [9:0] ADDR_STAT_XINGS = 10'h002;
  localparam logic [9:0] ADDR_STAT_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_CFG_FIRST = 10'h004;
  localparam logic [9:0] ADDR_CFG_LAST = 10'h017;
  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(TESTERS), 8'h01};

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQUEST,
    HS_RELEASE
  } handshake_t;

  // synchronizers from the clk domain, reset with it so that presetn alone does not look like a lost configuration
  logic ack_sync;
  logic loaded_sync;
  logic clk_busy_sync;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk   (pclk),
    .rst_n (clk_rst_sync_n),
    .d     ({commit_ack, cfg_loaded, cfg_busy}),
    .q     ({ack_sync, loaded_sync, clk_busy_sync})
  );

  // handshake state
  handshake_t state;
  logic       ready;
  logic       reload_due;
  logic       busy;
  logic       hold_writes;
  logic       start_commit;
  logic       commit_load;

  assign ready = clk_rst_sync_n && loaded_sync;
  assign reload_due = clk_rst_sync_n && !loaded_sync;
  assign busy = state != HS_IDLE || reload_due || ack_sync || clk_busy_sync;

  // Writes wait on the sampled view of rst_n, because the working registers
  // keep their value through rst_n and must not see its assertion mid-edge.
  assign hold_writes = state != HS_IDLE || (clk_rst_sampled_n && !loaded_sync) || ack_sync || clk_busy_sync;

  // address decode
  logic [9:0] word_index;
  logic       access;
  logic       aligned;
  logic       is_commit;
  logic       is_config;
  logic       is_status;
  logic       mapped;
  logic       commit_bit;
  logic       must_wait;
  logic       error;
  logic       write_done;
  logic       config_write;

  assign word_index = apb_paddr[11:2];
  assign access = apb_psel && apb_penable;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_commit = aligned && word_index == ADDR_COMMIT;
  assign is_config = aligned && word_index >= ADDR_CFG_FIRST && word_index <= ADDR_CFG_LAST;
  assign is_status = aligned && (word_index == ADDR_ID || word_index == ADDR_STAT_XINGS || word_index == ADDR_STAT_ERRORS);
  assign mapped = is_commit || is_config || is_status;
  assign commit_bit = apb_pwdata[0];

  // configuration writes and commits wait for the handshake, while errors and a commit before ready answer at once
  assign must_wait = apb_pwrite && hold_writes && (is_config || (is_commit && commit_bit && ready));
  assign error = !mapped || (apb_pwrite && is_status) || (apb_pwrite && is_commit && commit_bit && !ready);

  assign apb_pready = prst_sync_n && prst_sampled_n && access && !must_wait;
  assign apb_pslverr = apb_pready && error;
  assign write_done = apb_pready && apb_pwrite && !error;
  assign start_commit = write_done && is_commit && commit_bit;

  // the same write as write_done, with no term of the rst_n view that asserts at once
  assign config_write = prst_sync_n && prst_sampled_n && access && apb_pwrite && is_config && !hold_writes;

  // working registers
  cfg_t       working;
  logic [4:0] config_index;
  logic [2:0] thr_index;

  assign config_index = 5'(word_index - ADDR_CFG_FIRST);
  assign thr_index = 3'(config_index - 5'd12);

  // The working registers clear on the sampled view of presetn, so that a
  // commit decided at its assertion still copies them whole.
  always_ff @(posedge pclk) begin
    if (!prst_sampled_n) begin
      working.d0_max <= 13'h1000;
      working.rinv_max <= 15'h4000;
      working.mva_min <= 3'h0;
      working.chi2rphi_max <= 4'hF;
      working.chi2rz_max <= 4'hF;
      working.bendchi2_max <= 3'h7;
      working.d0_disp <= 13'h0080;
      working.eta_b0 <= 16'h1000;
      working.eta_b1 <= 16'h2000;
      working.eta_b2 <= 16'h3000;
      working.rmin_sq <= 22'h004000;
      working.rmax_sq <= 22'h3FFFFF;
      working.s_min <= 10'h010;
      working.z_window <= 12'h040;
      working.vtx_count <= 8'h01;
      working.thr <= {FIELDS{10'h020}};
    end else if (config_write) begin
      case (config_index)
        5'd0: working.d0_max <= apb_pwdata[12:0];
        5'd1: working.rinv_max <= apb_pwdata[14:0];
        5'd2: begin
          working.mva_min <= apb_pwdata[2:0];
          working.chi2rphi_max <= apb_pwdata[7:4];
          working.chi2rz_max <= apb_pwdata[11:8];
          working.bendchi2_max <= apb_pwdata[14:12];
        end
        5'd3: working.d0_disp <= apb_pwdata[12:0];
        5'd4: working.eta_b0 <= apb_pwdata[15:0];
        5'd5: working.eta_b1 <= apb_pwdata[15:0];
        5'd6: working.eta_b2 <= apb_pwdata[15:0];
        5'd7: working.rmin_sq <= apb_pwdata[21:0];
        5'd8: working.rmax_sq <= apb_pwdata[21:0];
        5'd9: working.s_min <= apb_pwdata[9:0];
        5'd10: working.z_window <= apb_pwdata[11:0];
        5'd11: working.vtx_count <= apb_pwdata[7:0];
        default: working.thr[thr_index] <= apb_pwdata[9:0];
      endcase
    end
  end

  // The commit is decided in one flip-flop and applied in the next cycle, so
  // that a reset asserted at the completing edge leaves every bit of the
  // committed copy on the same side.
  always_ff @(posedge pclk) begin
    commit_load <= start_commit;
  end

  // committed copy, cleared only while both reset pins are sampled low
  always_ff @(posedge pclk) begin
    if (!prst_sampled_n && !clk_rst_sampled_n) begin
      committed.d0_max <= 13'h1000;
      committed.rinv_max <= 15'h4000;
      committed.mva_min <= 3'h0;
      committed.chi2rphi_max <= 4'hF;
      committed.chi2rz_max <= 4'hF;
      committed.bendchi2_max <= 3'h7;
      committed.d0_disp <= 13'h0080;
      committed.eta_b0 <= 16'h1000;
      committed.eta_b1 <= 16'h2000;
      committed.eta_b2 <= 16'h3000;
      committed.rmin_sq <= 22'h004000;
      committed.rmax_sq <= 22'h3FFFFF;
      committed.s_min <= 10'h010;
      committed.z_window <= 12'h040;
      committed.vtx_count <= 8'h01;
      committed.thr <= {FIELDS{10'h020}};
    end else if (commit_load) begin
      committed <= working;
    end
  end

  // request side of the handshake, dropped by a reset of the clk domain
  logic [31:0] stat_xings;
  logic [31:0] stat_errors;

  always_ff @(posedge pclk) begin
    if (!prst_sync_n || !clk_rst_sync_n) begin
      state <= HS_IDLE;
      commit_req <= 1'b0;
    end else begin
      case (state)
        HS_IDLE: begin
          if (commit_load || (reload_due && !ack_sync)) begin
            commit_req <= 1'b1;
            state <= HS_REQUEST;
          end
        end
        HS_REQUEST: begin
          if (ack_sync) begin
            commit_req <= 1'b0;
            state <= HS_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // status counters arrive with the acknowledge
  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      stat_xings <= '0;
      stat_errors <= '0;
    end else if (state == HS_REQUEST && ack_sync) begin
      stat_xings <= stat_snapshot[31:0];
      stat_errors <= stat_snapshot[63:32];
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_status && word_index == ADDR_ID) begin
      read_data = ID_VALUE;
    end else if (is_status && word_index == ADDR_STAT_XINGS) begin
      read_data = stat_xings;
    end else if (is_status) begin
      read_data = stat_errors;
    end else if (is_commit) begin
      read_data[0] = busy;
      read_data[1] = ready;
    end else if (is_config) begin
      case (config_index)
        5'd0: read_data[12:0] = working.d0_max;
        5'd1: read_data[14:0] = working.rinv_max;
        5'd2: read_data[14:0] = {working.bendchi2_max, working.chi2rz_max, working.chi2rphi_max, 1'b0, working.mva_min};
        5'd3: read_data[12:0] = working.d0_disp;
        5'd4: read_data[15:0] = working.eta_b0;
        5'd5: read_data[15:0] = working.eta_b1;
        5'd6: read_data[15:0] = working.eta_b2;
        5'd7: read_data[21:0] = working.rmin_sq;
        5'd8: read_data[21:0] = working.rmax_sq;
        5'd9: read_data[9:0] = working.s_min;
        5'd10: read_data[11:0] = working.z_window;
        5'd11: read_data[7:0] = working.vtx_count;
        default: read_data[9:0] = working.thr[thr_index];
      endcase
    end
  end

  assign apb_prdata = (access && !apb_pwrite) ? read_data : '0;

endmodule
