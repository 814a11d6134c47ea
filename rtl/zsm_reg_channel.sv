module zsm_reg_channel
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_en,
  input  logic [5:0] word,
  input  logic [15:0] wdata,
  input  logic ovr_event,
  input  logic drop_event,
  input  logic lost_event,
  output channel_cfg_t cfg,
  output logic [31:0] rdata,
  input  logic scan_en
);

  logic enable_q;
  logic [1:0] antenna_q;
  logic [2:0] dec_q;
  logic [7:0] frames_q;
  logic [15:0] settle_q;
  logic [4:0] offsets_q;
  logic [2:0] sticky_q;
  logic [15:0] dropped_q;
  logic [15:0] lost_q;
  logic write_ctrl;
  logic write_frames;
  logic write_settle;
  logic write_offsets;
  logic write_status;
  logic turn_on;
  logic [2:0] events;
  logic [2:0] cleared;
  logic ctrl_clk;
  logic frames_clk;
  logic settle_clk;
  logic offsets_clk;
  logic sticky_clk;
  logic dropped_clk;
  logic lost_clk;

  // write strobes
  assign write_ctrl = write_en && (word == OFFSET_CTRL[7:2]);
  assign write_frames = write_en && (word == OFFSET_FRAMES[7:2]) && !enable_q;
  assign write_settle = write_en && (word == OFFSET_SETTLE[7:2]) && !enable_q;
  assign write_offsets = write_en && (word == OFFSET_OFFSETS[7:2]) && !enable_q;
  assign write_status = write_en && (word == OFFSET_CH_STATUS[7:2]);
  assign turn_on = write_ctrl && wdata[0] && !enable_q;

  // control, only the enable bit while enabled
  zsm_clock_gate u_gate_ctrl (
    .clk(clk),
    .enable(write_ctrl),
    .test_enable(scan_en),
    .gclk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      antenna_q <= '0;
      dec_q <= '0;
    end else begin
      enable_q <= wdata[0];
      if (!enable_q) begin
        antenna_q <= wdata[5:4];
        dec_q <= wdata[10:8];
      end
    end
  end

  // frames per segment
  zsm_clock_gate u_gate_frames (
    .clk(clk),
    .enable(write_frames),
    .test_enable(scan_en),
    .gclk(frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_q <= '0;
    end else begin
      frames_q <= wdata[7:0];
    end
  end

  // settling samples
  zsm_clock_gate u_gate_settle (
    .clk(clk),
    .enable(write_settle),
    .test_enable(scan_en),
    .gclk(settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= wdata[15:0];
    end
  end

  // sweep length
  zsm_clock_gate u_gate_offsets (
    .clk(clk),
    .enable(write_offsets),
    .test_enable(scan_en),
    .gclk(offsets_clk)
  );

  always_ff @(posedge offsets_clk or negedge rst_n) begin
    if (!rst_n) begin
      offsets_q <= '0;
    end else begin
      offsets_q <= wdata[4:0];
    end
  end

  // Sticky status bits. An event in the cycle of a clearing write sets its
  // bit again, so that no event is lost.
  assign events = {lost_event, drop_event, ovr_event};
  assign cleared = write_status ? wdata[3:1] : 3'b000;

  zsm_clock_gate u_gate_sticky (
    .clk(clk),
    .enable(write_status || (|events)),
    .test_enable(scan_en),
    .gclk(sticky_clk)
  );

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~cleared) | events;
    end
  end

  // Saturating event counters, cleared by the write that enables the
  // channel. An event in that cycle belongs to the old run and is not counted.
  zsm_clock_gate u_gate_dropped (
    .clk(clk),
    .enable(turn_on || (drop_event && !(&dropped_q))),
    .test_enable(scan_en),
    .gclk(dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else if (turn_on) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  zsm_clock_gate u_gate_lost (
    .clk(clk),
    .enable(turn_on || (lost_event && !(&lost_q))),
    .test_enable(scan_en),
    .gclk(lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else if (turn_on) begin
      lost_q <= '0;
    end else begin
      lost_q <= lost_q + 16'd1;
    end
  end

  // Settings to the channel. Codes 5 to 7 act as 4; the register keeps the
  // written code, which is what a read returns.
  assign cfg.enable = enable_q;
  assign cfg.antenna = antenna_q;
  assign cfg.dec = dec_q[2] ? 3'd4 : dec_q;
  assign cfg.frames_m1 = frames_q;
  assign cfg.settle = settle_q;
  assign cfg.offsets_m1 = offsets_q;

  // read back
  always_comb begin
    rdata = '0;
    case (word)
      OFFSET_CTRL[7:2]: begin
        rdata[0] = enable_q;
        rdata[5:4] = antenna_q;
        rdata[10:8] = dec_q;
      end
      OFFSET_FRAMES[7:2]: begin
        rdata[7:0] = frames_q;
      end
      OFFSET_SETTLE[7:2]: begin
        rdata[15:0] = settle_q;
      end
      OFFSET_OFFSETS[7:2]: begin
        rdata[4:0] = offsets_q;
      end
      OFFSET_CH_STATUS[7:2]: begin
        rdata[0] = enable_q;
        rdata[3:1] = sticky_q;
      end
      OFFSET_DROPPED[7:2]: begin
        rdata[15:0] = dropped_q;
      end
      OFFSET_LOST[7:2]: begin
        rdata[15:0] = lost_q;
      end
      default: begin
        rdata = '0;
      end
    endcase
  end

endmodule
