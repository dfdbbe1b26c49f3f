module pair_ring
#(
  parameter int TESTERS = dtt_pkg::TESTERS,
  parameter int POSITIONS = 2 * TESTERS
)
(
  input  logic                            clk,
  input  logic                            rst_sync_n,

  input  logic [dtt_pkg::LANES-1:0]       stage_wr_en,
  input  logic [dtt_pkg::LANES-1:0][4:0]  stage_wr_position,
  input  logic [dtt_pkg::LANES-1:0][63:0] cand_entry,

  input  logic [3:0]                      shadow_wr_en,
  input  logic [3:0][4:0]                 shadow_wr_position,
  input  logic [3:0][63:0]                shadow_wr_data,

  input  logic [TESTERS-1:0]              load_stage,
  input  logic [TESTERS-1:0]              load_shadow,
  input  logic [TESTERS-1:0]              rotate,
  input  logic                            rotate_circle,
  input  logic [POSITIONS-1:0]            load_mask,

  output logic [POSITIONS-1:0][59:0]      ring_data,
  output logic [POSITIONS-1:0]            ring_valid,
  output logic [POSITIONS-1:0][59:0]      next_data,
  output logic [POSITIONS-1:0]            next_valid
);

  localparam int LANES = dtt_pkg::LANES;
  localparam int LAST = POSITIONS - 1;

  logic [POSITIONS-1:0][57:0] staging;
  logic [POSITIONS-1:0][59:0] shadow;
  logic [POSITIONS-1:0][59:0] rotated_data;
  logic [POSITIONS-1:0]       rotated_valid;

  // staging buffer, filled as the lanes write the first 2T candidates
  // Bit 11 of L and U is always 0, because both roots are below 2048, and is not held.
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (stage_wr_en[l] && stage_wr_position[l] == 5'(p)) begin
          staging[p] <= {cand_entry[l][58:48], cand_entry[l][46:0]};
        end
      end
    end
  end

  // shadow ring, filled from the store read registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (shadow_wr_en[s] && shadow_wr_position[s] == 5'(p)) begin
          shadow[p] <= shadow_wr_data[s][59:0];
        end
      end
    end
  end

  // neighbour moves
  // a circle task holds position 0 and feeds position 1 from the last position, a cross task turns the whole ring
  always_comb begin
    rotated_data[0] = rotate_circle ? ring_data[0] : ring_data[LAST];
    rotated_valid[0] = rotate_circle ? ring_valid[0] : ring_valid[LAST];
    rotated_data[1] = rotate_circle ? ring_data[LAST] : ring_data[0];
    rotated_valid[1] = rotate_circle ? ring_valid[LAST] : ring_valid[0];
    for (int p = 2; p < POSITIONS; p++) begin
      rotated_data[p] = ring_data[p-1];
      rotated_valid[p] = ring_valid[p-1];
    end
  end

  // position p sits in column p of the top row or column 2T-1-p of the bottom row
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      int column;
      column = p < TESTERS ? p : POSITIONS - 1 - p;
      if (load_stage[column]) begin
        next_data[p] = {1'b0, staging[p][57:47], 1'b0, staging[p][46:0]};
        next_valid[p] = load_mask[p];
      end else if (load_shadow[column]) begin
        next_data[p] = shadow[p];
        next_valid[p] = load_mask[p];
      end else if (rotate[column]) begin
        next_data[p] = rotated_data[p];
        next_valid[p] = rotated_valid[p];
      end else begin
        next_data[p] = ring_data[p];
        next_valid[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ring_valid <= '0;
    end else begin
      ring_valid <= next_valid;
    end
  end

endmodule
