module hist_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [39:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [39:0] wr_data
);

  logic [45:0] read_word;

  fakeregfile_32x46 u_ram (
    .rdata_out (read_word),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  ({6'b0, wr_data}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign rd_data = read_word[39:0];

endmodule
