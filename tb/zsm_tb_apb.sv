`timescale 1ns/1ps

module zsm_tb_apb (
  input  logic pclk,
  input  logic presetn,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);

  // a window access may wait a whole slot of 512 core cycles
  localparam int WAIT_LIMIT = 2000;

  bit armed;
  int errors;
  int last_cycles;
  real last_start_ns;
  longint edges;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL apb at %0.1f ns: %s", $realtime, text);
  endfunction

  // every drive happens 1 ns after a rising edge of pclk
  function automatic bit aligned();
    longint t;
    t = longint'($realtime * 1000.0);
    return (t - 11000) % 20000 == 0;
  endfunction

  task automatic align();
    if (!aligned()) begin
      @(posedge pclk);
      #1;
    end
  endtask

  task automatic idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // one transfer; served is 0 when presetn abandons it
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err, output logic served);
    int waited;
    align();
    last_start_ns = $realtime;
    rdata = '0;
    err = 1'b0;
    served = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'(edges * 32'h9e37_79b9);
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      #1 idle();
      last_cycles = 1;
      return;
    end
    #1 penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      waited++;
      if (presetn !== 1'b1) break;
      if (pready === 1'b1) begin
        rdata = prdata;
        err = pslverr;
        served = 1'b1;
        if ($isunknown(prdata) && !write) fail($sformatf("PRDATA unknown on a read of 0x%03h", addr));
        if ($isunknown(pslverr)) fail($sformatf("PSLVERR unknown on an access to 0x%03h", addr));
        break;
      end
      if (pready !== 1'b0) fail($sformatf("PREADY unknown during an access to 0x%03h", addr));
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("access (write %b) to 0x%03h not complete after %0d pclk cycles",
                       write, addr, WAIT_LIMIT));
        break;
      end
    end
    last_cycles = waited + 1;
    #1 idle();
  endtask

  // drive a transfer during presetn and hold it for a number of edges
  task automatic attempt(input logic [11:0] addr, input int cycles);
    align();
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = addr;
    @(posedge pclk);
    #1 penable = 1'b1;
    repeat (cycles) @(posedge pclk);
    #1 idle();
  endtask

  initial begin
    armed = 1'b0;
    errors = 0;
    last_cycles = 0;
    last_start_ns = 0.0;
    edges = 0;
    idle();
  end

  // outputs while presetn is low
  always @(posedge pclk) begin
    edges <= edges + 1;
    if (armed && presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("PREADY %b PSLVERR %b while presetn is low", pready, pslverr));
  end

endmodule
