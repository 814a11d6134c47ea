module zsm_power
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FFT output
  input  logic in_sop,
  input  logic in_valid,
  input  logic [8:0] in_pos,
  input  logic [31:0] in_data,
  input  frame_tag_t in_tag,
  output logic [NUM_CHANNELS-1:0] ovr_event,

  // closed segments
  output logic seg_valid,
  output segment_t seg,
  input  logic seg_ready,

  // readout port
  input  logic rd_en,
  input  logic [CHANNEL_BITS-1:0] rd_channel,
  input  logic [8:0] rd_bin,
  output logic [SUM_BITS-1:0] rd_sum,
  output logic [MAX_BITS-1:0] rd_max,

  input  logic scan_en
);

  typedef struct packed {
    logic [CHANNEL_BITS-1:0] channel;
    logic [4:0] entry;
    logic first;
    logic last;
    logic ovr;
    logic start;
    logic stop;
    logic [8:0] bin;
  } bin_info_t;

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] reversed;
    for (int index = 0; index < 9; index++) begin
      reversed[index] = value[8 - index];
    end
    return reversed;
  endfunction

  // slot tag
  logic tag_gclk;
  frame_tag_t slot_tag_q;
  frame_tag_t tag;

  zsm_clock_gate u_tag_gate (
    .clk(clk),
    .enable(in_sop),
    .test_enable(scan_en),
    .gclk(tag_gclk)
  );

  always_ff @(posedge tag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag_q <= '0;
    end else begin
      slot_tag_q <= in_tag;
    end
  end

  assign tag = in_sop ? in_tag : slot_tag_q;

  // stage 0: input register
  logic stage0_gclk;
  logic stage0_valid_q;
  bin_info_t stage0_info_q;
  logic signed [15:0] stage0_re_q;
  logic signed [15:0] stage0_im_q;
  bin_info_t in_info;

  always_comb begin
    in_info.channel = tag.channel;
    in_info.entry = tag.entry;
    in_info.first = tag.first;
    in_info.last = tag.last;
    in_info.ovr = tag.ovr;
    in_info.start = (in_pos == 9'd0);
    in_info.stop = (in_pos == 9'(FRAME_LEN - 1));
    in_info.bin = bit_reverse(in_pos);
  end

  zsm_clock_gate u_stage0_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(stage0_gclk)
  );

  always_ff @(posedge stage0_gclk) begin
    stage0_info_q <= in_info;
    stage0_re_q <= in_data[15:0];
    stage0_im_q <= in_data[31:16];
  end

  // stage 1: partial squares of the high and low bytes
  logic stage1_gclk;
  logic stage1_valid_q;
  bin_info_t stage1_info_q;
  logic signed [15:0] re_high_q;
  logic signed [16:0] re_cross_q;
  logic [15:0] re_low_q;
  logic signed [15:0] im_high_q;
  logic signed [16:0] im_cross_q;
  logic [15:0] im_low_q;
  logic signed [7:0] re_top;
  logic signed [8:0] re_bottom;
  logic signed [7:0] im_top;
  logic signed [8:0] im_bottom;
  logic signed [15:0] re_high;
  logic signed [16:0] re_cross;
  logic signed [15:0] im_high;
  logic signed [16:0] im_cross;

  assign re_top = stage0_re_q[15:8];
  assign re_bottom = {1'b0, stage0_re_q[7:0]};
  assign im_top = stage0_im_q[15:8];
  assign im_bottom = {1'b0, stage0_im_q[7:0]};
  assign re_high = re_top * re_top;
  assign re_cross = re_top * re_bottom;
  assign im_high = im_top * im_top;
  assign im_cross = im_top * im_bottom;

  zsm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage0_valid_q),
    .test_enable(scan_en),
    .gclk(stage1_gclk)
  );

  always_ff @(posedge stage1_gclk) begin
    stage1_info_q <= stage0_info_q;
    re_high_q <= re_high;
    re_cross_q <= re_cross;
    re_low_q <= stage0_re_q[7:0] * stage0_re_q[7:0];
    im_high_q <= im_high;
    im_cross_q <= im_cross;
    im_low_q <= stage0_im_q[7:0] * stage0_im_q[7:0];
  end

  // stage 2: P = re^2 + im^2, keep p = P >> 8
  logic stage2_gclk;
  logic stage2_valid_q;
  bin_info_t stage2_info_q;
  logic [POWER_BITS-1:0] stage2_power_q;
  logic signed [32:0] re_high_wide;
  logic signed [32:0] re_cross_wide;
  logic signed [32:0] re_low_wide;
  logic signed [32:0] im_high_wide;
  logic signed [32:0] im_cross_wide;
  logic signed [32:0] im_low_wide;
  logic signed [32:0] power_full;

  assign re_high_wide = {{17{re_high_q[15]}}, re_high_q};
  assign re_cross_wide = {{16{re_cross_q[16]}}, re_cross_q};
  assign re_low_wide = {17'd0, re_low_q};
  assign im_high_wide = {{17{im_high_q[15]}}, im_high_q};
  assign im_cross_wide = {{16{im_cross_q[16]}}, im_cross_q};
  assign im_low_wide = {17'd0, im_low_q};
  assign power_full = (re_high_wide <<< 16) + (re_cross_wide <<< 9) + re_low_wide
      + (im_high_wide <<< 16) + (im_cross_wide <<< 9) + im_low_wide;

  zsm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid_q),
    .test_enable(scan_en),
    .gclk(stage2_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    stage2_info_q <= stage1_info_q;
    stage2_power_q <= power_full[31:8];
  end

  // stage 3: max-hold code, bank words arrive in the wrappers
  logic stage3_gclk;
  logic stage3_valid_q;
  bin_info_t stage3_info_q;
  logic [POWER_BITS-1:0] stage3_power_q;
  logic [14:0] stage3_code_q;
  logic [3:0] code_shift;
  logic code_large;
  logic [POWER_BITS-1:0] power_shifted;
  logic [14:0] code;

  always_comb begin
    code_shift = '0;
    for (int index = 0; index <= 12; index++) begin
      if (stage2_power_q[index + 11]) begin
        code_shift = 4'(index);
      end
    end
  end

  assign code_large = |stage2_power_q[23:11];
  assign power_shifted = stage2_power_q >> code_shift;
  assign code = {code_large ? (code_shift + 4'd1) : 4'd0, power_shifted[10:0]};

  zsm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid_q),
    .test_enable(scan_en),
    .gclk(stage3_gclk)
  );

  always_ff @(posedge stage3_gclk) begin
    stage3_info_q <= stage2_info_q;
    stage3_power_q <= stage2_power_q;
    stage3_code_q <= code;
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage0_valid_q <= in_valid;
      stage1_valid_q <= stage0_valid_q;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  // bank reads for the update, issued from stage 1
  logic [NUM_CHANNELS-1:0] update_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_read_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        update_read_q[c] <= stage0_valid_q && (stage0_info_q.channel == CHANNEL_BITS'(c));
      end
    end
  end

  // banks
  logic [NUM_CHANNELS-1:0] avg_we_q;
  logic [NUM_CHANNELS-1:0] max_we_q;
  logic [8:0] wr_bin_q;
  logic [SUM_BITS-1:0] wr_sum_q;
  logic [14:0] wr_code_q;
  logic [SUM_BITS-1:0] avg_word [NUM_CHANNELS];
  logic [MAX_BITS-1:0] max_word [NUM_CHANNELS];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_bank
    logic readout_select;
    logic bank_rd_en;
    logic [8:0] bank_rd_addr;

    assign readout_select = rd_en && (rd_channel == CHANNEL_BITS'(c));
    assign bank_rd_en = update_read_q[c] || readout_select;
    assign bank_rd_addr = readout_select ? rd_bin : stage1_info_q.bin;

    zsm_sram_2p_512x32 u_avg (
      .clk(clk),
      .wr_en(avg_we_q[c]),
      .wr_addr(wr_bin_q),
      .wr_data(wr_sum_q),
      .rd_en(bank_rd_en),
      .rd_addr(bank_rd_addr),
      .rd_data(avg_word[c])
    );

    zsm_sram_2p_512x16 u_max (
      .clk(clk),
      .wr_en(max_we_q[c]),
      .wr_addr(wr_bin_q),
      .wr_data({1'b0, wr_code_q}),
      .rd_en(bank_rd_en),
      .rd_addr(bank_rd_addr),
      .rd_data(max_word[c])
    );
  end

  // readout data, two cycles after its read
  logic [CHANNEL_BITS-1:0] rd_channel_d1_q;
  logic [CHANNEL_BITS-1:0] rd_channel_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_channel_d1_q <= '0;
      rd_channel_d2_q <= '0;
    end else begin
      rd_channel_d1_q <= rd_channel;
      rd_channel_d2_q <= rd_channel_d1_q;
    end
  end

  assign rd_sum = avg_word[rd_channel_d2_q];
  assign rd_max = max_word[rd_channel_d2_q];

  // per-channel flags and frame counts
  logic [NUM_CHANNELS-1:0] summed_q;
  logic [NUM_CHANNELS-1:0] maxed_q;
  logic [8:0] frames_q [NUM_CHANNELS];

  // write stage bookkeeping
  logic wr_valid_q;
  logic [CHANNEL_BITS-1:0] wr_channel_q;
  logic [4:0] wr_entry_q;
  logic wr_start_q;
  logic wr_stop_q;
  logic wr_last_q;
  logic wr_ovr_q;
  logic wrote_q;
  logic wrote;
  logic frame_end;

  // the summed flag follows avg_we_q itself, so that a frame whose writes are
  // held off leaves the flag and the count as they were
  assign wrote = (wr_valid_q && !wr_start_q && wrote_q) || (|avg_we_q);
  assign frame_end = wr_valid_q && wr_stop_q;

  // stage 4: words of the frame's bank
  logic stage4_gclk;
  logic stage4_valid_q;
  bin_info_t stage4_info_q;
  logic [POWER_BITS-1:0] stage4_power_q;
  logic [14:0] stage4_code_q;
  logic [SUM_BITS-1:0] stored_sum_q;
  logic [14:0] stored_code_q;

  zsm_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid_q),
    .test_enable(scan_en),
    .gclk(stage4_gclk)
  );

  always_ff @(posedge stage4_gclk) begin
    stage4_info_q <= stage3_info_q;
    stage4_power_q <= stage3_power_q;
    stage4_code_q <= stage3_code_q;
    stored_sum_q <= avg_word[stage3_info_q.channel];
    stored_code_q <= max_word[stage3_info_q.channel][14:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid_q <= 1'b0;
    end else begin
      stage4_valid_q <= stage3_valid_q;
    end
  end

  // update of stage 4
  logic [CHANNEL_BITS-1:0] update_channel;
  logic sum_mode;
  logic max_mode;
  logic [SUM_BITS-1:0] sum_next;
  logic [14:0] code_next;
  logic end_same_channel;

  // a frame may follow the same channel's previous frame in the next slot,
  // whose last bin is written in the cycle this frame's first bin is
  // updated, so the flags of that last write are taken directly
  assign update_channel = stage4_info_q.channel;
  assign end_same_channel = frame_end && (wr_channel_q == update_channel);
  assign sum_mode = !stage4_info_q.first && (summed_q[update_channel] || (end_same_channel && wrote));
  assign max_mode = !stage4_info_q.first && (maxed_q[update_channel] || end_same_channel);
  assign sum_next = sum_mode ? (stored_sum_q + SUM_BITS'(stage4_power_q)) : SUM_BITS'(stage4_power_q);
  assign code_next = (max_mode && (stored_code_q > stage4_code_q)) ? stored_code_q : stage4_code_q;

  // write stage
  logic write_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_we_q <= '0;
      max_we_q <= '0;
      wr_valid_q <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        // a frame marked overrange is left out of the sums, max-hold still takes it
        avg_we_q[c] <= stage4_valid_q && !stage4_info_q.ovr && (update_channel == CHANNEL_BITS'(c));
        max_we_q[c] <= stage4_valid_q && (update_channel == CHANNEL_BITS'(c));
      end
      wr_valid_q <= stage4_valid_q;
    end
  end

  zsm_clock_gate u_write_gate (
    .clk(clk),
    .enable(stage4_valid_q),
    .test_enable(scan_en),
    .gclk(write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    wr_bin_q <= stage4_info_q.bin;
    wr_sum_q <= sum_next;
    wr_code_q <= code_next;
  end

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_channel_q <= '0;
      wr_entry_q <= '0;
      wr_start_q <= 1'b0;
      wr_stop_q <= 1'b0;
      wr_last_q <= 1'b0;
      wr_ovr_q <= 1'b0;
    end else begin
      wr_channel_q <= update_channel;
      wr_entry_q <= stage4_info_q.entry;
      wr_start_q <= stage4_info_q.start;
      wr_stop_q <= stage4_info_q.stop;
      wr_last_q <= stage4_info_q.last;
      wr_ovr_q <= stage4_info_q.ovr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrote_q <= 1'b0;
    end else begin
      wrote_q <= wr_valid_q && wrote;
    end
  end

  // overrange mark of a frame, as its first bin is written
  logic [NUM_CHANNELS-1:0] ovr_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_event_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        ovr_event_q[c] <= wr_valid_q && wr_start_q && wr_ovr_q && (wr_channel_q == CHANNEL_BITS'(c));
      end
    end
  end

  assign ovr_event = ovr_event_q;

  // flags: cleared as a frame tagged first starts, set as a frame ends
  logic [NUM_CHANNELS-1:0] summed_next;
  logic [8:0] frames_next [NUM_CHANNELS];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_flags
    logic flag_gclk;
    logic clear;
    logic finish;
    logic summed_bit_q;
    logic maxed_bit_q;
    logic [8:0] count_q;

    assign clear = stage4_valid_q && stage4_info_q.start && stage4_info_q.first
        && (update_channel == CHANNEL_BITS'(c));
    assign finish = frame_end && (wr_channel_q == CHANNEL_BITS'(c));

    zsm_clock_gate u_flag_gate (
      .clk(clk),
      .enable(clear || finish),
      .test_enable(scan_en),
      .gclk(flag_gclk)
    );

    always_ff @(posedge flag_gclk or negedge rst_n) begin
      if (!rst_n) begin
        summed_bit_q <= 1'b0;
        maxed_bit_q <= 1'b0;
        count_q <= '0;
      end else if (clear) begin
        summed_bit_q <= 1'b0;
        maxed_bit_q <= 1'b0;
        count_q <= '0;
      end else begin
        summed_bit_q <= summed_next[c];
        maxed_bit_q <= 1'b1;
        count_q <= frames_next[c];
      end
    end

    assign summed_q[c] = summed_bit_q;
    assign maxed_q[c] = maxed_bit_q;
    assign frames_q[c] = count_q;
    assign summed_next[c] = summed_bit_q || wrote;
    assign frames_next[c] = count_q + 9'(wrote);
  end

  // segment hand-over
  // a non-empty last frame closes after its last bin is written, an empty
  // one at the end of its slot, which is the next slot start
  logic empty_close_q;
  logic [CHANNEL_BITS-1:0] empty_channel_q;
  logic [4:0] empty_entry_q;
  logic close_frame;
  logic close_empty;
  logic seg_gclk;
  logic seg_valid_q;
  segment_t seg_q;
  segment_t seg_next;

  always_ff @(posedge tag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      empty_close_q <= 1'b0;
      empty_channel_q <= '0;
      empty_entry_q <= '0;
    end else begin
      empty_close_q <= in_tag.empty && in_tag.last;
      empty_channel_q <= in_tag.channel;
      empty_entry_q <= in_tag.entry;
    end
  end

  assign close_frame = frame_end && wr_last_q;
  assign close_empty = in_sop && empty_close_q;

  always_comb begin
    if (close_frame) begin
      seg_next.channel = wr_channel_q;
      seg_next.entry = wr_entry_q;
      seg_next.frames = frames_next[wr_channel_q];
      seg_next.summed = summed_next[wr_channel_q];
      seg_next.maxed = 1'b1;
    end else begin
      seg_next.channel = empty_channel_q;
      seg_next.entry = empty_entry_q;
      seg_next.frames = frames_q[empty_channel_q];
      seg_next.summed = summed_q[empty_channel_q];
      seg_next.maxed = maxed_q[empty_channel_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid_q <= 1'b0;
    end else if (close_frame || close_empty) begin
      seg_valid_q <= 1'b1;
    end else if (seg_ready) begin
      seg_valid_q <= 1'b0;
    end
  end

  zsm_clock_gate u_seg_gate (
    .clk(clk),
    .enable(close_frame || close_empty),
    .test_enable(scan_en),
    .gclk(seg_gclk)
  );

  always_ff @(posedge seg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      seg_q <= '0;
    end else begin
      seg_q <= seg_next;
    end
  end

  assign seg_valid = seg_valid_q;
  assign seg = seg_q;

  // bits that carry nothing: the sign and low byte of P, the bits shifted
  // past the mantissa, the empty mark of a data slot and bit 15 of a code
  logic unused_bits;
  always_comb begin
    unused_bits = ^{power_full[32], power_full[7:0], power_shifted[23:11], tag.empty};
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      unused_bits = unused_bits ^ max_word[c][15];
    end
  end

endmodule
