module hist_ram_check (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [39:0] wr_data,
  output logic        read_valid,
  output logic [39:0] read_data
);

  logic [39:0] rd_data;

  // the gated wrapper has scan_en, the ungated one leaves it open
  hist_ram u_wrapper (.*);

  // read data count only in the clock after a read that met no write of the
  // same word, because the register file leaves them undefined otherwise
  always_ff @(posedge clk) begin
    read_valid <= rd_en && !(wr_en && wr_addr == rd_addr);
  end

  assign read_data = read_valid ? rd_data : '0;

endmodule
