module track_xbar
#(
  parameter int TESTERS = dtt_pkg::TESTERS
)
(
  input  logic                            clk,
  input  logic                            rst_sync_n,

  input  logic [dtt_pkg::LANES-1:0]       cand_valid,
  input  logic [dtt_pkg::LANES-1:0][63:0] cand_entry,
  input  logic                            cand_slot_live,
  input  logic                            cand_first,
  input  logic [7:0]                      cand_xnum,

  output logic [3:0]                      store_wr_en,
  output logic [3:0][5:0]                 store_wr_addr,
  output logic [3:0][63:0]                store_wr_data,

  output logic [dtt_pkg::LANES-1:0]       stage_wr_en,
  output logic [dtt_pkg::LANES-1:0][4:0]  stage_wr_position,

  output logic [7:0]                      cand_count
);

  localparam int LANES = dtt_pkg::LANES;
  localparam int POSITIONS = 2 * TESTERS;

  logic [LANES-1:0]      valid;
  logic [7:0]            base;
  logic [LANES-1:0][7:0] number;
  logic [7:0]            count_next;
  logic [3:0]            wr_en_next;
  logic [3:0][5:0]       wr_addr_next;
  logic [3:0][63:0]      wr_data_next;
  logic [3:0][61:0]      wr_entry;

  // a crossing's numbers start in the first clock of its frame
  assign valid = cand_valid & {LANES{cand_slot_live}};
  assign base = cand_first ? 8'd0 : cand_count;

  // number by clock, then lane
  always_comb begin
    count_next = base;
    for (int l = 0; l < LANES; l++) begin
      number[l] = count_next;
      count_next = count_next + 8'(valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cand_count <= '0;
    end else begin
      if (cand_slot_live) begin
        cand_count <= count_next;
      end
    end
  end

  // candidate k goes to store k mod 4, and the valid lanes of one clock carry consecutive numbers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wr_en_next[s] = 1'b0;
      wr_addr_next[s] = '0;
      wr_data_next[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (valid[l] && number[l][1:0] == 2'(s) && number[l] < 8'd64) begin
          wr_en_next[s] = 1'b1;
          wr_addr_next[s] = {cand_xnum[1:0], number[l][5:2]};
          wr_data_next[s] = cand_entry[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_wr_en <= '0;
    end else begin
      store_wr_en <= wr_en_next;
    end
  end

  // Bit 11 of L and U is not registered and is written as 0, because both roots are below 2048.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (wr_en_next[s]) begin
        store_wr_addr[s] <= wr_addr_next[s];
        wr_entry[s] <= {wr_data_next[s][63:60], wr_data_next[s][58:48], wr_data_next[s][46:0]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_wr_data[s] = {wr_entry[s][61:58], 1'b0, wr_entry[s][57:47], 1'b0, wr_entry[s][46:0]};
    end
  end

  // first 2T candidates also go to the staging buffer
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stage_wr_en[l] = valid[l] && number[l] < 8'(POSITIONS);
      stage_wr_position[l] = number[l][4:0];
    end
  end

endmodule
