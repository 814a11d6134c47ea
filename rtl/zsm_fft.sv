module zsm_fft
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_sop,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  frame_tag_t in_tag,
  output logic out_sop,
  output logic out_valid,
  output logic [8:0] out_pos,
  output logic [31:0] out_data,
  output frame_tag_t out_tag,
  input  logic scan_en
);

  // cycles from the input register to each stage's input, modulo 512
  localparam logic [8:0] OFFSET_BF0 = 9'(0);
  localparam logic [8:0] OFFSET_BF1 = 9'(257);
  localparam logic [8:0] OFFSET_ROT0 = 9'(386);
  localparam logic [8:0] OFFSET_BF2 = 9'(389);
  localparam logic [8:0] OFFSET_BF3 = 9'(454);
  localparam logic [8:0] OFFSET_ROT1 = 9'(487);
  localparam logic [8:0] OFFSET_BF4 = 9'(490);
  localparam logic [8:0] OFFSET_BF5 = 9'(507);
  localparam logic [8:0] OFFSET_ROT2 = 9'(516);
  localparam logic [8:0] OFFSET_BF6 = 9'(519);
  localparam logic [8:0] OFFSET_BF7 = 9'(524);
  localparam logic [8:0] OFFSET_ROT3 = 9'(527);
  localparam logic [8:0] OFFSET_BF8 = 9'(530);
  localparam logic [8:0] OFFSET_OUT = 9'(532);

  // the table rotators look up their twiddle three cycles ahead
  localparam logic [8:0] LEAD = 9'd3;

  // input register
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

  // slot position of the sample in the input register
  logic [8:0] pos_q;
  logic [8:0] pos_next;

  assign pos_next = in_sop ? 9'd0 : pos_q + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_q <= '0;
    end else begin
      pos_q <= pos_next;
    end
  end

  // local positions and controls of every stage
  logic [8:0] bf0_pos_q;
  logic [7:0] delay256_rd_addr_q;
  logic [8:0] bf1_pos_q;
  logic [6:0] delay128_rd_addr_q;
  logic [8:0] rot0_pos_q;
  logic [6:0] bf2_pos;
  logic bf2_second_q;
  logic delay64_write_q;
  logic [5:0] delay64_addr_q;
  logic delay64_low_q;
  logic [1:0] bf3_pos_q;
  logic [6:0] rot1_pos_q;
  logic bf4_pos_q;
  logic [1:0] bf5_pos_q;
  logic [4:0] rot2_pos_q;
  logic bf6_pos_q;
  logic [1:0] bf7_pos_q;
  logic [2:0] rot3_pos_q;
  logic bf8_pos_q;
  logic [8:0] out_pos_next;
  logic out_start;

  assign bf2_pos = 7'(pos_next - OFFSET_BF2);
  assign out_pos_next = pos_next - OFFSET_OUT;
  assign out_start = out_pos_next == 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf0_pos_q <= '0;
      delay256_rd_addr_q <= '0;
      bf1_pos_q <= '0;
      delay128_rd_addr_q <= '0;
      rot0_pos_q <= '0;
      bf2_second_q <= 1'b0;
      delay64_write_q <= 1'b0;
      delay64_addr_q <= '0;
      delay64_low_q <= 1'b0;
      bf3_pos_q <= '0;
      rot1_pos_q <= '0;
      bf4_pos_q <= 1'b0;
      bf5_pos_q <= '0;
      rot2_pos_q <= '0;
      bf6_pos_q <= 1'b0;
      bf7_pos_q <= '0;
      rot3_pos_q <= '0;
      bf8_pos_q <= 1'b0;
    end else begin
      bf0_pos_q <= pos_next - OFFSET_BF0;
      delay256_rd_addr_q <= 8'(pos_next - OFFSET_BF0 + 9'd2);
      bf1_pos_q <= pos_next - OFFSET_BF1;
      delay128_rd_addr_q <= 7'(pos_next - OFFSET_BF1 + 9'd2);
      rot0_pos_q <= pos_next - OFFSET_ROT0 + LEAD;
      bf2_second_q <= bf2_pos[6];
      delay64_write_q <= !bf2_pos[0];
      delay64_addr_q <= bf2_pos[0] ? {1'b0, bf2_pos[5:1] + 5'd2} : {1'b0, bf2_pos[5:1] - 5'd1};
      delay64_low_q <= bf2_pos[0];
      bf3_pos_q <= 2'((pos_next - OFFSET_BF3) >> 5);
      rot1_pos_q <= 7'(pos_next - OFFSET_ROT1 + LEAD);
      bf4_pos_q <= 1'((pos_next - OFFSET_BF4) >> 4);
      bf5_pos_q <= 2'((pos_next - OFFSET_BF5) >> 3);
      rot2_pos_q <= 5'(pos_next - OFFSET_ROT2 + LEAD);
      bf6_pos_q <= 1'((pos_next - OFFSET_BF6) >> 2);
      bf7_pos_q <= 2'((pos_next - OFFSET_BF7) >> 1);
      rot3_pos_q <= 3'(pos_next - OFFSET_ROT3);
      bf8_pos_q <= 1'(pos_next - OFFSET_BF8);
    end
  end

  // stage 0, feedback delay of 256
  logic [31:0] bf0_out;
  logic [31:0] fb0_data;
  logic [31:0] fb0_next;

  zsm_fft_butterfly u_bf0 (
    .clk(clk),
    .second(bf0_pos_q[8]),
    .turn(1'b0),
    .in_data(data_q),
    .fb_data(fb0_data),
    .fb_next(fb0_next),
    .out_data(bf0_out)
  );

  // the read runs two addresses ahead of the write and takes two cycles
  zsm_sram_2p_256x32 u_delay256 (
    .clk(clk),
    .wr_en(1'b1),
    .wr_addr(bf0_pos_q[7:0]),
    .wr_data(fb0_next),
    .rd_en(1'b1),
    .rd_addr(delay256_rd_addr_q),
    .rd_data(fb0_data)
  );

  // stage 1, feedback delay of 128
  logic [31:0] bf1_out;
  logic [31:0] fb1_data;
  logic [31:0] fb1_next;

  zsm_fft_butterfly u_bf1 (
    .clk(clk),
    .second(bf1_pos_q[7]),
    .turn(bf1_pos_q[8]),
    .in_data(bf0_out),
    .fb_data(fb1_data),
    .fb_next(fb1_next),
    .out_data(bf1_out)
  );

  zsm_sram_2p_256x32 u_delay128 (
    .clk(clk),
    .wr_en(1'b1),
    .wr_addr({1'b0, bf1_pos_q[6:0]}),
    .wr_data(fb1_next),
    .rd_en(1'b1),
    .rd_addr({1'b0, delay128_rd_addr_q}),
    .rd_data(fb1_data)
  );

  // twiddle after stage 1
  logic [31:0] rot0_out;

  zsm_fft_rotator #(
    .STAGE(0)
  ) u_rot0 (
    .clk(clk),
    .lead_pos(rot0_pos_q),
    .in_data(bf1_out),
    .out_data(rot0_out)
  );

  // stage 2, feedback delay of 64 in the single-port macro
  logic [31:0] bf2_out;
  logic [31:0] fb2_next;
  logic [63:0] delay64_hold_q;
  logic [63:0] delay64_rd_data;
  logic [31:0] fb2_q;

  zsm_fft_butterfly u_bf2 (
    .clk(clk),
    .second(bf2_second_q),
    .turn(1'b0),
    .in_data(rot0_out),
    .fb_data(fb2_q),
    .fb_next(fb2_next),
    .out_data(bf2_out)
  );

  // Two samples share a word, written on even and read on odd positions.
  // The extra register after the wrapper's flop keeps the two sides on
  // opposite cycles, which the two-cycle read would otherwise put together.
  always_ff @(posedge clk) begin
    delay64_hold_q <= {fb2_next, delay64_hold_q[63:32]};
    fb2_q <= delay64_low_q ? delay64_rd_data[31:0] : delay64_rd_data[63:32];
  end

  zsm_sram_1p_64x64 u_delay64 (
    .clk(clk),
    .en(1'b1),
    .wr_en(delay64_write_q),
    .addr(delay64_addr_q),
    .wr_data(delay64_hold_q),
    .rd_data(delay64_rd_data)
  );

  // stage 3, feedback delay of 32
  logic [31:0] bf3_out;
  logic [31:0] fb3_data;
  logic [31:0] fb3_next;

  zsm_fft_butterfly u_bf3 (
    .clk(clk),
    .second(bf3_pos_q[0]),
    .turn(bf3_pos_q[1]),
    .in_data(bf2_out),
    .fb_data(fb3_data),
    .fb_next(fb3_next),
    .out_data(bf3_out)
  );

  zsm_fft_delay #(
    .DEPTH(32)
  ) u_fb3 (
    .clk(clk),
    .in_data(fb3_next),
    .out_data(fb3_data)
  );

  // twiddle after stage 3
  logic [31:0] rot1_out;

  zsm_fft_rotator #(
    .STAGE(1)
  ) u_rot1 (
    .clk(clk),
    .lead_pos(rot1_pos_q),
    .in_data(bf3_out),
    .out_data(rot1_out)
  );

  // stage 4, feedback delay of 16
  logic [31:0] bf4_out;
  logic [31:0] fb4_data;
  logic [31:0] fb4_next;

  zsm_fft_butterfly u_bf4 (
    .clk(clk),
    .second(bf4_pos_q),
    .turn(1'b0),
    .in_data(rot1_out),
    .fb_data(fb4_data),
    .fb_next(fb4_next),
    .out_data(bf4_out)
  );

  zsm_fft_delay #(
    .DEPTH(16)
  ) u_fb4 (
    .clk(clk),
    .in_data(fb4_next),
    .out_data(fb4_data)
  );

  // stage 5, feedback delay of 8
  logic [31:0] bf5_out;
  logic [31:0] fb5_data;
  logic [31:0] fb5_next;

  zsm_fft_butterfly u_bf5 (
    .clk(clk),
    .second(bf5_pos_q[0]),
    .turn(bf5_pos_q[1]),
    .in_data(bf4_out),
    .fb_data(fb5_data),
    .fb_next(fb5_next),
    .out_data(bf5_out)
  );

  zsm_fft_delay #(
    .DEPTH(8)
  ) u_fb5 (
    .clk(clk),
    .in_data(fb5_next),
    .out_data(fb5_data)
  );

  // twiddle after stage 5
  logic [31:0] rot2_out;

  zsm_fft_rotator #(
    .STAGE(2)
  ) u_rot2 (
    .clk(clk),
    .lead_pos(rot2_pos_q),
    .in_data(bf5_out),
    .out_data(rot2_out)
  );

  // stage 6, feedback delay of 4
  logic [31:0] bf6_out;
  logic [31:0] fb6_data;
  logic [31:0] fb6_next;

  zsm_fft_butterfly u_bf6 (
    .clk(clk),
    .second(bf6_pos_q),
    .turn(1'b0),
    .in_data(rot2_out),
    .fb_data(fb6_data),
    .fb_next(fb6_next),
    .out_data(bf6_out)
  );

  zsm_fft_delay #(
    .DEPTH(4)
  ) u_fb6 (
    .clk(clk),
    .in_data(fb6_next),
    .out_data(fb6_data)
  );

  // stage 7, feedback delay of 2
  logic [31:0] bf7_out;
  logic [31:0] fb7_data;
  logic [31:0] fb7_next;

  zsm_fft_butterfly u_bf7 (
    .clk(clk),
    .second(bf7_pos_q[0]),
    .turn(bf7_pos_q[1]),
    .in_data(bf6_out),
    .fb_data(fb7_data),
    .fb_next(fb7_next),
    .out_data(bf7_out)
  );

  zsm_fft_delay #(
    .DEPTH(2)
  ) u_fb7 (
    .clk(clk),
    .in_data(fb7_next),
    .out_data(fb7_data)
  );

  // twiddle after stage 7
  logic [31:0] rot3_out;

  zsm_fft_rotator45 u_rot3 (
    .clk(clk),
    .pos(rot3_pos_q),
    .in_data(bf7_out),
    .out_data(rot3_out)
  );

  // stage 8, feedback delay of 1
  logic [31:0] fb8_data;
  logic [31:0] fb8_next;

  zsm_fft_butterfly u_bf8 (
    .clk(clk),
    .second(bf8_pos_q),
    .turn(1'b0),
    .in_data(rot3_out),
    .fb_data(fb8_data),
    .fb_next(fb8_next),
    .out_data(out_data)
  );

  zsm_fft_delay #(
    .DEPTH(1)
  ) u_fb8 (
    .clk(clk),
    .in_data(fb8_next),
    .out_data(fb8_data)
  );

  // Slot descriptors, taken at every wrap of the position so that a slot
  // without in_sop gives no out_sop. The output slot starts 533 cycles after
  // in_sop, when two later slots may have begun, so three are held.
  logic slot_start;
  logic slot_gclk;
  logic next_seen_q;
  logic next_valid_q;
  frame_tag_t next_tag_q;
  logic held_seen_q;
  logic held_valid_q;
  frame_tag_t held_tag_q;

  assign slot_start = pos_next == 9'd0;

  zsm_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_start),
    .test_enable(scan_en),
    .gclk(slot_gclk)
  );

  always_ff @(posedge slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_seen_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_tag_q <= '0;
      held_seen_q <= 1'b0;
      held_valid_q <= 1'b0;
      held_tag_q <= '0;
    end else begin
      next_seen_q <= in_sop;
      next_valid_q <= in_sop && in_valid;
      next_tag_q <= in_tag;
      held_seen_q <= next_seen_q;
      held_valid_q <= next_valid_q;
      held_tag_q <= next_tag_q;
    end
  end

  // output slot
  logic out_gclk;
  logic out_valid_q;
  frame_tag_t out_tag_q;
  logic out_sop_q;
  logic [8:0] out_pos_q;

  zsm_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_start),
    .test_enable(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_tag_q <= '0;
    end else begin
      out_valid_q <= held_valid_q;
      out_tag_q <= held_tag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sop_q <= 1'b0;
      out_pos_q <= '0;
    end else begin
      out_sop_q <= out_start && held_seen_q;
      out_pos_q <= out_pos_next;
    end
  end

  assign out_sop = out_sop_q;
  assign out_valid = out_valid_q;
  assign out_pos = out_pos_q;
  assign out_tag = out_tag_q;

endmodule
