`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_NS = 7.692;
  localparam real PCLK_NS = 20.0;
  // four pclk periods, released clear of every clock edge
  localparam real RESET_NS = 81.0;
  localparam int IDLE_CYCLES = 100;
  localparam real WATCHDOG_NS = 20000.0;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic trace_tready = 1'b0;

  // data inputs stay unknown whenever their valid or select is low
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [63:0] trace_tdata;
  wire trace_tvalid;
  wire trace_tlast;
  wire [23:0] scan_out;

  initial forever #(CORE_NS / 2.0) clk_core = ~clk_core;

  // pclk runs at its own phase, as an asynchronous clock would
  initial begin
    #4.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  zsm dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .pclk(pclk), .presetn(presetn),
    .ant0_tdata(32'bx), .ant0_tvalid(1'b0), .ant0_tuser(1'bx),
    .ant1_tdata(32'bx), .ant1_tvalid(1'b0), .ant1_tuser(1'bx),
    .ant2_tdata(32'bx), .ant2_tvalid(1'b0), .ant2_tuser(1'bx),
    .ant3_tdata(32'bx), .ant3_tvalid(1'b0), .ant3_tuser(1'bx),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(32'bx), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .trace_tdata(trace_tdata), .trace_tvalid(trace_tvalid), .trace_tlast(trace_tlast),
    .trace_tready(trace_tready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'd0), .scan_out(scan_out)
  );

  int errors = 0;
  int unknown_cycles [string];
  int apb_checks = 0;
  int core_checks = 0;
  int prdata_checks = 0;
  int core_edges = 0;
  int apb_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("XCHECK FAIL %0.3f ns: %s", $realtime, message);
  endtask

  task automatic unknown(input string name, input string value);
    if (!unknown_cycles.exists(name)) unknown_cycles[name] = 0;
    unknown_cycles[name]++;
    fail($sformatf("%s is %s", name, value));
  endtask

  // Checks in each domain start once the reset has acted for its minimum
  // length of four clock edges, and are made mid-cycle on the falling edge.
  always @(posedge clk_core) core_edges++;
  always @(posedge pclk) apb_edges++;

  always @(negedge clk_core) begin
    if (core_edges >= 4) begin
      core_checks++;
      if ($isunknown(trace_tvalid)) unknown("trace_tvalid", $sformatf("%b", trace_tvalid));
      if ($isunknown(trace_tlast)) unknown("trace_tlast", $sformatf("%b", trace_tlast));
      if (trace_tvalid === 1'b1 && $isunknown(trace_tdata)) unknown("trace_tdata", $sformatf("%h", trace_tdata));
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= 4) begin
      apb_checks++;
      if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_pready === 1'b1) begin
        prdata_checks++;
        if ($isunknown(apb_prdata)) unknown("apb_prdata", $sformatf("%h", apb_prdata));
      end
    end
  end

  task automatic read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) fail($sformatf("read of 0x%03h got no apb_pready", address));
    $display("read 0x%03h: prdata %h, pslverr %b", address, apb_prdata, apb_pslverr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL watchdog at %0.0f ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

  initial begin
    // minimum reset, then idle with the trace sink first stalled, then ready
    #(RESET_NS);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge pclk);
    trace_tready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge pclk);

    // reads make apb_prdata visible with apb_pready high
    read(12'h000);
    read(12'h004);
    read(12'h100);
    read(12'h110);
    read(12'hff0);
    repeat (8) @(posedge pclk);

    $display("checked %0d clk_core cycles, %0d pclk cycles, %0d with apb_pready high",
             core_checks, apb_checks, prdata_checks);
    foreach (unknown_cycles[name]) $display("%s unknown in %0d checked cycles", name, unknown_cycles[name]);
    if (core_checks < 100 || apb_checks < 100 || prdata_checks < 5)
      fail("too few checks were made");
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL %0d errors", errors);
    $fatal(1, "reset check failed");
  end

endmodule
