`timescale 1ns/1ps

module zsm_tb_window;
  import zsm_pkg::*;

  localparam int BINS = 384;

  zsm_tb bench ();

  function automatic logic [15:0] window_garbage(input int n);
    return 16'(n * 25173 + 13849) ^ 16'hA5C3;
  endfunction

  // The window macro is written through the kit's behavioural model, so this
  // bench builds on the RTL only, with FUNCTIONAL defined.
  task automatic scramble_window();
    for (int n = 0; n < 256; n++)
      bench.dut.u_sched.u_window.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[n] = window_garbage(n);
  endtask

  task automatic test_reset_window();
    logic [31:0] data;
    int segments;
    int differ;
    int c;

    bench.load_case("basic", 1'b0);
    segments = bench.nseg;
    bench.configure();
    bench.u_trace.ready_pct = 100;
    bench.start_streams(1'b0);
    c = bench.first_channel();
    bench.wait_records(c, BINS + 100, 4 * bench.seg_samples[c], "the readout of segment 1");

    // macro overwritten while rst_core_n is low
    bench.stage = "rst_core_n with the window overwritten";
    bench.rst_core_n = 1'b0;
    bench.u_trace.quiet = 1'b1;
    bench.stop_streams();
    bench.core_ticks(2);
    scramble_window();
    bench.pclk_ticks(4);
    bench.rst_core_n = 1'b1;
    bench.pclk_ticks(8);
    bench.u_apb.align();

    // window read back after the reset
    bench.stage = "window read back after the reset";
    differ = 0;
    for (int n = 0; n < 256; n++) begin
      bench.read_reg(ADDR_WINDOW + 12'(4 * n), data);
      if (data !== {16'd0, window_garbage(n)})
        bench.fail($sformatf("window word %0d reads %08h after the deposit of %04h", n, data, window_garbage(n)));
      if (window_garbage(n) != bench.window[n]) differ++;
    end
    if (differ < 200) bench.fail($sformatf("only %0d window words differ from the case", differ));

    // segment 0 without a reload
    bench.stage = "segment 0 without a window reload";
    bench.limit_segments(1);
    bench.u_trace.restart();
    bench.u_trace.quiet = 1'b0;
    bench.u_trace.expect_wrong = 1'b1;
    bench.configure(1'b0);
    bench.start_streams(1'b0);
    bench.wait_segments(bench.stream_cycles(1'b0));
    bench.stop_streams();
    if (bench.u_trace.wrong[c] != 1)
      bench.fail($sformatf("%0d of 1 segments differ from the case without a window reload", bench.u_trace.wrong[c]));
    bench.write_reg(bench.channel_reg(c, OFFSET_CTRL), bench.ctrl[c] & ~32'h1);
    bench.core_ticks(3000);
    bench.expect_reg(ADDR_STATUS, 0, "STATUS after the run without a window reload");

    // software reload, then the case from sample 0
    bench.stage = "the case again after a window reload";
    bench.limit_segments(segments);
    bench.u_trace.restart();
    bench.u_trace.expect_wrong = 1'b0;
    bench.configure();
    for (int n = 0; n < 256; n++)
      bench.expect_reg(ADDR_WINDOW + 12'(4 * n), {16'd0, bench.window[n]},
                       $sformatf("window word %0d after the reload", n));
    bench.start_streams(1'b0);
    bench.wait_segments(bench.stream_cycles(1'b0));
    bench.stop_streams();
    bench.check_channels_idle(1'b0);
  endtask

  initial begin
    bench.external_run = 1'b1;
    wait (bench.released);
    test_reset_window();
    bench.finish_run();
  end

endmodule
