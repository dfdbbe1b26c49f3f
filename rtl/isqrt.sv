module isqrt #(
  parameter int ROOT_WIDTH = 11,
  parameter int FIRST_STEPS = 3,
  parameter int STAGE_STEPS = 3
) (
  input  logic                    clk,
  input  logic [2*ROOT_WIDTH-1:0] radicand,
  input  logic                    clear,
  output logic [ROOT_WIDTH-1:0]   root
);

  // restoring square root, one result bit per step, with a register after the first FIRST_STEPS steps and after
  // every STAGE_STEPS steps from there
  localparam int RADICAND_WIDTH = 2 * ROOT_WIDTH;

  logic [RADICAND_WIDTH-1:0] step_radicand [ROOT_WIDTH+1] /* verilator split_var */;
  logic [ROOT_WIDTH:0]       step_remainder [ROOT_WIDTH+1] /* verilator split_var */;
  logic [ROOT_WIDTH-1:0]     step_root [ROOT_WIDTH+1] /* verilator split_var */;
  logic                      step_clear [ROOT_WIDTH+1] /* verilator split_var */;

  logic [RADICAND_WIDTH-1:0] next_radicand [ROOT_WIDTH] /* verilator split_var */;
  logic [ROOT_WIDTH:0]       next_remainder [ROOT_WIDTH] /* verilator split_var */;
  logic [ROOT_WIDTH-1:0]     next_root [ROOT_WIDTH] /* verilator split_var */;

  assign step_radicand[0] = radicand;
  assign step_remainder[0] = '0;
  assign step_root[0] = '0;
  assign step_clear[0] = clear;

  for (genvar k = 0; k < ROOT_WIDTH; k++) begin : g_step
    localparam int PAIR_LSB = 2 * (ROOT_WIDTH - 1 - k);
    localparam bit LAST = k == ROOT_WIDTH - 1;
    localparam bit REGISTERED = LAST || (k + 1 >= FIRST_STEPS && (k + 1 - FIRST_STEPS) % STAGE_STEPS == 0);

    logic [k+2:0] shifted;
    logic [k+2:0] trial;
    logic [k+3:0] difference;
    logic         fits;

    // the remainder before step k is at most 2 * root, which has k + 1 bits
    assign shifted = {step_remainder[k][k:0], step_radicand[k][PAIR_LSB+1:PAIR_LSB]};

    if (k == 0) begin : g_first
      assign trial = 3'b001;
      assign next_root[k] = {{(ROOT_WIDTH-1){1'b0}}, fits};
    end else begin : g_next
      assign trial = {1'b0, step_root[k][k-1:0], 2'b01};
      assign next_root[k] = {{(ROOT_WIDTH-1-k){1'b0}}, step_root[k][k-1:0], fits};
    end

    assign difference = {1'b0, shifted} - {1'b0, trial};
    assign fits = !difference[k+3];

    assign next_radicand[k] = step_radicand[k];

    always_comb begin
      next_remainder[k] = '0;
      if (fits) begin
        next_remainder[k][k+1:0] = difference[k+1:0];
      end else begin
        next_remainder[k][k+1:0] = shifted[k+1:0];
      end
    end

    if (REGISTERED && LAST) begin : g_result
      logic [k:0] root_q;

      always_ff @(posedge clk) begin
        if (step_clear[k]) begin
          root_q <= '0;
        end else begin
          root_q <= next_root[k][k:0];
        end
      end

      assign step_radicand[k+1] = '0;
      assign step_remainder[k+1] = '0;
      assign step_root[k+1] = ROOT_WIDTH'(root_q);
      assign step_clear[k+1] = 1'b0;
    end else if (REGISTERED) begin : g_reg
      logic [k:0]          root_q;
      logic [k+1:0]        remainder_q;
      logic [PAIR_LSB-1:0] radicand_q;
      logic                clear_q;

      // only the bits still in use are registered
      always_ff @(posedge clk) begin
        root_q <= next_root[k][k:0];
        remainder_q <= next_remainder[k][k+1:0];
        radicand_q <= next_radicand[k][PAIR_LSB-1:0];
        clear_q <= step_clear[k];
      end

      assign step_radicand[k+1] = RADICAND_WIDTH'(radicand_q);
      assign step_remainder[k+1] = (ROOT_WIDTH+1)'(remainder_q);
      assign step_root[k+1] = ROOT_WIDTH'(root_q);
      assign step_clear[k+1] = clear_q;
    end else begin : g_wire
      assign step_radicand[k+1] = next_radicand[k];
      assign step_remainder[k+1] = next_remainder[k];
      assign step_root[k+1] = next_root[k];
      assign step_clear[k+1] = step_clear[k];
    end
  end

  assign root = step_root[ROOT_WIDTH];

endmodule
