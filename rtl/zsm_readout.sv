module zsm_readout
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // closed segments
  input  logic seg_valid,
  input  segment_t seg,
  output logic seg_ready,

  // bank reads through the power stage
  output logic rd_en,
  output logic [CHANNEL_BITS-1:0] rd_channel,
  output logic [8:0] rd_bin,
  input  logic [SUM_BITS-1:0] rd_sum,
  input  logic [MAX_BITS-1:0] rd_max,
  output logic [NUM_CHANNELS-1:0] readout_done,

  // trace stream
  output logic [63:0] trace_tdata,
  output logic trace_tvalid,
  output logic trace_tlast,
  input  logic trace_tready,

  input  logic scan_en
);

  localparam int SEG_SLOTS = NUM_CHANNELS;
  localparam int SEG_POINTER_BITS = CHANNEL_BITS;

  // records waiting for the skid buffer; four places cover the loop from a
  // read to the release of its place, so reads go out every cycle while the
  // trace port takes them
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_POINTER_BITS = 2;

  localparam logic [8:0] FIRST_BIN = 9'(FRAME_LEN - BINS_OUT / 2);
  localparam logic [8:0] FINAL_BIN = 9'(BINS_OUT / 2 - 1);

  // segment queue
  segment_t seg_slot [SEG_SLOTS];
  logic [SEG_POINTER_BITS-1:0] seg_write_q;
  logic [SEG_POINTER_BITS-1:0] seg_read_q;
  logic [SEG_POINTER_BITS:0] seg_count_q;
  logic seg_push;
  logic seg_pop;
  logic seg_waiting;

  assign seg_ready = (seg_count_q != (SEG_POINTER_BITS + 1)'(SEG_SLOTS));
  assign seg_push = seg_valid && seg_ready;
  assign seg_waiting = (seg_count_q != '0);

  for (genvar e = 0; e < SEG_SLOTS; e++) begin : g_seg_slot
    logic slot_gclk;
    segment_t slot_q;

    zsm_clock_gate u_slot_gate (
      .clk(clk),
      .enable(seg_push && (seg_write_q == SEG_POINTER_BITS'(e))),
      .test_enable(scan_en),
      .gclk(slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_q <= seg;
    end

    assign seg_slot[e] = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_write_q <= '0;
      seg_read_q <= '0;
      seg_count_q <= '0;
    end else begin
      if (seg_push) begin
        seg_write_q <= (seg_write_q == SEG_POINTER_BITS'(SEG_SLOTS - 1)) ? '0 : seg_write_q + 1'b1;
      end
      if (seg_pop) begin
        seg_read_q <= (seg_read_q == SEG_POINTER_BITS'(SEG_SLOTS - 1)) ? '0 : seg_read_q + 1'b1;
      end
      seg_count_q <= seg_count_q + (SEG_POINTER_BITS + 1)'(seg_push) - (SEG_POINTER_BITS + 1)'(seg_pop);
    end
  end

  // bin reader
  logic reader_gclk;
  logic active_q;
  logic [8:0] bin_q;
  segment_t current_q;
  logic [2:0] used_q;
  logic queue_pop;
  logic issue;
  logic final_read;

  assign issue = active_q && ((used_q != 3'(QUEUE_DEPTH)) || queue_pop);
  assign final_read = (bin_q == FINAL_BIN);
  assign seg_pop = seg_waiting && (!active_q || (issue && final_read));

  zsm_clock_gate u_reader_gate (
    .clk(clk),
    .enable(issue || seg_pop),
    .test_enable(scan_en),
    .gclk(reader_gclk)
  );

  always_ff @(posedge reader_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      bin_q <= '0;
      current_q <= '0;
    end else if (seg_pop) begin
      active_q <= 1'b1;
      bin_q <= FIRST_BIN;
      current_q <= seg_slot[seg_read_q];
    end else if (final_read) begin
      active_q <= 1'b0;
    end else begin
      bin_q <= bin_q + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + 3'(issue) - 3'(queue_pop);
    end
  end

  // read request and its record header, carried to the read data
  typedef struct packed {
    logic [CHANNEL_BITS-1:0] channel;
    logic [4:0] entry;
    logic [8:0] frames;
    logic summed;
    logic maxed;
    logic last;
  } header_t;

  logic request_gclk;
  logic rd_en_q;
  logic [8:0] rd_bin_q;
  header_t request_q;
  header_t header_d1_q;
  header_t header_d2_q;
  logic data_d1_q;
  logic data_d2_q;
  header_t header_next;

  always_comb begin
    header_next.channel = current_q.channel;
    header_next.entry = current_q.entry;
    header_next.frames = current_q.frames;
    header_next.summed = current_q.summed;
    header_next.maxed = current_q.maxed;
    header_next.last = final_read;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      data_d1_q <= 1'b0;
      data_d2_q <= 1'b0;
    end else begin
      rd_en_q <= issue;
      data_d1_q <= rd_en_q;
      data_d2_q <= data_d1_q;
    end
  end

  zsm_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue || rd_en_q || data_d1_q),
    .test_enable(scan_en),
    .gclk(request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    rd_bin_q <= bin_q;
    request_q <= header_next;
    header_d1_q <= request_q;
    header_d2_q <= header_d1_q;
  end

  assign rd_en = rd_en_q;
  assign rd_channel = request_q.channel;
  assign rd_bin = rd_bin_q;

  // record
  logic [63:0] record;

  assign record = {header_d2_q.channel, header_d2_q.entry, header_d2_q.frames,
      header_d2_q.maxed ? rd_max : 16'd0, header_d2_q.summed ? rd_sum : 32'd0};

  // record queue
  logic [64:0] queue_entry [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] queue_write_q;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_q;
  logic [2:0] queue_count_q;
  logic queue_push;
  logic queue_waiting;
  logic [64:0] queue_head;

  assign queue_push = data_d2_q;
  assign queue_waiting = (queue_count_q != '0);
  assign queue_head = queue_entry[queue_read_q];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_gclk;
    logic [64:0] entry_q;

    zsm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_push && (queue_write_q == QUEUE_POINTER_BITS'(e))),
      .test_enable(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {header_d2_q.last, record};
    end

    assign queue_entry[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // skid buffer
  // trace_tready steers only the loads of the two entries and the done
  // pulse, a few gates before their flip-flops, and the queue sees just the
  // skid entry's registered state
  logic out_gclk;
  logic skid_gclk;
  logic out_valid_q;
  logic [64:0] out_q;
  logic out_last_q;
  logic [63:0] out_data_q;
  logic skid_valid_q;
  logic [64:0] skid_q;
  logic out_free;
  logic out_load;
  logic skid_load;

  assign queue_pop = queue_waiting && !skid_valid_q;
  assign out_free = !out_valid_q || trace_tready;
  assign out_load = out_free && (skid_valid_q || queue_pop);
  assign skid_load = !out_free && queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q || queue_pop;
        skid_valid_q <= 1'b0;
      end else if (queue_pop) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  zsm_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gclk(out_gclk)
  );

  assign out_q = {out_last_q, out_data_q};

  // the last flag is a control output, so it leaves reset known
  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= skid_valid_q ? skid_q[64] : queue_head[64];
    end
  end

  always_ff @(posedge out_gclk) begin
    out_data_q <= skid_valid_q ? skid_q[63:0] : queue_head[63:0];
  end

  zsm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gclk(skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_q <= queue_head;
  end

  assign trace_tvalid = out_valid_q;
  assign trace_tlast = out_q[64];
  assign trace_tdata = out_q[63:0];

  // readout done, after the last beat of a segment is taken
  logic [NUM_CHANNELS-1:0] done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        done_q[c] <= out_valid_q && trace_tready && out_q[64] && (out_q[63:62] == CHANNEL_BITS'(c));
      end
    end
  end

  assign readout_done = done_q;

endmodule
