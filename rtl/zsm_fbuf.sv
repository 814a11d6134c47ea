module zsm_fbuf
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [15:0] settle,
  input  logic [17:0] seg_len_m1,
  input  logic [7:0] frames_m1,
  input  logic [4:0] offsets_m1,
  input  logic in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic in_ovr,
  output logic frame_ready,
  output logic [9:0] frame_base,
  output frame_desc_t frame_desc,
  input  logic frame_take,
  output logic drop_event,
  output logic drop_last,
  output logic [SEQ_BITS-1:0] drop_seq,
  input  logic rd_en,
  input  logic [9:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic scan_en
);

  // output sample counters, consistent with the sequencer's segments
  logic [17:0] index_q;
  logic [SEQ_BITS-1:0] seq_q;
  logic [4:0] entry_q;
  logic [8:0] block_q;
  logic [9:0] ptr_q;
  logic block_ovr_q;
  logic prev_ovr_q;
  logic count_clk;
  logic keep;
  logic seg_end;
  logic block_end;
  logic frame_done;
  logic sample_ovr;

  assign keep = (index_q >= 18'(settle));
  assign seg_end = (index_q == seg_len_m1);
  assign block_end = keep && (ptr_q[7:0] == 8'hFF);
  assign frame_done = block_end && (block_q != 9'd0);
  assign sample_ovr = block_ovr_q | in_ovr;

  zsm_clock_gate u_count_gate (
    .clk(clk),
    .enable(in_valid | clear),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      seq_q <= '0;
      entry_q <= '0;
      block_q <= '0;
      ptr_q <= '0;
      block_ovr_q <= 1'b0;
      prev_ovr_q <= 1'b0;
    end else if (clear) begin
      index_q <= '0;
      seq_q <= '0;
      entry_q <= '0;
      block_q <= '0;
      ptr_q <= '0;
      block_ovr_q <= 1'b0;
      prev_ovr_q <= 1'b0;
    end else begin
      index_q <= seg_end ? 18'd0 : index_q + 18'd1;
      if (seg_end) begin
        seq_q <= seq_q + 1'b1;
        entry_q <= (entry_q == offsets_m1) ? 5'd0 : entry_q + 5'd1;
      end
      if (keep) begin
        ptr_q <= ptr_q + 10'd1;
        block_ovr_q <= sample_ovr & ~block_end;
      end
      if (block_end) begin
        prev_ovr_q <= sample_ovr;
      end
      if (seg_end) begin
        block_q <= '0;
      end else if (block_end) begin
        block_q <= block_q + 9'd1;
      end
    end
  end

  // write stage
  logic write_clk;
  logic push_clk;
  logic wr_en_q;
  logic push_q;
  logic [9:0] wr_addr_q;
  logic [31:0] wr_data_q;
  logic [1:0] new_base_q;
  frame_desc_t new_desc_q;

  zsm_clock_gate u_write_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr_q <= ptr_q;
    wr_data_q <= {in_q, in_i};
  end

  zsm_clock_gate u_push_gate (
    .clk(clk),
    .enable(in_valid & frame_done),
    .test_enable(scan_en),
    .gclk(push_clk)
  );

  // the frame ends here and began 511 samples back
  always_ff @(posedge push_clk) begin
    new_base_q <= ptr_q[9:8] - 2'd1;
    new_desc_q.seq <= seq_q;
    new_desc_q.entry <= entry_q;
    new_desc_q.last <= (block_q == {1'b0, frames_m1} + 9'd1);
    new_desc_q.ovr <= prev_ovr_q | sample_ovr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      wr_en_q <= in_valid & keep & ~clear;
      push_q <= in_valid & frame_done & ~clear;
    end
  end

  // ready frames, oldest first; at most two can be ready and unexpired
  logic head_valid_q;
  logic tail_valid_q;
  logic [1:0] head_base_q;
  logic [1:0] tail_base_q;
  frame_desc_t head_desc_q;
  frame_desc_t tail_desc_q;
  logic expire;
  logic pop;
  logic drop;
  logic head_load;
  logic tail_load;
  logic head_from_tail;
  logic head_clk;
  logic tail_clk;

  // a frame expires when the sample 960 places after its first is written
  assign expire = wr_en_q && head_valid_q && (wr_addr_q == {head_base_q + 2'd3, 8'd192});
  assign pop = head_valid_q && (frame_take || expire);
  assign drop = expire && !frame_take;
  assign head_from_tail = pop && tail_valid_q;
  assign head_load = head_from_tail || (push_q && (pop || !head_valid_q));
  assign tail_load = push_q && head_valid_q && (tail_valid_q || !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (clear) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load || (head_valid_q && !pop);
      tail_valid_q <= tail_load || (tail_valid_q && !pop);
    end
  end

  zsm_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  zsm_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gclk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_base_q <= head_from_tail ? tail_base_q : new_base_q;
    head_desc_q <= head_from_tail ? tail_desc_q : new_desc_q;
  end

  always_ff @(posedge tail_clk) begin
    tail_base_q <= new_base_q;
    tail_desc_q <= new_desc_q;
  end

  assign frame_ready = head_valid_q;
  assign frame_base = {head_base_q, 8'd0};
  assign frame_desc = head_desc_q;

  // drop reports
  logic drop_clk;
  logic drop_q;
  logic drop_last_q;
  logic [SEQ_BITS-1:0] drop_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop & ~clear;
    end
  end

  zsm_clock_gate u_drop_gate (
    .clk(clk),
    .enable(drop),
    .test_enable(scan_en),
    .gclk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    drop_last_q <= head_desc_q.last;
    drop_seq_q <= head_desc_q.seq;
  end

  assign drop_event = drop_q;
  assign drop_last = drop_q & drop_last_q;
  assign drop_seq = drop_seq_q;

  // two macros, bit 9 of the address selects
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;
  logic bank_q1;
  logic bank_q2;

  zsm_sram_2p_512x32 u_buf0 (
    .clk(clk),
    .wr_en(wr_en_q & ~wr_addr_q[9]),
    .wr_addr(wr_addr_q[8:0]),
    .wr_data(wr_data_q),
    .rd_en(rd_en & ~rd_addr[9]),
    .rd_addr(rd_addr[8:0]),
    .rd_data(rd_data0)
  );

  zsm_sram_2p_512x32 u_buf1 (
    .clk(clk),
    .wr_en(wr_en_q & wr_addr_q[9]),
    .wr_addr(wr_addr_q[8:0]),
    .wr_data(wr_data_q),
    .rd_en(rd_en & rd_addr[9]),
    .rd_addr(rd_addr[8:0]),
    .rd_data(rd_data1)
  );

  always_ff @(posedge clk) begin
    bank_q1 <= rd_addr[9];
    bank_q2 <= bank_q1;
  end

  assign rd_data = bank_q2 ? rd_data1 : rd_data0;

  // queue depth
  /* verilator lint_off SYNCASYNCNET */
  queue_depth: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push_q && head_valid_q && tail_valid_q && !pop)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
