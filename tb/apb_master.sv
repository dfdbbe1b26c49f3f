`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 5000;

  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int TIMED_OUT = 2;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  task automatic release_bus();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // called 1 ns after a pclk edge, returns 1 ns after the edge that ends the
  // transfer and samples the slave 1 ns before each edge, so transfers can
  // follow each other without an idle cycle
  task automatic transfer(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error,
    output int          waits,
    output int          status,
    output realtime     done_time
  );
    rdata = '0;
    error = 1'b0;
    waits = 0;
    status = DONE;
    done_time = 0.0;

    if (!presetn) begin
      status = ABORTED;
      return;
    end

    // setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : '0;
    @(posedge pclk);
    #1;

    // access phase
    forever begin
      if (!presetn) begin
        release_bus();
        status = ABORTED;
        return;
      end
      penable = 1'b1;
      #8;
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        done_time = $realtime;
        @(posedge pclk);
        #1;
        release_bus();
        return;
      end
      waits++;
      if (waits >= TIMEOUT_CYCLES) begin
        @(posedge pclk);
        #1;
        release_bus();
        status = TIMED_OUT;
        return;
      end
      @(posedge pclk);
      #1;
    end
  endtask

endmodule
