module track_ram_check (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic [63:0] rd_data;
  logic        read_done;

  // the gated wrapper has scan_en, the ungated one leaves it open
  track_ram u_wrapper (.*);

  // the wrapper registers the word in the clock after the read, so it is
  // compared one clock later than in hist_ram_check
  always_ff @(posedge clk) begin
    read_done <= rd_en && !(wr_en && wr_addr == rd_addr);
    read_valid <= read_done;
  end

  assign read_data = read_valid ? rd_data : '0;

endmodule
