`timescale 1ns/1ps

module zsm_tb;
  import zsm_pkg::*;

  localparam int ANTENNAS = 4;
  localparam int CHANNELS = NUM_CHANNELS;
  localparam int BINS = 384;
  localparam real PCLK_NS = 20.0;

  // clocks
  real period_ns;
  logic clk_core;
  logic pclk;

  initial begin
    clk_core = 1'b0;
    period_ns = 7.692;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // design
  logic rst_core_n;
  logic presetn;
  logic [31:0] ant_tdata [ANTENNAS];
  logic ant_tvalid [ANTENNAS];
  logic ant_tuser [ANTENNAS];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [63:0] trace_tdata;
  logic trace_tvalid;
  logic trace_tlast;
  logic trace_tready;
  logic [NUM_SCAN_CHAINS-1:0] scan_out;

  zsm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ant0_tdata(ant_tdata[0]),
    .ant0_tvalid(ant_tvalid[0]),
    .ant0_tuser(ant_tuser[0]),
    .ant1_tdata(ant_tdata[1]),
    .ant1_tvalid(ant_tvalid[1]),
    .ant1_tuser(ant_tuser[1]),
    .ant2_tdata(ant_tdata[2]),
    .ant2_tvalid(ant_tvalid[2]),
    .ant2_tuser(ant_tuser[2]),
    .ant3_tdata(ant_tdata[3]),
    .ant3_tvalid(ant_tvalid[3]),
    .ant3_tuser(ant_tuser[3]),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .trace_tdata(trace_tdata),
    .trace_tvalid(trace_tvalid),
    .trace_tlast(trace_tlast),
    .trace_tready(trace_tready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // antenna streams
  logic ant_restart;
  logic ant_run;
  logic ant_paced;
  logic [31:0] ant_limit [ANTENNAS];
  logic [31:0] ant_step [ANTENNAS];
  logic [31:0] ant_amp [ANTENNAS];
  logic [31:0] ant_seed [ANTENNAS];
  logic [31:0] ant_nshift [ANTENNAS];
  logic [31:0] ant_ovr_period [ANTENNAS];
  logic [31:0] ant_ovr_len [ANTENNAS];
  logic [31:0] ant_ovr_start [ANTENNAS];
  logic [31:0] ant_count [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    zsm_tb_antenna u_antenna (
      .clk(clk_core),
      .restart(ant_restart),
      .run(ant_run),
      .paced(ant_paced),
      .limit(ant_limit[a]),
      .step(ant_step[a]),
      .amp(ant_amp[a]),
      .seed(ant_seed[a]),
      .nshift(ant_nshift[a]),
      .ovr_period(ant_ovr_period[a]),
      .ovr_len(ant_ovr_len[a]),
      .ovr_start(ant_ovr_start[a]),
      .tdata(ant_tdata[a]),
      .tvalid(ant_tvalid[a]),
      .tuser(ant_tuser[a]),
      .count(ant_count[a])
    );
  end

  // APB master and trace sink
  zsm_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  zsm_tb_trace u_trace (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .tdata(trace_tdata),
    .tvalid(trace_tvalid),
    .tlast(trace_tlast),
    .tready(trace_tready)
  );

  // run state
  string test;
  string revision;
  bit eco;
  string stage;
  int errors;
  real watchdog_ns = 0.0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns: %s", test, $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("note: %s", text);
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic longint cycle();
    return u_trace.cycle;
  endfunction

  function automatic bit exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_trace.errors + u_apb.errors;
    if (mask != 0) note({"records checked:", u_trace.progress()});
    $display("FIGURE cycles %0d", cycle());
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, total);
    $finish;
  endtask

  // waiting
  task automatic core_ticks(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic pclk_ticks(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic wait_samples(input int antenna, input longint count, input longint limit, input string what);
    longint deadline;
    deadline = cycle() + limit;
    while (longint'(ant_count[antenna]) < count) begin
      if (cycle() > deadline) begin
        fail($sformatf("watchdog: antenna %0d sent %0d of %0d samples while waiting for %s",
                       antenna, ant_count[antenna], count, what));
        finish_run();
      end
      @(posedge clk_core);
    end
    #1;
  endtask

  task automatic wait_records(input int channel, input int count, input longint limit, input string what);
    longint deadline;
    deadline = cycle() + limit;
    while (u_trace.records[channel] < count) begin
      if (cycle() > deadline) begin
        fail($sformatf("watchdog: %s; channel %0d sent %0d of %0d records;%s",
                       what, channel, u_trace.records[channel], count, u_trace.progress()));
        finish_run();
      end
      @(posedge clk_core);
    end
    #1;
  endtask

  task automatic wait_segments(input longint limit);
    longint deadline;
    deadline = cycle() + limit;
    while (!u_trace.done()) begin
      if (cycle() > deadline) begin
        fail($sformatf("watchdog: segments missing after %0d cycles;%s", limit, u_trace.progress()));
        finish_run();
      end
      @(posedge clk_core);
    end
    #1;
  endtask

  // register access
  function automatic logic [11:0] channel_reg(input int c, input logic [7:0] offset);
    return 12'((c + 1) * 256) + 12'(offset);
  endfunction

  function automatic logic [11:0] table_reg(input int c, input int e);
    return channel_reg(c, OFFSET_TABLE) + 12'(4 * e);
  endfunction

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    logic served;
    u_apb.access(1'b1, addr, data, rdata, err, served);
    if (!served) fail($sformatf("write of %08h to 0x%03h abandoned", data, addr));
    else if (err) fail($sformatf("write of %08h to 0x%03h ended with PSLVERR", data, addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    logic served;
    u_apb.access(1'b0, addr, '0, data, err, served);
    if (!served) fail($sformatf("read of 0x%03h abandoned", addr));
    else if (err) fail($sformatf("read of 0x%03h ended with PSLVERR", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) fail($sformatf("%s (0x%03h) reads %08h, expected %08h", name, addr, data, want));
  endtask

  // case data
  logic [31:0] params [0:511];
  logic [15:0] window [0:255];
  string case_dir;
  int nseg;
  int mask;
  logic [31:0] ctrl [CHANNELS];
  int antenna_of [CHANNELS];
  int decim [CHANNELS];
  int frames [CHANNELS];
  int settle [CHANNELS];
  int entries [CHANNELS];
  longint seg_samples [CHANNELS];
  longint stream_samples;

  function automatic bit enabled(input int c);
    return mask[c];
  endfunction

  function automatic int first_channel();
    for (int c = 0; c < CHANNELS; c++)
      if (enabled(c)) return c;
    return 0;
  endfunction

  task automatic require(input string path);
    if (!exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
  endtask

  task automatic load_case(input string name, input bit with_frames);
    int flip;
    int extra;
    int errors_before;
    longint limit;
    string sine;

    stage = {"loading case ", name};
    errors_before = errors + u_trace.errors;
    case_dir = {"tests/cases/", name, "/"};
    sine = "tests/cases/sine.hex";
    require(sine);
    require({case_dir, "params.hex"});
    require({case_dir, "window.hex"});
    for (int i = 0; i < 512; i++) params[i] = '1;
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({case_dir, "window.hex"}, window);
    g_antenna[0].u_antenna.load(sine);
    g_antenna[1].u_antenna.load(sine);
    g_antenna[2].u_antenna.load(sine);
    g_antenna[3].u_antenna.load(sine);

    if (params[511] === '1) begin
      fail({case_dir, "params.hex holds fewer than 512 words"});
      finish_run();
    end
    nseg = int'(params[0]);
    mask = int'(params[1]);
    if (nseg < 1 || mask == 0 || mask >= (1 << CHANNELS)) begin
      fail($sformatf("case %s: %0d segments, channel mask %0h", name, nseg, mask));
      finish_run();
    end

    for (int a = 0; a < ANTENNAS; a++) begin
      ant_step[a] = params[2 + a];
      ant_amp[a] = params[6 + a];
      ant_seed[a] = params[10 + a];
      ant_nshift[a] = params[14 + a];
      ant_ovr_period[a] = params[18 + a];
      ant_ovr_len[a] = params[22 + a];
      ant_ovr_start[a] = params[26 + a];
      ant_limit[a] = '0;
    end

    stream_samples = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      ctrl[c] = params[32 + c];
      antenna_of[c] = int'(ctrl[c][5:4]);
      decim[c] = 8 << (ctrl[c][10:8] > 4 ? 4 : int'(ctrl[c][10:8]));
      frames[c] = int'(params[36 + c][7:0]) + 1;
      settle[c] = int'(params[40 + c][15:0]);
      entries[c] = int'(params[44 + c][4:0]) + 1;
      seg_samples[c] = (longint'(settle[c]) + 512 + 256 * (longint'(frames[c]) - 1)) * decim[c];
      if (!enabled(c)) continue;
      if (!ctrl[c][0]) fail($sformatf("case %s: CTRL of enabled channel %0d lacks the enable bit", name, c));
      limit = nseg * seg_samples[c];
      if (limit > longint'(ant_limit[antenna_of[c]])) ant_limit[antenna_of[c]] = 32'(limit);
      if (limit > stream_samples) stream_samples = limit;
    end

    u_trace.clear();
    u_trace.drops_allowed = with_frames;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled(c)) continue;
      u_trace.load_channel(case_dir, c, nseg, frames[c], entries[c], with_frames);
      // a shared antenna may feed a channel whole segments beyond the case
      extra = int'(longint'(ant_limit[antenna_of[c]]) / seg_samples[c]) - nseg;
      if (extra > 0) begin
        u_trace.expected[c] = nseg + extra;
        note($sformatf("channel %0d receives %0d segments beyond the case; their headers alone are checked",
                       c, extra));
      end
    end

    // a flipped expectation must fail the run
    if ($value$plusargs("flip=%d", flip)) begin
      note($sformatf("expected record %0d of channel %0d flipped", flip, first_channel()));
      u_trace.flip(first_channel(), flip);
    end
    if (with_frames && $value$plusargs("flip_frame=%d", flip)) begin
      note($sformatf("frame power %0d of channel %0d flipped", flip, first_channel()));
      u_trace.flip_frame(first_channel(), flip);
    end
    if (errors + u_trace.errors != errors_before) finish_run();
  endtask

  // only the first segments of the loaded case
  task automatic limit_segments(input int count);
    longint limit;
    nseg = count;
    stream_samples = 0;
    for (int a = 0; a < ANTENNAS; a++) ant_limit[a] = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled(c)) continue;
      limit = count * seg_samples[c];
      if (limit > longint'(ant_limit[antenna_of[c]])) ant_limit[antenna_of[c]] = 32'(limit);
      if (limit > stream_samples) stream_samples = limit;
      u_trace.expected[c] = count;
    end
    u_trace.nseg = count;
  endtask

  // programming a case
  task automatic load_window();
    for (int n = 0; n < 256; n++) write_reg(ADDR_WINDOW + 12'(4 * n), {16'd0, window[n]});
  endtask

  task automatic configure(input bit with_window = 1'b1);
    stage = "configuring the case";
    if (with_window) load_window();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled(c)) continue;
      for (int e = 0; e < 32; e++)
        if (e < entries[c] || params[64 + 32 * c + e] != 0)
          write_reg(table_reg(c, e), params[64 + 32 * c + e]);
      write_reg(channel_reg(c, OFFSET_FRAMES), params[36 + c]);
      write_reg(channel_reg(c, OFFSET_SETTLE), params[40 + c]);
      write_reg(channel_reg(c, OFFSET_OFFSETS), params[44 + c]);
    end
    for (int c = 0; c < CHANNELS; c++)
      if (enabled(c)) write_reg(channel_reg(c, OFFSET_CTRL), ctrl[c]);
    expect_reg(ADDR_STATUS, 32'(mask), "STATUS after enable");
    core_ticks(20);
  endtask

  task automatic start_streams(input bit paced);
    @(posedge clk_core);
    #1;
    ant_paced = paced;
    ant_run = 1'b0;
    ant_restart = 1'b1;
    core_ticks(2);
    ant_restart = 1'b0;
    ant_run = 1'b1;
    stage = "streaming";
  endtask

  task automatic stop_streams();
    ant_run = 1'b0;
  endtask

  // cycles to stream the case, with room for the last readouts
  function automatic longint stream_cycles(input bit paced);
    return (paced ? stream_samples * 13000 / 12288 : stream_samples) + 20000;
  endfunction

  // frames skipped on all channels since the checker's last restart; the runs
  // that call this stream without drops, so every short segment is a skip
  function automatic int skipped_frames();
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (enabled(c)) total += u_trace.missing_frames[c];
    return total;
  endfunction

  function automatic logic [31:0] skip_count_after(input int skips);
    if (!eco) return 0;
    return skips > 255 ? 32'd255 : 32'(skips);
  endfunction

  // registers once every segment is in; skips < 0 takes the records' count
  task automatic check_channels_idle(input bit drops, input bit last_segment = 1'b0, input int skips = -1);
    logic [31:0] data;
    bit marked;
    stage = "final register checks";
    expect_reg(ADDR_STATUS, 32'(mask), "STATUS (enabled, no readout pending)");
    expect_reg(ADDR_SKIP_COUNT, skip_count_after(skips < 0 ? skipped_frames() : skips),
               $sformatf("SKIP_COUNT after %0d skipped frames", skips < 0 ? skipped_frames() : skips));
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled(c)) continue;
      marked = last_segment ? u_trace.segment_marked(c, nseg - 1) : u_trace.overrange_seen(c);
      read_reg(channel_reg(c, OFFSET_CH_STATUS), data);
      if (data[0] !== 1'b1 || data[31:4] !== '0)
        fail($sformatf("CH_STATUS of channel %0d reads %08h", c, data));
      if (data[1] !== marked) begin
        if (marked || u_trace.expected[c] == nseg)
          fail($sformatf("CH_STATUS overrange bit of channel %0d is %b, the case marks %s frame",
                         c, data[1], choose(marked, "a", "no")));
      end
      if (!drops) begin
        if (data[3:2] !== 2'b00) fail($sformatf("CH_STATUS of channel %0d shows drops or losses: %08h", c, data));
        expect_reg(channel_reg(c, OFFSET_DROPPED), 0, $sformatf("DROPPED of channel %0d", c));
        expect_reg(channel_reg(c, OFFSET_LOST), 0, $sformatf("LOST of channel %0d", c));
      end
    end
  endtask

  task automatic run_case(input string name, input bit paced, input int ready_pct);
    load_case(name, 1'b0);
    configure();
    u_trace.ready_pct = ready_pct;
    start_streams(paced);
    wait_segments(stream_cycles(paced));
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  // runs
  task automatic test_workload();
    longint window_samples;
    longint start_sample;
    real start_ns;
    real stop_ns;
    real expected_cycles;
    logic [31:0] cycles_count;
    logic [31:0] busy_count;
    logic [31:0] dropped;
    int pct;
    int dropped_sum;
    int c0;

    load_case("workload", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b1);
    c0 = first_channel();

    // 13 frame periods, whose length is within 7 cycles of a multiple of the 512-cycle slot
    window_samples = 13 * 256 * decim[c0];
    start_sample = 512 * decim[c0] + 128 * decim[c0];
    if (start_sample + window_samples > (256 * frames[c0] + 255) * decim[c0])
      fail($sformatf("busy window of %0d samples does not fit inside segment 0", window_samples));
    wait_samples(antenna_of[c0], start_sample, 2 * start_sample, "the start of the busy window");
    u_apb.align();
    start_ns = $realtime;
    write_reg(ADDR_PERF_CTRL, 32'd1);
    wait_samples(antenna_of[c0], start_sample + window_samples, 2 * window_samples, "the end of the busy window");
    u_apb.align();
    stop_ns = $realtime;
    write_reg(ADDR_PERF_CTRL, 32'd0);
    expect_reg(ADDR_PERF_CTRL, 32'd0, "PERF_CTRL after stop");
    read_reg(ADDR_PERF_CYCLES, cycles_count);
    read_reg(ADDR_PERF_BUSY, busy_count);
    expected_cycles = (stop_ns - start_ns) / period_ns;
    $display("FIGURE busy_start_ns %0d", longint'(start_ns));
    $display("FIGURE busy_end_ns %0d", longint'(stop_ns));
    if (cycles_count == 0) begin
      fail("PERF_CYCLES reads 0 after the busy window");
    end else begin
      pct = int'((longint'(busy_count) * 10000 + longint'(cycles_count) / 2) / longint'(cycles_count));
      $display("FIGURE fft_busy_pct %0d.%02d", pct / 100, pct % 100);
      note($sformatf("PERF_CYCLES %0d, PERF_BUSY %0d", cycles_count, busy_count));
      if (real'(cycles_count) < expected_cycles - 4.0 || real'(cycles_count) > expected_cycles + 4.0)
        fail($sformatf("PERF_CYCLES %0d over a window of %0.1f cycles", cycles_count, expected_cycles));
      // 12288 / 13000 of the cycles, less one slot at the edges
      if (pct < 9252 || pct > 9652)
        fail($sformatf("FFT busy %0d.%02d%%, expected 94.52%% within 2 points", pct / 100, pct % 100));
    end

    stage = "waiting for the workload's segments";
    wait_segments(stream_cycles(1'b1));
    stop_streams();
    check_channels_idle(1'b0);
    dropped_sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled(c)) continue;
      read_reg(channel_reg(c, OFFSET_DROPPED), dropped);
      dropped_sum += int'(dropped[15:0]);
    end
    $display("FIGURE frames_dropped %0d", dropped_sum);
  endtask

  task automatic test_retune();
    int updates;
    int c;
    int e;
    logic [31:0] value;

    load_case("retune", 1'b0);
    configure();
    u_trace.ready_pct = 90;
    start_streams(1'b0);

    // running table writes land inside segment 0 and act from segment 2
    updates = int'(params[320]);
    for (int k = 0; k < updates; k++) begin
      c = int'(params[321 + 3 * k]);
      e = int'(params[322 + 3 * k]);
      value = params[323 + 3 * k];
      stage = $sformatf("table update %0d", k);
      wait_samples(antenna_of[c], 16, 1000, stage);
      write_reg(table_reg(c, e), value);
      if (longint'(ant_count[antenna_of[c]]) + 16 >= seg_samples[c])
        fail($sformatf("table update %0d completed after sample %0d, too late for segment 0",
                       k, ant_count[antenna_of[c]]));
      expect_reg(table_reg(c, e), value, $sformatf("TABLE[%0d] of channel %0d after update %0d", e, c, k));
    end

    stage = "waiting for the retune segments";
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  task automatic disable_channels();
    for (int c = 0; c < CHANNELS; c++)
      if (enabled(c)) write_reg(channel_reg(c, OFFSET_CTRL), ctrl[c] & ~32'h1);
    // frames of the old run finish within 2,000 cycles
    core_ticks(3000);
    expect_reg(ADDR_STATUS, 0, "STATUS after disabling every channel");
  endtask

  // every channel at D = 128 in the second pass
  task automatic test_decim();
    string names [2];
    names = '{"decim", "decim_max"};
    foreach (names[i]) begin
      if (i > 0) disable_channels();
      run_case(names[i], 1'b0, 80);
    end
  endtask

  // writes with ones in bits 3:1 to every other register of the channel
  task automatic check_sticky_kept(input int c);
    logic [31:0] expected_status;
    logic [31:0] data;
    logic [11:0] others [9];
    logic [31:0] values [9];

    read_reg(channel_reg(c, OFFSET_CH_STATUS), expected_status);
    if (expected_status[3:1] == 3'b000) begin
      fail($sformatf("channel %0d has no sticky bit set to keep", c));
      return;
    end

    // the settings are ignored while enabled, and TABLE[31] is outside every sweep
    others = '{channel_reg(c, OFFSET_CTRL), channel_reg(c, OFFSET_FRAMES), channel_reg(c, OFFSET_SETTLE),
               channel_reg(c, OFFSET_OFFSETS), channel_reg(c, OFFSET_DROPPED), channel_reg(c, OFFSET_LOST),
               channel_reg(c, 8'h1C), channel_reg(c, 8'h40), table_reg(c, 31)};
    foreach (values[i]) values[i] = 32'hFFFF_FFFE;
    values[0] = ctrl[c] | 32'hE;
    foreach (others[i]) begin
      write_reg(others[i], values[i]);
      read_reg(channel_reg(c, OFFSET_CH_STATUS), data);
      if (data !== expected_status) begin
        fail($sformatf("CH_STATUS of channel %0d reads %08h after a write to 0x%03h, %08h before",
                       c, data, others[i], expected_status));
        break;
      end
    end
  endtask

  task automatic test_overrange(input string name = "overrange");
    logic [31:0] data;
    int checked [CHANNELS];
    longint deadline;
    bit marked;

    load_case(name, 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);

    // The next segment's frames wait for this readout's last beat and reach
    // the power stage over 500 cycles later, so the bit read here belongs to
    // this segment alone.
    stage = "overrange bit after each segment";
    for (int c = 0; c < CHANNELS; c++) checked[c] = 0;
    deadline = cycle() + stream_cycles(1'b0);
    while (!u_trace.done()) begin
      if (cycle() > deadline) begin
        fail($sformatf("watchdog: segments missing;%s", u_trace.progress()));
        finish_run();
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!enabled(c) || checked[c] >= nseg - 1 || u_trace.records[c] < (checked[c] + 1) * BINS) continue;
        marked = u_trace.segment_marked(c, checked[c]);
        read_reg(channel_reg(c, OFFSET_CH_STATUS), data);
        if (data[1] !== marked)
          fail($sformatf("CH_STATUS of channel %0d reads %08h after segment %0d, which has %s marked frame",
                         c, data, checked[c], choose(marked, "a", "no")));
        if (data[1]) write_reg(channel_reg(c, OFFSET_CH_STATUS), 32'h0000_0002);
        checked[c]++;
      end
      @(posedge clk_core);
    end
    #1;
    stop_streams();
    check_channels_idle(1'b0, 1'b1);

    stage = "sticky bits against other writes";
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled(c)) continue;
      check_sticky_kept(c);
      write_reg(channel_reg(c, OFFSET_CH_STATUS), 32'h0000_0003);
      read_reg(channel_reg(c, OFFSET_CH_STATUS), data);
      if (data !== 32'h0000_0001)
        fail($sformatf("CH_STATUS of channel %0d reads %08h after writing 1 to its overrange bit", c, data));
    end
  endtask

  task automatic check_losses(input int c, input bit clear_bits);
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] lost;
    logic [31:0] data;
    read_reg(channel_reg(c, OFFSET_CH_STATUS), status);
    read_reg(channel_reg(c, OFFSET_DROPPED), dropped);
    read_reg(channel_reg(c, OFFSET_LOST), lost);
    note($sformatf("channel %0d: %0d segments skipped, %0d frames missing; DROPPED %0d, LOST %0d, CH_STATUS %08h",
                   c, u_trace.skipped[c], u_trace.missing_frames[c], dropped, lost, status));
    if (lost != u_trace.skipped[c])
      fail($sformatf("LOST of channel %0d is %0d, but %0d segments never arrived", c, lost, u_trace.skipped[c]));
    if (dropped != u_trace.missing_frames[c])
      fail($sformatf("DROPPED of channel %0d is %0d, but %0d frames are missing from the records",
                     c, dropped, u_trace.missing_frames[c]));
    if (status[2] !== (dropped != 0) || status[3] !== (lost != 0))
      fail($sformatf("CH_STATUS of channel %0d reads %08h with DROPPED %0d and LOST %0d", c, status, dropped, lost));
    if (clear_bits) begin
      check_sticky_kept(c);
      write_reg(channel_reg(c, OFFSET_CH_STATUS), 32'h0000_000f);
      read_reg(channel_reg(c, OFFSET_CH_STATUS), data);
      if (data !== 32'h0000_0001)
        fail($sformatf("CH_STATUS of channel %0d reads %08h after writing 1 to its sticky bits", c, data));
      expect_reg(channel_reg(c, OFFSET_DROPPED), dropped, "DROPPED after clearing CH_STATUS");
      expect_reg(channel_reg(c, OFFSET_LOST), lost, "LOST after clearing CH_STATUS");
    end
  endtask

  task automatic test_stall();
    longint short_start;
    longint long_start;
    longint long_end;
    int c;

    load_case("stall", 1'b1);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();

    // about 4,000 cycles inside the readout of segment 1, which must lose nothing
    wait_records(c, BINS + 100, 4 * seg_samples[c], "the readout of segment 1");
    u_trace.stall = 1'b1;
    short_start = cycle();
    core_ticks(4000);
    u_trace.stall = 1'b0;

    // 20,000 cycles, far beyond the longest stall that loses no frame
    wait_records(c, 4 * BINS + 100, 6 * seg_samples[c], "the readout of segment 4");
    u_trace.stall = 1'b1;
    long_start = cycle();
    core_ticks(20000);
    u_trace.stall = 1'b0;
    long_end = cycle();
    u_trace.ready_pct = 50;

    stage = "waiting for the channel to recover";
    wait_segments(stream_cycles(1'b0) + 30000);
    stop_streams();

    for (int j = 0; j <= 4; j++)
      if (u_trace.arrival_cycle[c][j] < 0)
        fail($sformatf("segment %0d was lost; only the stall from cycle %0d may lose segments", j, long_start));
    for (int j = 0; j <= 4; j++)
      if (u_trace.arrival_cycle[c][j] >= 0 && u_trace.arrival_frames[c][j] != frames[c])
        fail($sformatf("segment %0d summed %0d of %0d frames before the long stall", j,
                       u_trace.arrival_frames[c][j], frames[c]));
    if (u_trace.skipped[c] == 0 && u_trace.short_segments[c] == 0)
      fail($sformatf("the stall of %0d cycles lost nothing", long_end - long_start));
    if (u_trace.arrival_cycle[c][nseg - 1] < long_end)
      fail("no segment arrived after the long stall");
    note($sformatf("short stall at cycle %0d, long stall %0d to %0d", short_start, long_start, long_end));
    for (int j = 0; j < nseg; j++)
      if (u_trace.arrival_cycle[c][j] >= 0)
        note($sformatf("segment %0d arrived at cycle %0d with %0d frames", j,
                       u_trace.arrival_cycle[c][j], u_trace.arrival_frames[c][j]));
      else
        note($sformatf("segment %0d lost", j));

    expect_reg(ADDR_STATUS, 32'(mask), "STATUS (enabled, no readout pending)");
    check_losses(c, 1'b1);
  endtask

  task automatic test_stall4();
    logic [31:0] data;
    longint release_sample;
    int c;
    int a;

    load_case("stall4", 1'b1);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    a = antenna_of[c];

    // hold the readout of segment 0 until just before segment 1's first frame
    // expires (the writer reaches output 960 of the segment), so that the 383
    // beats left end after the expiry if the path from the pins to the frame
    // buffer takes under 256 cycles, and a late expiry lets the frame through
    wait_records(c, 1, 2 * seg_samples[c], "the readout of segment 0");
    u_trace.stall = 1'b1;
    release_sample = seg_samples[c] + 960 * decim[c] - 128;
    wait_samples(a, release_sample, 3 * seg_samples[c], "the end of the stall");
    u_trace.stall = 1'b0;

    stage = "waiting for the stall4 segments";
    wait_segments(stream_cycles(1'b0));
    stop_streams();

    if (u_trace.skipped[c] != 0) fail($sformatf("%0d segments lost", u_trace.skipped[c]));
    for (int j = 0; j < nseg; j++) begin
      if (u_trace.arrival_cycle[c][j] < 0) continue;
      if (j == 1 && u_trace.arrival_frames[c][j] != frames[c] - 1)
        fail($sformatf("segment 1 summed %0d frames, expected %0d after its first frame was dropped",
                       u_trace.arrival_frames[c][j], frames[c] - 1));
      if (j != 1 && u_trace.arrival_frames[c][j] != frames[c])
        fail($sformatf("segment %0d summed %0d of %0d frames", j, u_trace.arrival_frames[c][j], frames[c]));
    end
    expect_reg(ADDR_STATUS, 32'(mask), "STATUS (enabled, no readout pending)");
    expect_reg(channel_reg(c, OFFSET_DROPPED), 1, "DROPPED after the stall");
    expect_reg(channel_reg(c, OFFSET_LOST), 0, "LOST after the stall");
    read_reg(channel_reg(c, OFFSET_CH_STATUS), data);
    if (data[3:2] !== 2'b01) fail($sformatf("CH_STATUS reads %08h, expected the dropped bit alone", data));
    check_losses(c, 1'b1);
  endtask

  task automatic test_restart();
    logic [31:0] data;
    longint release_sample;
    int c;
    int a;

    load_case("basic", 1'b1);
    u_trace.drops_allowed = 1'b0;
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    a = antenna_of[c];

    // segment 1's readout held until segment 2's frame waits in the buffer
    wait_records(c, BINS + 100, 4 * seg_samples[c], "the readout of segment 1");
    u_trace.stall = 1'b1;
    wait_samples(a, 2 * seg_samples[c] + 512 * decim[c] + 600, 2 * seg_samples[c], "segment 2's frame");
    read_reg(ADDR_STATUS, data);
    if (data !== (32'(1) << c | 32'(1) << (8 + c)))
      fail($sformatf("STATUS reads %08h with channel %0d enabled and its readout pending", data, c));

    // disable: the pending readout stays, the waiting frame is discarded
    stage = "disable with a readout pending";
    write_reg(channel_reg(c, OFFSET_CTRL), ctrl[c] & ~32'h1);
    stop_streams();
    expect_reg(ADDR_STATUS, 32'(1) << (8 + c), "STATUS after disable with the readout pending");
    expect_reg(channel_reg(c, OFFSET_CH_STATUS), 0, "CH_STATUS after disable");

    // Enable again with the old readout still held. The new run's segments 0
    // and 1 wait behind it and are lost; segment 1 has the sequence number of
    // the old run's last segment, which must not pass for an open segment.
    stage = "enable behind the pending readout";
    write_reg(channel_reg(c, OFFSET_CTRL), ctrl[c]);
    expect_reg(ADDR_STATUS, 32'(1) << c | 32'(1) << (8 + c), "STATUS after enable with the old readout pending");
    expect_reg(channel_reg(c, OFFSET_DROPPED), 0, "DROPPED after enable");
    expect_reg(channel_reg(c, OFFSET_LOST), 0, "LOST after enable");
    core_ticks(20);
    start_streams(1'b0);
    release_sample = seg_samples[c] + 960 * decim[c] + 1000;
    wait_samples(a, release_sample, 2 * release_sample, "the expiry of the new run's segment 1");
    u_trace.stall = 1'b0;
    wait_records(c, 2 * BINS, 4 * BINS, "the rest of segment 1 after disable");
    if (u_trace.block_count != 0)
      fail($sformatf("segment 1 of the old run ended out of step, %0d records into a segment", u_trace.block_count));
    u_trace.restart();
    u_trace.drops_allowed = 1'b1;

    stage = "second run after enable";
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    for (int j = 0; j < nseg; j++) begin
      if (j < 2 && u_trace.arrival_cycle[c][j] >= 0)
        fail($sformatf("segment %0d of the second run arrived, though it waited behind the old readout", j));
      if (j >= 2 && u_trace.arrival_frames[c][j] != frames[c])
        fail($sformatf("segment %0d of the second run summed %0d of %0d frames", j,
                       u_trace.arrival_frames[c][j], frames[c]));
    end
    expect_reg(ADDR_STATUS, 32'(mask), "STATUS (enabled, no readout pending)");
    expect_reg(channel_reg(c, OFFSET_DROPPED), 2, "DROPPED after the second run");
    expect_reg(channel_reg(c, OFFSET_LOST), 2, "LOST after the second run");
    expect_reg(channel_reg(c, OFFSET_CH_STATUS), 32'hD, "CH_STATUS after the second run");
  endtask

  task automatic test_reenable();
    int c;
    int a;

    load_case("stall", 1'b0);
    limit_segments(3);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    a = antenna_of[c];

    // disable halfway through segment 1, whose only frame is never complete
    wait_records(c, BINS, 2 * seg_samples[c], "the readout of segment 0");
    wait_samples(a, seg_samples[c] + seg_samples[c] / 2, 2 * seg_samples[c], "the middle of segment 1");
    stage = "disable in mid-segment";
    write_reg(channel_reg(c, OFFSET_CTRL), ctrl[c] & ~32'h1);
    stop_streams();
    u_trace.quiet = 1'b1;
    core_ticks(3000);
    expect_reg(ADDR_STATUS, 0, "STATUS after disable in mid-segment");

    // the new run starts from segment 0 and table entry 0 at the next sample
    stage = "enable after a disable in mid-segment";
    u_trace.restart();
    u_trace.quiet = 1'b0;
    write_reg(channel_reg(c, OFFSET_CTRL), ctrl[c]);
    expect_reg(ADDR_STATUS, 32'(mask), "STATUS after enable");
    core_ticks(20);
    start_streams(1'b0);
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  task automatic test_stall2();
    logic [31:0] pending;
    longint release_sample;
    int want [6];
    int c;
    int a;

    load_case("stall2", 1'b1);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    a = antenna_of[c];
    pending = 32'(1) << c | 32'(1) << (8 + c);
    if (nseg != 6 || frames[c] != 4 || settle[c] != 0 || c != 2)
      fail($sformatf("stall2 needs six segments of 4 frames on channel 2, the case has %0d of %0d on channel %0d",
                     nseg, frames[c], c));

    // Segment 0's readout is held past the expiry of segment 1's first frame
    // (output 960 of the segment) and released well before its second frame
    // expires, so that segment 1 sums its last 3 frames.
    stage = "stall in segment 0's readout";
    wait_records(c, 1, 2 * seg_samples[c], "the readout of segment 0");
    u_trace.stall = 1'b1;
    expect_reg(ADDR_STATUS, pending, "STATUS while segment 0's readout is held");
    release_sample = seg_samples[c] + (960 + 32) * decim[c];
    wait_samples(a, release_sample, 2 * seg_samples[c], "the end of the first stall");
    u_trace.stall = 1'b0;
    wait_records(c, 2 * BINS, 2 * seg_samples[c], "segment 1 after the first stall");
    expect_reg(channel_reg(c, OFFSET_DROPPED), 1, "DROPPED after segment 1");
    expect_reg(channel_reg(c, OFFSET_LOST), 0, "LOST after segment 1");
    expect_reg(channel_reg(c, OFFSET_CH_STATUS), 32'h5, "CH_STATUS after segment 1");

    // Segment 2's readout is held until segment 3's last frame (outputs 768
    // to 1279) has expired, so all four of its frames are dropped while no
    // frame of it was taken, and the segment is lost. Segment 4's first frame
    // is ready at the release and waits for the readout's last beat.
    stage = "stall in segment 2's readout";
    wait_records(c, 2 * BINS + 1, 2 * seg_samples[c], "the readout of segment 2");
    u_trace.stall = 1'b1;
    expect_reg(ADDR_STATUS, pending, "STATUS while segment 2's readout is held");
    release_sample = 3 * seg_samples[c] + (768 + 960 + 64) * decim[c];
    wait_samples(a, release_sample, 3 * seg_samples[c], "the end of the second stall");
    u_trace.stall = 1'b0;

    stage = "waiting for the stall2 segments";
    wait_segments(stream_cycles(1'b0));
    stop_streams();

    want = '{4, 3, 4, 0, 4, 4};
    for (int j = 0; j < nseg; j++) begin
      if (want[j] == 0 && u_trace.arrival_cycle[c][j] >= 0)
        fail($sformatf("segment %0d arrived with %0d frames, though all its frames expired",
                       j, u_trace.arrival_frames[c][j]));
      else if (want[j] != 0 && u_trace.arrival_frames[c][j] != want[j])
        fail($sformatf("segment %0d summed %0d frames, expected %0d", j, u_trace.arrival_frames[c][j], want[j]));
    end
    expect_reg(ADDR_STATUS, 32'(mask), "STATUS (enabled, no readout pending)");
    expect_reg(channel_reg(c, OFFSET_DROPPED), 5, "DROPPED after both stalls");
    expect_reg(channel_reg(c, OFFSET_LOST), 1, "LOST after both stalls");
    expect_reg(channel_reg(c, OFFSET_CH_STATUS), 32'hD, "CH_STATUS after both stalls");
    check_losses(c, 1'b1);
  endtask

  // revision eco

  task automatic require_eco();
    if (!eco) begin
      fail({"run ", test, " tests the revision eco and needs +revision=eco"});
      finish_run();
    end
  endtask

  // SKIP_COUNT after each segment's last record, before the channel's next
  // frame can reach the power stage (one channel only)
  task automatic stream_counting_skips(input string name);
    logic [31:0] data;
    longint deadline;
    int checked;
    int c;

    c = first_channel();
    checked = 0;
    deadline = cycle() + stream_cycles(1'b0);
    while (!u_trace.done()) begin
      if (cycle() > deadline) begin
        fail($sformatf("watchdog: segments missing;%s", u_trace.progress()));
        finish_run();
      end
      if (checked < nseg - 1 && u_trace.records[c] >= (checked + 1) * BINS) begin
        read_reg(ADDR_SKIP_COUNT, data);
        if (data !== skip_count_after(skipped_frames()))
          fail($sformatf("SKIP_COUNT reads %08h after segment %0d of %s, %0d frames skipped so far",
                         data, checked, name, skipped_frames()));
        checked++;
      end
      @(posedge clk_core);
    end
    #1;
  endtask

  // Segment 0's readout is held until frames 0 and 1 of segment 1 both wait
  // (outputs 767 to 959 of the segment), so that the skipped frame 0 and
  // frame 1 go in consecutive slots, and frame 1 takes the flags of frame 0's
  // last write directly.
  task automatic test_eco_first();
    int c;
    int a;

    require_eco();
    load_case("eco_first", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    a = antenna_of[c];

    stage = "stall in segment 0's readout";
    wait_records(c, 1, 2 * seg_samples[c], "the readout of segment 0");
    u_trace.stall = 1'b1;
    wait_samples(a, seg_samples[c] + 800 * decim[c], 2 * seg_samples[c], "the end of the stall");
    u_trace.stall = 1'b0;

    stage = "streaming eco_first";
    stream_counting_skips("eco_first");
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  // frames skipped in a segment as the case gives them
  task automatic test_eco_case(input string name);
    require_eco();
    load_case(name, 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    stage = {"streaming ", name};
    stream_counting_skips(name);
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  task automatic test_eco_saturate();
    logic [31:0] data;
    logic [31:0] previous;
    longint deadline;
    int between;

    require_eco();
    load_case("eco_saturate", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b1);

    // the count rises, then holds at 255
    stage = "SKIP_COUNT while frames are skipped";
    previous = 0;
    between = 0;
    deadline = cycle() + stream_cycles(1'b1);
    while (!u_trace.done()) begin
      if (cycle() > deadline) begin
        fail($sformatf("watchdog: segments missing;%s", u_trace.progress()));
        finish_run();
      end
      core_ticks(1500);
      read_reg(ADDR_SKIP_COUNT, data);
      if (data > 255 || data < previous)
        fail($sformatf("SKIP_COUNT reads %08h after %08h", data, previous));
      if (data > 0 && data < 255) between++;
      previous = data;
    end
    if (between < 4) fail($sformatf("SKIP_COUNT read between 1 and 254 only %0d times", between));
    stop_streams();
    if (skipped_frames() <= 255) fail($sformatf("only %0d frames skipped, too few to saturate", skipped_frames()));
    check_channels_idle(1'b0);

    stage = "clearing SKIP_COUNT";
    write_reg(ADDR_SKIP_COUNT, 32'hFFFF_FFFF);
    expect_reg(ADDR_SKIP_COUNT, 0, "SKIP_COUNT after a write of ones");
  endtask

  // first sample after frame k of the first channel
  function automatic longint frame_end(input int k);
    int c;
    c = first_channel();
    return (longint'(settle[c]) + 512 + 256 * longint'(k)) * decim[c];
  endfunction

  // one SKIP_COUNT access, started on the next pclk edge; returns the
  // antenna's sample count at the start
  task automatic skip_access(input bit write, input int antenna, output logic [31:0] data, output longint start);
    u_apb.align();
    start = longint'(ant_count[antenna]);
    if (write) write_reg(ADDR_SKIP_COUNT, 32'h0);
    else read_reg(ADDR_SKIP_COUNT, data);
  endtask

  // Reads and clearing writes of SKIP_COUNT swept across the moment of a
  // skip, timed from the antenna's samples alone. The single channel skips
  // every frame, so each skip lands a fixed number of samples after the end
  // of its frame, and back-to-back reads after frame 0 find that number to
  // within one read.
  task automatic test_eco_read();
    logic [31:0] data;
    logic [31:0] old_count;
    logic [31:0] aimed_count;
    logic [31:0] new_count;
    logic [31:0] expected;
    longint start;
    longint previous;
    longint threshold;
    longint spacing;
    longint low [2];
    longint high [2];
    longint offset;
    longint last_old [2];
    longint first_new [2];
    int count [2];
    int index [2];
    int outcome [2][2];
    int tries;
    int c;
    int a;
    bit write;
    bit late;

    require_eco();
    load_case("eco_read", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    a = antenna_of[c];
    if (frames[c] < 8 || settle[c] != 0)
      fail($sformatf("eco_read needs 8 frames or more and no settling, the case has %0d and %0d", frames[c], settle[c]));

    stage = "timing the first skip";
    wait_samples(a, frame_end(0), 2 * frame_end(0), "the end of frame 0");
    data = 0;
    start = -1;
    previous = -1;
    while (data == 0) begin
      if (longint'(ant_count[a]) > frame_end(1)) begin
        fail("no skip counted within a frame period of frame 0's end");
        finish_run();
      end
      previous = start;
      skip_access(1'b0, a, data, start);
    end
    if (data !== 1 || previous < 0) begin
      fail($sformatf("SKIP_COUNT reads %08h on the first skip, on read %0s", data, choose(previous < 0, "1", "2 or later")));
      finish_run();
    end
    threshold = start - frame_end(0);
    spacing = start - previous;
    note($sformatf("first skip counted by a read starting %0d samples after frame 0, %0d after the read before",
                   threshold, spacing));

    // Writes take effect later in the access than reads sample, so their
    // sweep is wider. Odd tries write, even ones read.
    tries = frames[c] - 2;
    count = '{(tries + 1) / 2, tries / 2};
    low = '{threshold - spacing - 4, threshold - spacing - 16};
    high = '{threshold + 4, threshold + 16};
    index = '{0, 0};
    outcome = '{'{0, 0}, '{0, 0}};
    last_old = '{-100000, -100000};
    first_new = '{100000, 100000};
    expected = 1;
    for (int k = 1; k <= tries; k++) begin
      write = k[0];
      stage = $sformatf("%s across skip %0d", choose(write, "clearing write", "read"), k);
      wait_samples(a, frame_end(k) + threshold - 400, 4096, stage);
      read_reg(ADDR_SKIP_COUNT, old_count);
      if (old_count !== expected)
        fail($sformatf("SKIP_COUNT reads %08h before skip %0d, expected %08h", old_count, k, expected));

      offset = low[write] + (high[write] - low[write]) * index[write] / (count[write] > 1 ? count[write] - 1 : 1);
      index[write]++;
      wait_samples(a, frame_end(k) + offset, 4096, stage);
      skip_access(write, a, aimed_count, start);
      start -= frame_end(k);
      wait_samples(a, frame_end(k) + threshold + 200, 4096, stage);
      read_reg(ADDR_SKIP_COUNT, new_count);

      // the access took effect either before the skip or after it
      if (write) begin
        if (new_count !== 0 && new_count !== 1)
          fail($sformatf("SKIP_COUNT reads %08h after a clearing write %0d samples from frame %0d's end",
                         new_count, start, k));
        late = new_count === 0;
      end else begin
        if (new_count !== old_count + 1)
          fail($sformatf("SKIP_COUNT reads %08h after skip %0d, %08h before it", new_count, k, old_count));
        if (aimed_count !== old_count && aimed_count !== old_count + 1)
          fail($sformatf("SKIP_COUNT read %0d samples from frame %0d's end returns %08h, %08h before and %08h after",
                         start, k, aimed_count, old_count, new_count));
        late = aimed_count === old_count + 1;
      end
      outcome[write][late]++;
      if (late && start < first_new[write]) first_new[write] = start;
      if (!late && start > last_old[write]) last_old[write] = start;
      expected = new_count;
    end

    // one edge between the old and the new outcome, within a core cycle of
    // synchronizer jitter and a pclk period of start resolution
    note($sformatf("reads: %0d before and %0d after the skip, edge between %0d and %0d; writes: %0d and %0d, edge between %0d and %0d",
                   outcome[0][0], outcome[0][1], last_old[0], first_new[0],
                   outcome[1][0], outcome[1][1], last_old[1], first_new[1]));
    for (int w = 0; w < 2; w++) begin
      if (outcome[w][0] < 2 || outcome[w][1] < 2)
        fail($sformatf("the %0ss fell %0d times before and %0d times after the skip, at least 2 of each needed",
                       choose(w == 1, "write", "read"), outcome[w][0], outcome[w][1]));
      if (last_old[w] > first_new[w] + 3)
        fail($sformatf("%0s started %0d samples after a frame's end acted before the skip, one at %0d after it",
                       choose(w == 1, "a write", "a read"), last_old[w], first_new[w]));
    end

    stage = "waiting for eco_read's segment";
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    write_reg(ADDR_SKIP_COUNT, 32'h0);
    check_channels_idle(1'b0, 1'b0, 0);
  endtask

  task automatic test_eco_reset();
    logic [31:0] data;
    longint deadline;
    int c;

    require_eco();
    load_case("eco_reset", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();

    // reset once a few frames are counted and more are on the way
    stage = "SKIP_COUNT before rst_core_n";
    deadline = cycle() + seg_samples[c];
    data = 0;
    while (data < 3) begin
      if (cycle() > deadline) begin
        fail($sformatf("SKIP_COUNT reads %0d after %0d cycles", data, seg_samples[c]));
        finish_run();
      end
      core_ticks(200);
      read_reg(ADDR_SKIP_COUNT, data);
    end
    if (data >= 2 * frames[c]) fail($sformatf("SKIP_COUNT reads %0d, the count is already complete", data));
    note($sformatf("rst_core_n with SKIP_COUNT at %0d", data));

    stage = "rst_core_n in mid-count";
    rst_core_n = 1'b0;
    u_trace.quiet = 1'b1;
    stop_streams();
    pclk_ticks(4);
    rst_core_n = 1'b1;
    pclk_ticks(8);
    u_apb.align();
    expect_reg(ADDR_SKIP_COUNT, 0, "SKIP_COUNT after rst_core_n");
    core_ticks(3000);
    expect_reg(ADDR_SKIP_COUNT, 0, "SKIP_COUNT 3,000 cycles after rst_core_n");

    // the whole case again, counted from 0
    stage = "eco_reset again after rst_core_n";
    u_trace.restart();
    u_trace.quiet = 1'b0;
    configure();
    start_streams(1'b0);
    stream_counting_skips("eco_reset");
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  // register map
  task automatic check_reset_values(input string when, input bit with_tables);
    expect_reg(ADDR_ID, 32'h5A53_4D00 + CHANNELS, {"ID ", when});
    expect_reg(ADDR_STATUS, 0, {"STATUS ", when});
    expect_reg(ADDR_SKIP_COUNT, 0, {"SKIP_COUNT ", when});
    expect_reg(ADDR_PERF_CTRL, 0, {"PERF_CTRL ", when});
    expect_reg(ADDR_PERF_CYCLES, 0, {"PERF_CYCLES ", when});
    expect_reg(ADDR_PERF_BUSY, 0, {"PERF_BUSY ", when});
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, OFFSET_CTRL), 0, $sformatf("CTRL of channel %0d %s", c, when));
      expect_reg(channel_reg(c, OFFSET_FRAMES), 0, $sformatf("FRAMES of channel %0d %s", c, when));
      expect_reg(channel_reg(c, OFFSET_SETTLE), 0, $sformatf("SETTLE of channel %0d %s", c, when));
      expect_reg(channel_reg(c, OFFSET_OFFSETS), 0, $sformatf("OFFSETS of channel %0d %s", c, when));
      expect_reg(channel_reg(c, OFFSET_CH_STATUS), 0, $sformatf("CH_STATUS of channel %0d %s", c, when));
      expect_reg(channel_reg(c, OFFSET_DROPPED), 0, $sformatf("DROPPED of channel %0d %s", c, when));
      expect_reg(channel_reg(c, OFFSET_LOST), 0, $sformatf("LOST of channel %0d %s", c, when));
      if (with_tables)
        for (int e = 0; e < 32; e++)
          expect_reg(table_reg(c, e), 0, $sformatf("TABLE[%0d] of channel %0d %s", e, c, when));
    end
  endtask

  function automatic logic [31:0] table_pattern(input int c, input int e);
    return {8'hA5 ^ 8'(c), 8'(e), 8'h5A ^ 8'(e * 7), 8'(c * 32 + e)} ^ (e[0] ? 32'hFFFF_FFFF : 32'h0);
  endfunction

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] first;
    logic [11:0] unmapped [$];
    real start_ns;

    stage = "reset values";
    check_reset_values("after reset", 1'b1);

    stage = "read and write";
    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(channel_reg(c, OFFSET_CTRL), 32'hFFFF_FFFE);
      write_reg(channel_reg(c, OFFSET_FRAMES), 32'hFFFF_FF00 | 32'(c + 1));
      write_reg(channel_reg(c, OFFSET_SETTLE), 32'hFFFF_0000 | 32'(16'hBEE0 + c));
      write_reg(channel_reg(c, OFFSET_OFFSETS), 32'hFFFF_FFE0 | 32'(31 - c));
      for (int e = 0; e < 32; e++) write_reg(table_reg(c, e), table_pattern(c, e));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, OFFSET_CTRL), 32'h0000_0730, $sformatf("CTRL of channel %0d", c));
      expect_reg(channel_reg(c, OFFSET_FRAMES), 32'(c + 1), $sformatf("FRAMES of channel %0d", c));
      expect_reg(channel_reg(c, OFFSET_SETTLE), 32'(16'hBEE0 + c), $sformatf("SETTLE of channel %0d", c));
      expect_reg(channel_reg(c, OFFSET_OFFSETS), 32'(31 - c), $sformatf("OFFSETS of channel %0d", c));
      for (int e = 0; e < 32; e++)
        expect_reg(table_reg(c, e), table_pattern(c, e), $sformatf("TABLE[%0d] of channel %0d", e, c));
    end
    expect_reg(12'h101, 32'h0000_0730, "CTRL of channel 0 at byte address 0x101");
    expect_reg(12'h183, table_pattern(0, 0), "TABLE[0] of channel 0 at byte address 0x183");

    stage = "read-only registers";
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_SKIP_COUNT, 32'hFFFF_FFFF);
    write_reg(ADDR_PERF_CYCLES, 32'hFFFF_FFFF);
    write_reg(ADDR_PERF_BUSY, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, 32'h5A53_4D00 + CHANNELS, "ID after a write");
    expect_reg(ADDR_STATUS, 0, "STATUS after a write");
    expect_reg(ADDR_SKIP_COUNT, 0, "SKIP_COUNT after a write");
    expect_reg(ADDR_PERF_CYCLES, 0, "PERF_CYCLES after a write");
    expect_reg(ADDR_PERF_BUSY, 0, "PERF_BUSY after a write");
    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(channel_reg(c, OFFSET_CH_STATUS), 32'hFFFF_FFFF);
      write_reg(channel_reg(c, OFFSET_DROPPED), 32'hFFFF_FFFF);
      write_reg(channel_reg(c, OFFSET_LOST), 32'hFFFF_FFFF);
      expect_reg(channel_reg(c, OFFSET_CH_STATUS), 0, $sformatf("CH_STATUS of channel %0d after writing ones", c));
      expect_reg(channel_reg(c, OFFSET_DROPPED), 0, $sformatf("DROPPED of channel %0d after a write", c));
      expect_reg(channel_reg(c, OFFSET_LOST), 0, $sformatf("LOST of channel %0d after a write", c));
    end

    stage = "unmapped addresses";
    unmapped = '{12'h00C, 12'h01C, 12'h020, 12'h07C, 12'h0FC};
    for (int c = 0; c < CHANNELS; c++) begin
      unmapped.push_back(channel_reg(c, 8'h1C));
      unmapped.push_back(channel_reg(c, 8'h40));
      unmapped.push_back(channel_reg(c, 8'h7C));
    end
    for (int c = CHANNELS; c < 7; c++) unmapped.push_back(channel_reg(c, 8'h00));
    unmapped.push_back(12'h7FC);
    unmapped.push_back(12'hC00);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_reg(unmapped[i], 0, "unmapped address");
    expect_reg(ADDR_STATUS, 0, "STATUS after writes to unmapped addresses");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, OFFSET_CTRL), 32'h0000_0730, $sformatf("CTRL of channel %0d after unmapped writes", c));
      expect_reg(channel_reg(c, OFFSET_FRAMES), 32'(c + 1), $sformatf("FRAMES of channel %0d after unmapped writes", c));
      expect_reg(table_reg(c, 31), table_pattern(c, 31), $sformatf("TABLE[31] of channel %0d after unmapped writes", c));
    end

    stage = "settings of an enabled channel";
    write_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0120);
    write_reg(channel_reg(0, OFFSET_FRAMES), 32'h3);
    write_reg(channel_reg(0, OFFSET_SETTLE), 32'h5);
    write_reg(channel_reg(0, OFFSET_OFFSETS), 32'h2);
    write_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0121);
    expect_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0121, "CTRL after enable");
    expect_reg(ADDR_STATUS, 32'h1, "STATUS with channel 0 enabled");
    expect_reg(channel_reg(0, OFFSET_CH_STATUS), 32'h1, "CH_STATUS with channel 0 enabled");
    write_reg(channel_reg(0, OFFSET_FRAMES), 32'h10);
    write_reg(channel_reg(0, OFFSET_SETTLE), 32'h99);
    write_reg(channel_reg(0, OFFSET_OFFSETS), 32'h7);
    write_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0331);
    expect_reg(channel_reg(0, OFFSET_FRAMES), 32'h3, "FRAMES written while enabled");
    expect_reg(channel_reg(0, OFFSET_SETTLE), 32'h5, "SETTLE written while enabled");
    expect_reg(channel_reg(0, OFFSET_OFFSETS), 32'h2, "OFFSETS written while enabled");
    expect_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0121, "CTRL written while enabled");
    write_reg(table_reg(0, 5), 32'h1357_9BDF);
    expect_reg(table_reg(0, 5), 32'h1357_9BDF, "TABLE[5] written while enabled");
    write_reg(channel_reg(0, OFFSET_CH_STATUS), 32'hFFFF_FFFF);
    expect_reg(channel_reg(0, OFFSET_CH_STATUS), 32'h1, "CH_STATUS after writing ones while enabled");
    write_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0000);
    expect_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0120, "CTRL after a disabling write");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after disable");
    write_reg(channel_reg(0, OFFSET_FRAMES), 32'h10);
    write_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0310);
    expect_reg(channel_reg(0, OFFSET_FRAMES), 32'h10, "FRAMES written after disable");
    expect_reg(channel_reg(0, OFFSET_CTRL), 32'h0000_0310, "CTRL written after disable");

    stage = "performance counters";
    write_reg(ADDR_PERF_CTRL, 32'hFFFF_FFFF);
    u_apb.align();
    start_ns = $realtime;
    expect_reg(ADDR_PERF_CTRL, 32'h1, "PERF_CTRL while running");
    pclk_ticks(50);
    read_reg(ADDR_PERF_CYCLES, first);
    if (real'(first) < 900.0 / period_ns || real'(first) > ($realtime - start_ns + 200.0) / period_ns)
      fail($sformatf("PERF_CYCLES reads %0d about %0.0f cycles after the start", first, ($realtime - start_ns) / period_ns));
    expect_reg(ADDR_PERF_BUSY, 0, "PERF_BUSY with no frames");
    write_reg(ADDR_PERF_CTRL, 32'h0);
    read_reg(ADDR_PERF_CYCLES, first);
    pclk_ticks(20);
    expect_reg(ADDR_PERF_CYCLES, first, "PERF_CYCLES after stop");
    write_reg(ADDR_PERF_CTRL, 32'h1);
    read_reg(ADDR_PERF_CYCLES, data);
    if (data >= first || data == 0)
      fail($sformatf("PERF_CYCLES reads %0d after a restart, %0d before it", data, first));
    write_reg(ADDR_PERF_CTRL, 32'h0);

    stage = "window";
    for (int n = 0; n < 256; n++) write_reg(ADDR_WINDOW + 12'(4 * n), {16'hFFFF ^ 16'(n), 16'(n * 40503 + 7)});
    for (int n = 0; n < 256; n++)
      expect_reg(ADDR_WINDOW + 12'(4 * n), {16'd0, 16'(n * 40503 + 7)}, $sformatf("window word %0d", n));
  endtask

  task automatic test_window();
    logic [31:0] value;
    int overlapped;
    int c;

    load_case("basic", 1'b0);
    configure();
    u_trace.ready_pct = 70;
    start_streams(1'b0);
    c = first_channel();

    stage = "table writes while running";
    for (int e = 0; e < 32; e++) begin
      value = e < entries[c] ? params[64 + 32 * c + e] : table_pattern(c, e);
      write_reg(table_reg(c, e), value);
      expect_reg(table_reg(c, e), value, $sformatf("TABLE[%0d] of channel %0d while running", e, c));
    end

    // the window again, word by word, once frames run
    stage = "window writes while running";
    wait_samples(antenna_of[c], 512 * decim[c], 2 * seg_samples[c], "the first frame");
    overlapped = 0;
    for (int n = 0; n < 256; n++) begin
      write_reg(ADDR_WINDOW + 12'(4 * n), {16'd0, window[n]});
      expect_reg(ADDR_WINDOW + 12'(4 * n), {16'd0, window[n]}, $sformatf("window word %0d while running", n));
      if (ant_count[antenna_of[c]] < ant_limit[antenna_of[c]]) overlapped++;
    end
    note($sformatf("%0d of 256 window words were rewritten and read while samples streamed", overlapped));
    if (overlapped == 0) fail("no window access overlapped the stream");

    stage = "waiting for the window run's segments";
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  // resets
  function automatic int pclk_offset(input real from_ns);
    return int'(($realtime - from_ns) / PCLK_NS);
  endfunction

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic err;
    logic served;
    real fall_ns;
    real rise_ns;
    int first_cycles;
    int during;
    int offset;
    int c;
    bit offsets_written;

    load_case("basic", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    wait_records(c, BINS + 100, 4 * seg_samples[c], "the readout of segment 1");

    // a read starting with the fall of rst_core_n, then more while it is low
    stage = "rst_core_n in mid-traffic";
    u_apb.align();
    fall_ns = $realtime;
    rise_ns = fall_ns + 4 * PCLK_NS;
    fork
      begin
        rst_core_n = 1'b0;
        u_trace.quiet = 1'b1;
        stop_streams();
        pclk_ticks(4);
        rst_core_n = 1'b1;
      end
      begin
        u_apb.access(1'b0, ADDR_ID, '0, rdata, err, served);
        first_cycles = u_apb.last_cycles;
        if (!served || err !== 1'b1 || rdata !== 0)
          fail($sformatf("read starting with the fall of rst_core_n: served %b PSLVERR %b PRDATA %08h",
                         served, err, rdata));
        during = 0;
        while ($realtime < rise_ns) begin
          u_apb.access(during[0], during[0] ? channel_reg(c, OFFSET_FRAMES) : ADDR_ID, 32'h5A, rdata, err, served);
          if (!served || err !== 1'b1 || rdata !== 0)
            fail($sformatf("%s starting during rst_core_n: served %b PSLVERR %b PRDATA %08h",
                           choose(during[0], "write", "read"), served, err, rdata));
          during++;
        end
      end
    join
    note($sformatf("read starting with the fall of rst_core_n took %0d pclk cycles; %0d more started during the reset",
                   first_cycles, during));
    if ($realtime < rise_ns) #(rise_ns - $realtime);
    if ($realtime > rise_ns) note("the access after the reset could not start in its first pclk cycle");

    offset = pclk_offset(rise_ns);
    u_apb.access(1'b0, ADDR_ID, '0, rdata, err, served);
    if (!served || (offset == 0 && (err !== 1'b1 || rdata !== 0)) || (err && rdata !== 0))
      fail($sformatf("read starting %0d pclk cycles after rst_core_n rose: PSLVERR %b PRDATA %08h",
                     offset, err, rdata));
    offset = pclk_offset(rise_ns);
    u_apb.access(1'b1, channel_reg(c, OFFSET_OFFSETS), 32'h3, rdata, err, served);
    offsets_written = served && !err;
    if (offset < 6 && !served) fail("write after rst_core_n rose abandoned");
    if (offset >= 6 && (!served || err)) fail("write 6 pclk cycles after rst_core_n rose failed");
    if ($realtime < rise_ns + 6 * PCLK_NS) #(rise_ns + 6 * PCLK_NS - $realtime);
    u_apb.align();

    stage = "registers after rst_core_n";
    expect_reg(ADDR_ID, 32'h5A53_4D00 + CHANNELS, "ID 6 pclk cycles after rst_core_n rose");
    expect_reg(channel_reg(c, OFFSET_OFFSETS), offsets_written ? 32'h3 : 32'h0, "OFFSETS written after the reset");
    write_reg(channel_reg(c, OFFSET_OFFSETS), 32'h0);
    check_reset_values("after rst_core_n", 1'b0);
    for (int e = 0; e < 32; e++)
      expect_reg(table_reg(c, e), 0, $sformatf("TABLE[%0d] of channel %0d after rst_core_n", e, c));

    // the case again from sample 0
    stage = "second run after rst_core_n";
    u_trace.restart();
    configure();
    u_trace.quiet = 1'b0;
    start_streams(1'b0);
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic err;
    logic served;
    real rise_ns;
    int c;
    int e;

    load_case("basic", 1'b0);
    configure();
    u_trace.ready_pct = 100;
    start_streams(1'b0);
    c = first_channel();
    e = 31;
    old_value = params[64 + 32 * c + e];
    if (entries[c] == 32) note("every table entry is in the sweep; the abandoned write rewrites its own value");
    wait_records(c, BINS + 100, 4 * seg_samples[c], "the readout of segment 1");

    // a table write abandoned by presetn, then a read while presetn is low
    stage = "presetn in mid-traffic";
    u_apb.align();
    rise_ns = $realtime + 5 * PCLK_NS;
    fork
      begin
        pclk_ticks(1);
        presetn = 1'b0;
        pclk_ticks(4);
        presetn = 1'b1;
      end
      begin
        u_apb.access(1'b1, table_reg(c, e), entries[c] == 32 ? old_value : 32'hC0DE_0001, rdata, err, served);
        if (served) fail("write under way when presetn fell was completed");
        if ($realtime + 2 * PCLK_NS < rise_ns)
          u_apb.attempt(ADDR_ID, int'((rise_ns - $realtime) / PCLK_NS) - 1);
      end
    join
    if ($realtime > rise_ns) note("the access after presetn could not start in its first pclk cycle");

    u_apb.access(1'b0, table_reg(c, e), '0, rdata, err, served);
    if (!served || err)
      fail($sformatf("read in the first pclk cycle after presetn rose: PSLVERR %b", err));
    else if (rdata !== old_value && rdata !== 32'hC0DE_0001)
      fail($sformatf("TABLE[%0d] reads %08h after the abandoned write, expected %08h or c0de0001",
                     e, rdata, old_value));
    expect_reg(ADDR_ID, 32'h5A53_4D00 + CHANNELS, "ID after presetn");
    expect_reg(channel_reg(c, OFFSET_CTRL), ctrl[c], "CTRL after presetn");

    stage = "waiting for the segments around presetn";
    wait_segments(stream_cycles(1'b0));
    stop_streams();
    check_channels_idle(1'b0);
  endtask

  // one minimum-length reset against one transfer
  localparam int KIND_CORE = 0;
  localparam int KIND_APB = 1;
  localparam int KIND_BOTH = 2;

  task automatic reset_against_transfer(input int kind, input int offset, input bit write, input int run);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] late_value;
    logic [31:0] rdata;
    logic [31:0] want;
    logic [31:0] other;
    logic err;
    logic served;
    real start_ns;
    real fall_ns;
    real rise_ns;
    real done_ns;
    bit under_way;
    bit core;
    bit apb;
    bit after_write;
    int after_offset;
    string label;

    core = kind != KIND_APB;
    apb = kind != KIND_CORE;
    if (kind == KIND_CORE) label = "core";
    else if (kind == KIND_APB) label = "APB";
    else label = "double";
    label = $sformatf("%s reset at cycle %0d of a %s", label, offset, choose(write, "write", "read"));
    stage = label;
    addr = channel_reg(0, OFFSET_SETTLE);
    old_value = 32'h1000 + 32'(run);
    new_value = 32'h2000 + 32'(run);
    late_value = 32'h3000 + 32'(run);
    after_write = run[1];

    write_reg(addr, old_value);
    u_apb.align();
    start_ns = $realtime;
    fall_ns = start_ns + offset * PCLK_NS;
    rise_ns = fall_ns + 4 * PCLK_NS;
    done_ns = 0.0;
    fork
      begin
        if (offset > 0) pclk_ticks(offset);
        if (core) rst_core_n = 1'b0;
        if (apb) presetn = 1'b0;
        pclk_ticks(4);
        rst_core_n = 1'b1;
        presetn = 1'b1;
      end
      begin
        u_apb.access(write, addr, new_value, rdata, err, served);
        done_ns = $realtime;
      end
    join
    // the transfer ended on the edge 1 ns before done_ns
    under_way = done_ns - 1.0 > fall_ns;

    if (!under_way) begin
      if (!served || err || (!write && rdata !== old_value))
        fail($sformatf("%s: transfer ended before the reset, served %b PSLVERR %b PRDATA %08h",
                       label, served, err, rdata));
    end else if (apb) begin
      if (served) fail($sformatf("%s: transfer completed after presetn fell", label));
    end else if (done_ns - 1.0 - fall_ns <= 3 * PCLK_NS && served && !err) begin
      // the core side answered just before the reset, so a normal end with the old data is allowed
      if (!write && rdata !== old_value)
        fail($sformatf("%s: completed %0.1f ns after the fall with PRDATA %08h, expected %08h",
                       label, done_ns - 1.0 - fall_ns, rdata, old_value));
    end else begin
      if (!served || err !== 1'b1 || rdata !== 0)
        fail($sformatf("%s: served %b PSLVERR %b PRDATA %08h after %0d pclk cycles, expected PSLVERR 1 and PRDATA 0",
                       label, served, err, rdata, u_apb.last_cycles));
    end

    // the register's value once the reset is over; an abandoned write may or may not have landed
    if (core) want = 0;
    else if (write && !under_way) want = new_value;
    else want = old_value;
    other = apb && !core && write && under_way ? new_value : want;

    // an access right after the release
    if ($realtime < rise_ns) #(rise_ns - $realtime);
    after_offset = pclk_offset(rise_ns);
    u_apb.access(after_write, addr, late_value, rdata, err, served);
    if (!served) begin
      fail($sformatf("%s: access %0d pclk cycles after the release abandoned", label, after_offset));
    end else if (kind == KIND_CORE && after_offset == 0) begin
      if (err !== 1'b1 || rdata !== 0)
        fail($sformatf("%s: access in the first pclk cycle after rst_core_n rose: PSLVERR %b PRDATA %08h",
                       label, err, rdata));
    end else if (err) begin
      // after presetn the APB side waits for the core, also when both resets rose together
      if (kind != KIND_CORE || after_offset >= 6)
        fail($sformatf("%s: access %0d pclk cycles after the release ended with PSLVERR", label, after_offset));
      else if (rdata !== 0)
        fail($sformatf("%s: PSLVERR with PRDATA %08h", label, rdata));
    end else if (after_write) begin
      want = late_value;
      other = late_value;
    end else if (rdata !== want && rdata !== other) begin
      fail($sformatf("%s: SETTLE reads %08h right after the release, expected %08h", label, rdata, want));
    end else begin
      want = rdata;
      other = rdata;
    end

    // settled state
    if ($realtime < rise_ns + 8 * PCLK_NS) #(rise_ns + 8 * PCLK_NS - $realtime);
    u_apb.align();
    read_reg(addr, rdata);
    if (rdata !== want && rdata !== other)
      fail($sformatf("%s: SETTLE reads %08h after the release, expected %08h", label, rdata, want));
    if (core) expect_reg(ADDR_PERF_CTRL, 0, {label, ": PERF_CTRL"});
  endtask

  task automatic test_reset_min();
    int longest;
    int run;
    logic [31:0] rdata;

    // transfer length without a reset
    longest = 0;
    for (int i = 0; i < 8; i++) begin
      if (i[0]) read_reg(channel_reg(0, OFFSET_SETTLE), rdata);
      else write_reg(channel_reg(0, OFFSET_SETTLE), 32'(i));
      if (u_apb.last_cycles > longest) longest = u_apb.last_cycles;
    end
    note($sformatf("a register access takes up to %0d pclk cycles", longest));

    run = 0;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++)
      for (int offset = 0; offset <= longest; offset++)
        for (int write = 0; write < 2; write++) begin
          write_reg(ADDR_PERF_CTRL, 32'h1);
          reset_against_transfer(kind, offset, write[0], run);
          run++;
        end

    // the data path after all of them
    run_case("basic", 1'b0, 100);
  endtask

  // run selection
  string runs [$];

  // set by a wrapping top before the resets end, which then takes over
  bit external_run = 1'b0;
  bit released = 1'b0;

  // +test=NAME or a list NAME,NAME,... run one after the other
  function automatic void split_runs();
    int from;
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        runs.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic real run_limit_ns(input string name);
    case (name)
      "workload", "eco_saturate": return 2.0e6;
      "decim": return 3.0e6;
      "overrange", "stall", "stall4", "stall2", "eco_four": return 1.5e6;
      default: return 1.0e6;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "decim": test_decim();
      "retune": test_retune();
      "overrange": test_overrange();
      "stall": test_stall();
      "stall4": test_stall4();
      "regs": test_regs();
      "window": test_window();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "restart": test_restart();
      "reenable": test_reenable();
      "stall2": test_stall2();
      "eco_first": test_eco_first();
      "eco_all": test_eco_case("eco_all");
      "eco_four": begin
        require_eco();
        test_overrange("eco_four");
      end
      "eco_saturate": test_eco_saturate();
      "eco_read": test_eco_read();
      "eco_reset": test_eco_reset();
      default: begin
        fail({"unknown test '", name, "'"});
        finish_run();
      end
    endcase
  endtask

  // Both resets between the runs of a list, with the streams stopped and the
  // trace released, so that every run starts from reset values.
  task automatic reset_between_runs();
    stage = "reset between runs";
    stop_streams();
    u_trace.stall = 1'b0;
    u_trace.quiet = 1'b1;
    u_apb.align();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    pclk_ticks(4);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    pclk_ticks(8);
    u_trace.quiet = 1'b0;
    u_trace.ready_pct = 100;
    mask = 0;
  endtask

  initial begin
    rst_core_n = 1'b1;
    presetn = 1'b1;
    ant_restart = 1'b1;
    ant_run = 1'b0;
    ant_paced = 1'b0;
    for (int a = 0; a < ANTENNAS; a++) begin
      ant_limit[a] = '0;
      ant_step[a] = '0;
      ant_amp[a] = '0;
      ant_seed[a] = '0;
      ant_nshift[a] = '0;
      ant_ovr_period[a] = '0;
      ant_ovr_len[a] = '0;
      ant_ovr_start[a] = '0;
    end
    errors = 0;
    mask = 0;
    nseg = 0;
    stage = "reset";
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    eco = revision == "eco";

    split_runs();
    foreach (runs[i]) watchdog_ns += run_limit_ns(runs[i]);

    // both resets fall before the first clock edge, rise, and fall again one
    // edge after the synchronizers have passed the rise; from a random start
    // state only a falling edge on a synchronizer output resets the flip-flops
    // behind a closed clock gate, and the second fall gives that edge while no
    // clock edge sees the design out of reset (nothing is judged before)
    #0.5;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    pclk_ticks(4);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk_core);
        #1 rst_core_n = 1'b0;
      end
      begin
        repeat (2) @(posedge pclk);
        #1 presetn = 1'b0;
      end
    join
    core_ticks(2);
    u_trace.armed = 1'b1;
    u_apb.armed = 1'b1;
    pclk_ticks(10);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    core_ticks(4);
    ant_restart = 1'b0;
    pclk_ticks(8);

    if (revision != "base" && revision != "eco") begin
      fail({"unknown revision '", revision, "'"});
      finish_run();
    end
    if (external_run) begin
      released = 1'b1;
    end else begin
      foreach (runs[i]) begin
        if (i > 0) reset_between_runs();
        run_test(runs[i]);
      end
      finish_run();
    end
  end

  initial begin
    #1;
    while (watchdog_ns == 0.0) #100;
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns, at step '%s';%s", watchdog_ns, stage,
                   u_trace.progress()));
    finish_run();
  end

  // bail out early once a run is clearly lost
  always @(posedge pclk)
    if (errors + u_trace.errors + u_apb.errors > 40) begin
      $display("BENCH FAIL %s: too many errors, stopping", test);
      finish_run();
    end

endmodule
