`timescale 1ns/1ps

module zsm_tb_trace (
  input  logic clk,
  input  logic rst_core_n,
  input  logic [63:0] tdata,
  input  logic tvalid,
  input  logic tlast,
  output logic tready
);

  localparam int CHANNELS = 4;
  localparam int BINS = 384;
  localparam int SEG_MAX = 64;
  localparam int SEG_WORDS = SEG_MAX * BINS;
  localparam int FRM_WORDS = 65536;
  localparam logic [63:0] UNLOADED = '1;

  // expectations, one region per channel
  logic [63:0] seg_mem [0:CHANNELS*SEG_WORDS-1];
  logic [63:0] frm_mem [0:CHANNELS*FRM_WORDS-1];
  logic [31:0] ovr_mem [0:CHANNELS*SEG_MAX-1];

  int nseg;
  bit enabled [CHANNELS];
  int frames [CHANNELS];
  int entries [CHANNELS];
  int expected [CHANNELS];
  bit drops_allowed;
  bit expect_wrong;

  // sink controls
  bit armed;
  bit quiet;
  bit stall;
  int ready_pct;

  // progress per channel
  int next_seg [CHANNELS];
  int arrived [CHANNELS];
  int skipped [CHANNELS];
  int missing_frames [CHANNELS];
  int short_segments [CHANNELS];
  int wrong [CHANNELS];
  int records [CHANNELS];
  longint first_skip_cycle [CHANNELS];
  longint arrival_cycle [CHANNELS][SEG_MAX];
  int arrival_frames [CHANNELS][SEG_MAX];

  longint cycle;
  int errors;

  logic [63:0] block [0:BINS-1];
  int block_count;
  int block_channel;
  bit prev_valid;
  bit prev_ready;
  logic [63:0] prev_data;
  logic prev_last;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL trace at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string describe(input logic [63:0] r);
    return $sformatf("sum %0d max %0d frames %0d entry %0d channel %0d (%016h)",
                     r[31:0], r[47:32], r[56:48], r[61:57], r[63:62], r);
  endfunction

  function automatic bit exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // case data
  task automatic clear();
    for (int i = 0; i < CHANNELS * SEG_WORDS; i++) seg_mem[i] = UNLOADED;
    for (int i = 0; i < CHANNELS * SEG_MAX; i++) ovr_mem[i] = '1;
    nseg = 0;
    drops_allowed = 1'b0;
    expect_wrong = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      enabled[c] = 1'b0;
      frames[c] = 1;
      entries[c] = 1;
      expected[c] = 0;
    end
    restart();
  endtask

  task automatic load_channel(input string dir, input int c, input int segments,
                              input int frame_count, input int entry_count, input bit with_frames);
    string name;

    if (segments < 1 || segments > SEG_MAX) begin
      fail($sformatf("%0d segments do not fit the bench (at most %0d)", segments, SEG_MAX));
      return;
    end
    if (with_frames && segments * frame_count * BINS > FRM_WORDS) begin
      fail($sformatf("%0d frames of %0d bins do not fit the bench", segments * frame_count, BINS));
      return;
    end
    nseg = segments;
    enabled[c] = 1'b1;
    frames[c] = frame_count;
    entries[c] = entry_count;
    expected[c] = segments;

    name = $sformatf("%sseg_%0d.hex", dir, c);
    if (!exists(name)) begin
      fail({"missing case file ", name});
      return;
    end
    $readmemh(name, seg_mem, c * SEG_WORDS);
    if (seg_mem[c * SEG_WORDS + segments * BINS - 1] === UNLOADED
        || (segments < SEG_MAX && seg_mem[c * SEG_WORDS + segments * BINS] !== UNLOADED))
      fail($sformatf("%s does not hold %0d records", name, segments * BINS));

    name = $sformatf("%sovr_%0d.hex", dir, c);
    if (!exists(name)) begin
      fail({"missing case file ", name});
      return;
    end
    $readmemh(name, ovr_mem, c * SEG_MAX);

    if (with_frames) begin
      name = $sformatf("%sfrm_%0d.hex", dir, c);
      if (!exists(name)) begin
        fail({"missing case file ", name});
        return;
      end
      for (int i = 0; i < FRM_WORDS; i++) frm_mem[c * FRM_WORDS + i] = UNLOADED;
      $readmemh(name, frm_mem, c * FRM_WORDS);
      if (frm_mem[c * FRM_WORDS + segments * frame_count * BINS - 1] === UNLOADED)
        fail($sformatf("%s holds fewer than %0d lines", name, segments * frame_count * BINS));
    end
  endtask

  function automatic void flip(input int c, input int index);
    seg_mem[c * SEG_WORDS + index][0] = ~seg_mem[c * SEG_WORDS + index][0];
  endfunction

  function automatic void flip_frame(input int c, input int index);
    frm_mem[c * FRM_WORDS + index][0] = ~frm_mem[c * FRM_WORDS + index][0];
  endfunction

  function automatic bit segment_marked(input int c, input int j);
    return ovr_mem[c * SEG_MAX + j] != 0;
  endfunction

  function automatic bit overrange_seen(input int c);
    for (int j = 0; j < nseg; j++)
      if (ovr_mem[c * SEG_MAX + j] != 0) return 1'b1;
    return 1'b0;
  endfunction

  // back to segment 0, as after a reset of the core
  function automatic void restart();
    for (int c = 0; c < CHANNELS; c++) begin
      next_seg[c] = 0;
      arrived[c] = 0;
      skipped[c] = 0;
      missing_frames[c] = 0;
      short_segments[c] = 0;
      wrong[c] = 0;
      records[c] = 0;
      first_skip_cycle[c] = -1;
      for (int j = 0; j < SEG_MAX; j++) begin
        arrival_cycle[c][j] = -1;
        arrival_frames[c][j] = 0;
      end
    end
    block_count = 0;
    prev_valid = 1'b0;
  endfunction

  function automatic bit done();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled[c]) continue;
      if (drops_allowed ? next_seg[c] < nseg : arrived[c] < expected[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string progress();
    string text;
    text = "";
    for (int c = 0; c < CHANNELS; c++)
      if (enabled[c])
        text = {text, $sformatf(" channel %0d: %0d of %0d segments (%0d records);",
                                c, arrived[c], drops_allowed ? nseg : expected[c], records[c])};
    return text;
  endfunction

  // record checks
  function automatic logic [63:0] suffix_record(input int c, input int j, input int b, input int count);
    logic [31:0] sum;
    logic [15:0] max;
    logic [63:0] frame_word;
    sum = '0;
    max = '0;
    for (int f = frames[c] - count; f < frames[c]; f++) begin
      frame_word = frm_mem[c * FRM_WORDS + (j * frames[c] + f) * BINS + b];
      sum += {8'd0, frame_word[23:0]};
      if (frame_word[47:32] > max) max = frame_word[47:32];
    end
    return {seg_mem[c * SEG_WORDS + j * BINS + b][63:57], 9'(count), max, sum};
  endfunction

  function automatic logic [63:0] expected_record(input int c, input int j, input int b, input int count);
    if (count == frames[c]) return seg_mem[c * SEG_WORDS + j * BINS + b];
    return suffix_record(c, j, b, count);
  endfunction

  function automatic int block_frames();
    return int'(block[0][56:48]);
  endfunction

  // without drops the case's own record holds, whose frame count is short by
  // the frames that the revision eco skips
  function automatic bit fits(input int c, input int j);
    int count;
    if (!drops_allowed) begin
      for (int b = 0; b < BINS; b++)
        if (block[b] !== seg_mem[c * SEG_WORDS + j * BINS + b]) return 1'b0;
      return 1'b1;
    end
    count = block_frames();
    if (count < 1 || count > frames[c]) return 1'b0;
    for (int b = 0; b < BINS; b++)
      if (block[b] !== expected_record(c, j, b, count)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch(input int c, input int j);
    int count;
    int shown;
    int bad;
    logic [63:0] want;
    count = block_frames();
    if (count < 1 || count > frames[c] || (count < frames[c] && !drops_allowed)) count = frames[c];
    shown = 0;
    bad = 0;
    for (int b = 0; b < BINS; b++) begin
      want = expected_record(c, j, b, count);
      if (block[b] !== want) begin
        bad++;
        if (shown < 4) begin
          fail($sformatf("channel %0d segment %0d record %0d (bin %0d): expected %s, seen %s",
                         c, j, b, b - 192, describe(want), describe(block[b])));
          shown++;
        end
      end
    end
    fail($sformatf("channel %0d segment %0d: %0d of %0d records differ", c, j, bad, BINS));
  endfunction

  function automatic void check_extra(input int c, input int j);
    logic [6:0] want;
    want = {2'(c), 5'(j % entries[c])};
    for (int b = 0; b < BINS; b++) begin
      if (block[b][63:57] !== want || int'(block[b][56:48]) != frames[c]) begin
        fail($sformatf("channel %0d segment %0d (beyond the case) record %0d: %s, expected entry %0d and %0d frames",
                       c, j, b, describe(block[b]), j % entries[c], frames[c]));
        return;
      end
    end
  endfunction

  function automatic void accept(input int c, input int j);
    int count;
    count = block_frames();
    if (j > next_seg[c]) begin
      if (first_skip_cycle[c] < 0) first_skip_cycle[c] = cycle;
      skipped[c] += j - next_seg[c];
      missing_frames[c] += (j - next_seg[c]) * frames[c];
    end
    if (count < frames[c]) begin
      short_segments[c]++;
      missing_frames[c] += frames[c] - count;
    end
    arrival_cycle[c][j] = cycle;
    arrival_frames[c][j] = count;
    next_seg[c] = j + 1;
    arrived[c]++;
  endfunction

  function automatic void finish_block();
    int c;
    int j;
    bit matched;

    c = block_channel;
    if (c >= CHANNELS || !enabled[c]) begin
      fail($sformatf("segment of channel %0d, which is not enabled: %s", c, describe(block[0])));
      return;
    end
    for (int b = 1; b < BINS; b++)
      if (block[b][56:48] !== block[0][56:48]) begin
        fail($sformatf("channel %0d: frames field changes inside a segment at record %0d", c, b));
        break;
      end

    j = next_seg[c];
    if (j >= nseg) begin
      if (drops_allowed || arrived[c] >= expected[c]) begin
        fail($sformatf("channel %0d: segment beyond the %0d expected: %s", c, expected[c], describe(block[0])));
        return;
      end
      check_extra(c, j);
      accept(c, j);
      return;
    end

    // a run on a window that software has not reloaded must not match
    if (expect_wrong) begin
      if (block[0][63:48] !== seg_mem[c * SEG_WORDS + j * BINS][63:48])
        fail($sformatf("channel %0d segment %0d: header %s, expected %s", c, j, describe(block[0]),
                       describe(seg_mem[c * SEG_WORDS + j * BINS])));
      if (fits(c, j)) fail($sformatf("channel %0d segment %0d matches the case without a window reload", c, j));
      else wrong[c]++;
      accept(c, j);
      return;
    end

    if (!drops_allowed) begin
      if (!fits(c, j)) report_mismatch(c, j);
      accept(c, j);
      return;
    end

    // a stall may lose whole segments; the noise tells them apart
    matched = 1'b0;
    for (int k = j; k < nseg; k++)
      if (fits(c, k)) begin
        accept(c, k);
        matched = 1'b1;
        break;
      end
    if (!matched) begin
      fail($sformatf("channel %0d: no remaining segment (%0d to %0d) fits the records that arrived",
                     c, j, nseg - 1));
      report_mismatch(c, j);
      next_seg[c] = j + 1;
      arrived[c]++;
    end
  endfunction

  function automatic void take_beat();
    int c;
    if ($isunknown(tdata) || $isunknown(tlast)) begin
      fail($sformatf("unknown bits in a record: %h last %b", tdata, tlast));
      return;
    end
    c = int'(tdata[63:62]);
    if (block_count == 0) begin
      block_channel = c;
    end else if (c != block_channel) begin
      fail($sformatf("record of channel %0d inside a segment of channel %0d (record %0d)",
                     c, block_channel, block_count));
    end
    block[block_count] = tdata;
    block_count++;
    records[c]++;
    if (tlast && block_count != BINS) begin
      fail($sformatf("trace_tlast on record %0d of a segment of channel %0d, expected on record %0d",
                     block_count, block_channel, BINS));
      block_count = 0;
    end else if (block_count == BINS) begin
      if (!tlast)
        fail($sformatf("no trace_tlast on record %0d of a segment of channel %0d", BINS, block_channel));
      finish_block();
      block_count = 0;
    end
  endfunction

  initial begin
    tready = 1'b0;
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    quiet = 1'b0;
    stall = 1'b0;
    ready_pct = 100;
    block_count = 0;
    block_channel = 0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data = '0;
    prev_last = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (armed) begin
      if (!rst_core_n) begin
        if (tvalid !== 1'b0) fail("trace_tvalid is not low during rst_core_n");
        if (block_count != 0)
          $display("note: reset discards %0d records of a segment of channel %0d", block_count, block_channel);
        block_count = 0;
        prev_valid = 1'b0;
      end else if ($isunknown(tvalid)) begin
        fail("trace_tvalid is unknown");
      end else begin
        if (tvalid && quiet) fail($sformatf("trace_tvalid high while no record may be sent: %s", describe(tdata)));
        if (prev_valid && !prev_ready) begin
          if (!tvalid) fail("trace_tvalid fell before the record was taken");
          else if (tdata !== prev_data || tlast !== prev_last)
            fail($sformatf("record changed while trace_tready was low: %016h to %016h", prev_data, tdata));
        end
        if (tvalid && tready) take_beat();
        prev_valid = tvalid;
        prev_ready = tready;
        prev_data = tdata;
        prev_last = tlast;
      end
    end

    tready <= !stall && (ready_pct >= 100 || $urandom_range(99) < ready_pct);
  end

endmodule
