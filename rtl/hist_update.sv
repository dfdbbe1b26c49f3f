module hist_update
  import dtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        upd_valid,
  input  logic        upd_bank,
  input  logic [5:0]  upd_bin,
  input  logic [2:0]  upd_field,

  input  logic        scan_rd,
  input  logic        scan_bank,
  input  logic [4:0]  scan_addr,
  input  logic        scan_snap,
  output logic [39:0] scan_even,
  output logic [39:0] scan_odd
);

  localparam int COUNT_BITS = 5;
  localparam int WORD_BITS = FIELDS * COUNT_BITS;
  localparam int HALF_BITS = WORD_BITS / 2;

  logic [1:0][BINS-1:0] touched;

  logic                 write_valid;
  logic                 write_bank;
  logic [5:0]           write_bin;
  logic [FIELDS-1:0]    write_field;
  logic                 forward_next;
  logic [1:0]           write_forward;
  logic [1:0][3:0]      write_pick;
  logic [WORD_BITS-1:0] last_word;

  logic [1:0]           scan_hit;
  logic [1:0]           even_rd_en;
  logic [1:0]           odd_rd_en;
  logic [1:0][4:0]      rd_addr;
  logic [1:0][39:0]     even_rd_data;
  logic [1:0][39:0]     odd_rd_data;
  logic [1:0]           even_wr_en;
  logic [1:0]           odd_wr_en;

  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] base_word;
  logic [WORD_BITS-1:0] new_word;

  logic                 scan_data;
  logic                 even_data_bank;
  logic                 odd_data_bank;
  logic [31:0]          live_even;
  logic [31:0]          live_odd;
  logic [31:0]          snap_even;
  logic [31:0]          snap_odd;

  // read port: scan of the idle bank or the update of the live bank
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      scan_hit[k] = scan_rd && scan_bank == 1'(k);
      even_rd_en[k] = scan_hit[k] || (upd_valid && upd_bank == 1'(k) && !upd_bin[0]);
      odd_rd_en[k] = scan_hit[k] || (upd_valid && upd_bank == 1'(k) && upd_bin[0]);
      rd_addr[k] = scan_hit[k] ? scan_addr : upd_bin[5:1];
    end
  end

  // write port
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      even_wr_en[k] = write_valid && write_bank == 1'(k) && !write_bin[0];
      odd_wr_en[k] = write_valid && write_bank == 1'(k) && write_bin[0];
    end
  end

  hist_ram u_ram_b0_even (
    .clk     (clk),
    .rd_en   (even_rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (even_rd_data[0]),
    .wr_en   (even_wr_en[0]),
    .wr_addr (write_bin[5:1]),
    .wr_data (new_word)
  );

  hist_ram u_ram_b0_odd (
    .clk     (clk),
    .rd_en   (odd_rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (odd_rd_data[0]),
    .wr_en   (odd_wr_en[0]),
    .wr_addr (write_bin[5:1]),
    .wr_data (new_word)
  );

  hist_ram u_ram_b1_even (
    .clk     (clk),
    .rd_en   (even_rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (even_rd_data[1]),
    .wr_en   (even_wr_en[1]),
    .wr_addr (write_bin[5:1]),
    .wr_data (new_word)
  );

  hist_ram u_ram_b1_odd (
    .clk     (clk),
    .rd_en   (odd_rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (odd_rd_data[1]),
    .wr_en   (odd_wr_en[1]),
    .wr_addr (write_bin[5:1]),
    .wr_data (new_word)
  );

  // update pipeline
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= upd_valid;
    end
  end

  assign forward_next = upd_valid && write_valid && upd_bank == write_bank && upd_bin == write_bin;

  // last_word is read only in the clock after a write, so it needs no enable
  always_ff @(posedge clk) begin
    write_bank <= upd_bank;
    write_bin <= upd_bin;
    write_field <= FIELDS'(1) << upd_field;
    for (int h = 0; h < 2; h++) begin
      write_forward[h] <= forward_next;
      for (int k = 0; k < 4; k++) begin
        write_pick[h][k] <= !forward_next && {upd_bank, upd_bin[0]} == 2'(k) && touched[k/2][{upd_bin[5:1], 1'(k%2)}];
      end
    end
    last_word <= new_word;
  end

  // read, forward, increment
  // Every select below is a one-hot register, because the macro read data arrive late in the clock, and
  // each half of the word has its own copy of the selects.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_word[h*HALF_BITS +: HALF_BITS] = (even_rd_data[0][h*HALF_BITS +: HALF_BITS] & {HALF_BITS{write_pick[h][0]}})
                                          | (odd_rd_data[0][h*HALF_BITS +: HALF_BITS] & {HALF_BITS{write_pick[h][1]}})
                                          | (even_rd_data[1][h*HALF_BITS +: HALF_BITS] & {HALF_BITS{write_pick[h][2]}})
                                          | (odd_rd_data[1][h*HALF_BITS +: HALF_BITS] & {HALF_BITS{write_pick[h][3]}});
      base_word[h*HALF_BITS +: HALF_BITS] = read_word[h*HALF_BITS +: HALF_BITS]
                                          | (last_word[h*HALF_BITS +: HALF_BITS] & {HALF_BITS{write_forward[h]}});
    end
  end

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      logic [COUNT_BITS-1:0] count;
      count = base_word[f*COUNT_BITS +: COUNT_BITS];
      if (write_field[f] && count != '1) begin
        count = count + 1'b1;
      end
      new_word[f*COUNT_BITS +: COUNT_BITS] = count;
    end
  end

  // first-touch maps
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      touched <= '0;
    end else begin
      if (scan_snap) begin
        touched[scan_bank] <= '0;
      end
      if (write_valid) begin
        touched[write_bank][write_bin] <= 1'b1;
      end
    end
  end

  // scan snapshot
  // The snapshot is stored rotated by one word, because the scan reads address 31 first,
  // and it shifts once per read so that the mask bit is always at position 0.
  always_comb begin
    for (int a = 0; a < 32; a++) begin
      live_even[a] = touched[scan_bank][2*a];
      live_odd[a] = touched[scan_bank][2*a+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_data <= 1'b0;
    end else begin
      scan_data <= scan_rd;
    end
  end

  always_ff @(posedge clk) begin
    even_data_bank <= scan_bank;
    odd_data_bank <= scan_bank;
    if (scan_snap) begin
      snap_even <= {live_even[30:0], live_even[31]};
      snap_odd <= {live_odd[30:0], live_odd[31]};
    end else if (scan_data) begin
      snap_even <= snap_even >> 1;
      snap_odd <= snap_odd >> 1;
    end
  end

  // masked scan data, registered by the scan
  assign scan_even = even_rd_data[even_data_bank] & {WORD_BITS{snap_even[0]}};
  assign scan_odd = odd_rd_data[odd_data_bank] & {WORD_BITS{snap_odd[0]}};

endmodule
