module carry_save_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 8
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  // unsigned product as two rows whose sum is exact, without a carry chain
  // Every row is positive and the product fits, so no carry leaves the top bit.
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  function automatic int rows_after(int levels);
    int rows;
    rows = B_WIDTH;
    for (int k = 0; k < levels; k++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // partial products, then three rows to two in each level
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int ROWS = rows_after(k);

    logic [WIDTH-1:0] rows [ROWS];

    if (k == 0) begin : g_products
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign rows[r] = WIDTH'(a & {A_WIDTH{b[r]}}) << r;
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_after(k - 1);

      for (genvar g = 0; g < ABOVE / 3; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[k-1].rows[3*g];
        assign y = g_level[k-1].rows[3*g+1];
        assign z = g_level[k-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign rows[2*(ABOVE/3)+r] = g_level[k-1].rows[3*(ABOVE/3)+r];
      end
    end
  end

  assign sum = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
