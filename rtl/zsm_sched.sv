module zsm_sched
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  channel_cfg_t cfg [NUM_CHANNELS],

  // frames offered by the channels
  input  logic [NUM_CHANNELS-1:0] frame_ready,
  input  logic [9:0] frame_base [NUM_CHANNELS],
  input  frame_desc_t frame_desc [NUM_CHANNELS],
  output logic [NUM_CHANNELS-1:0] frame_take,
  input  logic [NUM_CHANNELS-1:0] drop_last,
  input  logic [SEQ_BITS-1:0] drop_seq [NUM_CHANNELS],

  // frame buffer reads
  output logic [NUM_CHANNELS-1:0] fbuf_rd_en,
  output logic [9:0] fbuf_rd_addr,
  input  logic [31:0] fbuf_rd_data [NUM_CHANNELS],

  // segment state
  input  logic [NUM_CHANNELS-1:0] readout_done,
  output logic [NUM_CHANNELS-1:0] readout_pending,
  output logic [NUM_CHANNELS-1:0] lost_event,
  output logic busy_event,

  // window access from the register file
  input  logic window_req,
  input  logic window_write,
  input  logic [7:0] window_addr,
  input  logic [15:0] window_wdata,
  output logic window_done,
  output logic [15:0] window_rdata,

  // FFT input
  output logic out_sop,
  output logic out_valid,
  output logic [31:0] out_data,
  output frame_tag_t out_tag,

  input  logic scan_en
);

  // a slot is chosen this many cycles before its first sample reaches the
  // FFT (read issue, two cycles of frame buffer, sample select, two of window)
  localparam int PIPE_DEPTH = 6;
  localparam logic [8:0] DECIDE_POS = 9'(FRAME_LEN - PIPE_DEPTH);

  // first channel after start, in round-robin order
  function automatic logic [CHANNEL_BITS-1:0] pick_next(
    input logic [NUM_CHANNELS-1:0] request,
    input logic [CHANNEL_BITS-1:0] start
  );
    logic [CHANNEL_BITS-1:0] pick;
    logic [CHANNEL_BITS:0] candidate;
    pick = start;
    for (int step = NUM_CHANNELS; step >= 1; step--) begin
      candidate = {1'b0, start} + (CHANNEL_BITS + 1)'(step);
      if (candidate >= (CHANNEL_BITS + 1)'(NUM_CHANNELS)) begin
        candidate = candidate - (CHANNEL_BITS + 1)'(NUM_CHANNELS);
      end
      if (request[candidate[CHANNEL_BITS-1:0]]) begin
        pick = candidate[CHANNEL_BITS-1:0];
      end
    end
    return pick;
  endfunction

  // slot counter
  logic [8:0] slot_pos_q;
  logic decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pos_q <= '0;
    end else begin
      slot_pos_q <= slot_pos_q + 9'd1;
    end
  end

  assign decide = (slot_pos_q == DECIDE_POS);

  // per-channel segment state
  logic [NUM_CHANNELS-1:0] open_q;
  logic [NUM_CHANNELS-1:0] pending_q;
  logic [NUM_CHANNELS-1:0] empty_owed_q;
  logic [SEQ_BITS-1:0] open_seq_q [NUM_CHANNELS];
  logic [4:0] open_entry_q [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] enabled;
  logic [NUM_CHANNELS-1:0] eligible;
  logic [NUM_CHANNELS-1:0] drop_open;
  logic [NUM_CHANNELS-1:0] take_channel;
  logic [NUM_CHANNELS-1:0] empty_channel;
  logic [NUM_CHANNELS-1:0] lost_event_q;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_state
    assign enabled[c] = cfg[c].enable;
    assign eligible[c] = enabled[c] && frame_ready[c] && !empty_owed_q[c]
        && (open_q[c] ? (frame_desc[c].seq == open_seq_q[c]) : !pending_q[c]);
    assign drop_open[c] = drop_last[c] && open_q[c] && (drop_seq[c] == open_seq_q[c]);
  end

  // slot decision
  // an owed empty frame goes before any other, and a waiting window access
  // holds back data frames only, because an empty frame reads no window
  logic window_waiting;
  logic start_empty;
  logic start_frame;
  logic [CHANNEL_BITS-1:0] last_served_q;
  logic [CHANNEL_BITS-1:0] empty_pick;
  logic [CHANNEL_BITS-1:0] frame_pick;
  logic [CHANNEL_BITS-1:0] served;

  assign empty_pick = pick_next(empty_owed_q, last_served_q);
  assign frame_pick = pick_next(eligible, last_served_q);
  assign start_empty = decide && (|empty_owed_q);
  assign start_frame = decide && !(|empty_owed_q) && !window_waiting && (|eligible);
  assign served = start_empty ? empty_pick : frame_pick;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_pick
    assign take_channel[c] = start_frame && (frame_pick == CHANNEL_BITS'(c));
    assign empty_channel[c] = start_empty && (empty_pick == CHANNEL_BITS'(c));
  end

  assign frame_take = take_channel;

  // segment state updates
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_segment
    logic state_gclk;
    logic state_enable;
    logic open_bit_q;
    logic pending_bit_q;
    logic empty_owed_bit_q;
    logic [SEQ_BITS-1:0] seq_q;
    logic [4:0] entry_q;

    assign state_enable = take_channel[c] || empty_channel[c] || drop_last[c]
        || readout_done[c] || (!enabled[c] && (open_bit_q || empty_owed_bit_q));

    zsm_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable),
      .test_enable(scan_en),
      .gclk(state_gclk)
    );

    always_ff @(posedge state_gclk or negedge rst_n) begin
      if (!rst_n) begin
        open_bit_q <= 1'b0;
        pending_bit_q <= 1'b0;
        empty_owed_bit_q <= 1'b0;
        seq_q <= '0;
        entry_q <= '0;
      end else begin
        if (!enabled[c]) begin
          open_bit_q <= 1'b0;
          empty_owed_bit_q <= 1'b0;
        end else if (take_channel[c]) begin
          open_bit_q <= !frame_desc[c].last;
          seq_q <= frame_desc[c].seq;
          entry_q <= frame_desc[c].entry;
          if (frame_desc[c].last) begin
            pending_bit_q <= 1'b1;
          end
        end else if (empty_channel[c]) begin
          open_bit_q <= 1'b0;
          empty_owed_bit_q <= 1'b0;
          pending_bit_q <= 1'b1;
        end else if (drop_open[c]) begin
          empty_owed_bit_q <= 1'b1;
        end
        if (readout_done[c]) begin
          pending_bit_q <= 1'b0;
        end
      end
    end

    assign open_q[c] = open_bit_q;
    assign pending_q[c] = pending_bit_q;
    assign empty_owed_q[c] = empty_owed_bit_q;
    assign open_seq_q[c] = seq_q;
    assign open_entry_q[c] = entry_q;
  end

  // a dropped last frame of a segment that never opened loses the segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_event_q <= '0;
    end else begin
      lost_event_q <= drop_last & ~drop_open;
    end
  end

  assign readout_pending = pending_q;
  assign lost_event = lost_event_q;

  // slot tag
  logic tag_gclk;
  frame_tag_t slot_tag_q;
  frame_tag_t frame_tag;
  frame_tag_t empty_tag;

  always_comb begin
    frame_tag = '0;
    frame_tag.channel = frame_pick;
    frame_tag.entry = frame_desc[frame_pick].entry;
    frame_tag.first = !open_q[frame_pick];
    frame_tag.last = frame_desc[frame_pick].last;
    frame_tag.ovr = frame_desc[frame_pick].ovr;
  end

  always_comb begin
    empty_tag = '0;
    empty_tag.channel = empty_pick;
    empty_tag.entry = open_entry_q[empty_pick];
    empty_tag.last = 1'b1;
    empty_tag.empty = 1'b1;
  end

  zsm_clock_gate u_tag_gate (
    .clk(clk),
    .enable(decide),
    .test_enable(scan_en),
    .gclk(tag_gclk)
  );

  always_ff @(posedge tag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag_q <= '0;
      last_served_q <= CHANNEL_BITS'(NUM_CHANNELS - 1);
    end else if (start_empty) begin
      slot_tag_q <= empty_tag;
      last_served_q <= served;
    end else if (start_frame) begin
      slot_tag_q <= frame_tag;
      last_served_q <= served;
    end else begin
      slot_tag_q <= '0;
    end
  end

  // frame read
  logic read_gclk;
  logic reading_q;
  logic [8:0] read_pos_q;
  logic [9:0] read_addr_q;
  logic [NUM_CHANNELS-1:0] read_en_q;
  logic read_last;

  assign read_last = (read_pos_q == 9'(FRAME_LEN - 1));

  zsm_clock_gate u_read_gate (
    .clk(clk),
    .enable(start_frame || reading_q),
    .test_enable(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_pos_q <= '0;
      read_addr_q <= '0;
      read_en_q <= '0;
    end else if (start_frame) begin
      reading_q <= 1'b1;
      read_pos_q <= '0;
      read_addr_q <= frame_base[frame_pick];
      read_en_q <= take_channel;
    end else if (read_last) begin
      reading_q <= 1'b0;
      read_en_q <= '0;
    end else begin
      read_pos_q <= read_pos_q + 9'd1;
      read_addr_q <= read_addr_q + 10'd1;
    end
  end

  assign fbuf_rd_en = read_en_q;
  assign fbuf_rd_addr = read_addr_q;

  // sample select, two cycles after the read
  logic [NUM_CHANNELS-1:0] select_d1_q;
  logic [NUM_CHANNELS-1:0] select_d2_q;
  logic [8:0] coef_pos_q;
  logic sample_gclk;
  logic sample_valid_q;
  logic [31:0] sample_q;
  logic [31:0] sample_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_d1_q <= '0;
      select_d2_q <= '0;
      sample_valid_q <= 1'b0;
    end else begin
      select_d1_q <= read_en_q;
      select_d2_q <= select_d1_q;
      sample_valid_q <= |select_d2_q;
    end
  end

  always_ff @(posedge read_gclk) begin
    coef_pos_q <= read_pos_q;
  end

  always_comb begin
    sample_next = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (select_d2_q[c]) begin
        sample_next = sample_next | fbuf_rd_data[c];
      end
    end
  end

  zsm_clock_gate u_sample_gate (
    .clk(clk),
    .enable((|select_d2_q) || sample_valid_q),
    .test_enable(scan_en),
    .gclk(sample_gclk)
  );

  always_ff @(posedge sample_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample_next;
    end
  end

  // window
  logic windowed_valid;
  logic [31:0] windowed_data;

  zsm_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .coef_en(|select_d1_q),
    .coef_pos(coef_pos_q),
    .start_cycle(decide),
    .in_valid(sample_valid_q),
    .in_data(sample_q),
    .out_valid(windowed_valid),
    .out_data(windowed_data),
    .window_req(window_req),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .window_done(window_done),
    .window_rdata(window_rdata),
    .access_waiting(window_waiting),
    .scan_en(scan_en)
  );

  // slot start and tag at the FFT input
  logic out_gclk;
  logic out_sop_q;
  logic slot_end;
  frame_tag_t out_tag_q;

  assign slot_end = (slot_pos_q == 9'(FRAME_LEN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sop_q <= 1'b1;
    end else begin
      out_sop_q <= slot_end;
    end
  end

  zsm_clock_gate u_out_gate (
    .clk(clk),
    .enable(slot_end),
    .test_enable(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag_q <= '0;
    end else begin
      out_tag_q <= slot_tag_q;
    end
  end

  assign out_sop = out_sop_q;
  assign out_valid = windowed_valid;
  assign out_data = windowed_data;
  assign out_tag = out_tag_q;
  assign busy_event = windowed_valid;

  // only the enable bit of the settings matters here
  logic unused_cfg;
  always_comb begin
    unused_cfg = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      unused_cfg = unused_cfg ^ (^{cfg[c].antenna, cfg[c].dec, cfg[c].frames_m1, cfg[c].settle, cfg[c].offsets_m1});
    end
  end

endmodule
