module isqrt #(
  parameter int ROOT_WIDTH = 11,
  parameter logic [ROOT_WIDTH-1:0] STAGE_ENDS = 11'b100_1010_0100
) (
  input  logic                    clk,
  input  logic [2*ROOT_WIDTH-1:0] radicand,
  input  logic                    clear,
  output logic [ROOT_WIDTH-1:0]   root
);

  // restoring square root, with a register after each step whose bit is set in STAGE_ENDS
  // A unit of n steps appends n root bits at once: with Q the root so far and X the remainder followed by the
  // next 2n radicand bits, the new bits are the largest b with X >= 2^(n+1) Q b + b^2, and all b are tried side
  // by side. A unit is two steps, or one where a stage ends. The first and the last stage are one unit each,
  // because the first compares with constants and the last needs no remainder.
  localparam int RADICAND_WIDTH = 2 * ROOT_WIDTH;

  function automatic bit stage_end(int step);
    return step == ROOT_WIDTH - 1 || STAGE_ENDS[step];
  endfunction

  function automatic int unit_steps(int step);
    for (int later = step; later < ROOT_WIDTH - 1; later++) begin
      if (STAGE_ENDS[later]) begin
        if (step == 0) begin
          return later + 1;
        end
        return stage_end(step) ? 1 : 2;
      end
    end
    return ROOT_WIDTH - step;
  endfunction

  function automatic int unit_start(int unit);
    int step;
    step = 0;
    for (int u = 0; u < unit; u++) begin
      step += unit_steps(step);
    end
    return step;
  endfunction

  function automatic int unit_count();
    int units;
    units = 0;
    for (int step = 0; step < ROOT_WIDTH; step += unit_steps(step)) begin
      units++;
    end
    return units;
  endfunction

  localparam int UNITS = unit_count();

  logic [RADICAND_WIDTH-1:0] unit_radicand [UNITS+1] /* verilator split_var */;
  logic [ROOT_WIDTH:0]       unit_remainder [UNITS+1] /* verilator split_var */;
  logic [ROOT_WIDTH-1:0]     unit_root [UNITS+1] /* verilator split_var */;
  logic                      unit_clear [UNITS+1] /* verilator split_var */;

  assign unit_radicand[0] = radicand;
  assign unit_remainder[0] = '0;
  assign unit_root[0] = '0;
  assign unit_clear[0] = clear;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int K = unit_start(u);
    localparam int STEPS = unit_steps(K);
    localparam int LAST = K + STEPS - 1;
    localparam int CHOICES = 1 << STEPS;
    localparam int USED_LSB = 2 * (ROOT_WIDTH - 1 - LAST);
    localparam int WIDE = K + 1 + 2 * STEPS;
    localparam bit REGISTERED = stage_end(LAST);

    // the remainder before step K is at most 2 Q, which has K + 1 bits
    logic [WIDE-1:0]            wide;
    logic [CHOICES-1:0][WIDE:0] difference;
    logic [CHOICES:0]           fits;
    logic [CHOICES-1:0]         select;
    logic [STEPS-1:0]           digit;
    logic [ROOT_WIDTH:0]        next_remainder;
    logic [ROOT_WIDTH-1:0]      next_root;

    assign wide = {unit_remainder[u][K:0], unit_radicand[u][USED_LSB+2*STEPS-1:USED_LSB]};
    assign difference[0] = {1'b0, wide};

    for (genvar b = 1; b < CHOICES; b++) begin : g_choice
      localparam int SQUARE = b * b;

      if (K == 0) begin : g_first
        assign difference[b] = {1'b0, wide} - (WIDE+1)'(SQUARE);
      end else begin : g_next
        assign difference[b] = {1'b0, wide} - (WIDE+1)'(unit_root[u][K-1:0]) * (WIDE+1)'(b << (STEPS + 1)) - (WIDE+1)'(SQUARE);
      end
    end

    // fits is a thermometer code, so exactly one choice is selected
    always_comb begin
      for (int b = 0; b < CHOICES; b++) begin
        fits[b] = !difference[b][WIDE];
      end
      fits[CHOICES] = 1'b0;
    end

    always_comb begin
      next_remainder = '0;
      digit = '0;
      for (int b = 0; b < CHOICES; b++) begin
        select[b] = fits[b] && !fits[b+1];
        next_remainder = next_remainder | ((ROOT_WIDTH+1)'(difference[b][LAST+1:0]) & {(ROOT_WIDTH+1){select[b]}});
        digit = digit | (STEPS'(b) & {STEPS{select[b]}});
      end
    end

    if (K == 0) begin : g_first_root
      assign next_root = ROOT_WIDTH'(digit);
    end else begin : g_next_root
      assign next_root = ROOT_WIDTH'({unit_root[u][K-1:0], digit});
    end

    if (REGISTERED && LAST == ROOT_WIDTH - 1) begin : g_result
      logic [ROOT_WIDTH-1:0] root_q;

      always_ff @(posedge clk) begin
        if (unit_clear[u]) begin
          root_q <= '0;
        end else begin
          root_q <= next_root;
        end
      end

      assign unit_radicand[u+1] = '0;
      assign unit_remainder[u+1] = '0;
      assign unit_root[u+1] = root_q;
      assign unit_clear[u+1] = 1'b0;
    end else if (REGISTERED) begin : g_reg
      logic [LAST:0]       root_q;
      logic [LAST+1:0]     remainder_q;
      logic [USED_LSB-1:0] radicand_q;
      logic                clear_q;

      // only the bits still in use are registered
      always_ff @(posedge clk) begin
        root_q <= next_root[LAST:0];
        remainder_q <= next_remainder[LAST+1:0];
        radicand_q <= unit_radicand[u][USED_LSB-1:0];
        clear_q <= unit_clear[u];
      end

      assign unit_radicand[u+1] = RADICAND_WIDTH'(radicand_q);
      assign unit_remainder[u+1] = (ROOT_WIDTH+1)'(remainder_q);
      assign unit_root[u+1] = ROOT_WIDTH'(root_q);
      assign unit_clear[u+1] = clear_q;
    end else begin : g_wire
      assign unit_radicand[u+1] = unit_radicand[u];
      assign unit_remainder[u+1] = next_remainder;
      assign unit_root[u+1] = next_root;
      assign unit_clear[u+1] = unit_clear[u];
    end
  end

  assign root = unit_root[UNITS];

endmodule
