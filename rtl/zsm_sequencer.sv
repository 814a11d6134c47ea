module zsm_sequencer
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [2:0] dec_code,
  input  logic [15:0] settle,
  input  logic [7:0] frames_m1,
  input  logic [4:0] offsets_m1,
  input  logic table_wr_en,
  input  logic [4:0] table_index,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  input  logic in_valid,
  output logic seg_end,
  output logic [31:0] next_word,
  output logic [2:0] dec,
  output logic [17:0] seg_len_m1,
  input  logic scan_en
);

  // tuning table, one gate per entry
  logic [31:0] words [TABLE_LEN];

  for (genvar e = 0; e < TABLE_LEN; e++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [31:0] word_q;

    assign write = table_wr_en && (table_index == 5'(e));

    zsm_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= table_wdata;
      end
    end

    assign words[e] = word_q;
  end

  assign table_rdata = words[table_index];

  // settings of the run; codes above 4 act as 4
  logic [2:0] dec_q;
  logic [17:0] seg_len_m1_q;
  logic [6:0] phase_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_q <= '0;
      seg_len_m1_q <= '0;
    end else begin
      dec_q <= (dec_code > 3'd4) ? 3'd4 : dec_code;
      seg_len_m1_q <= 18'(settle) + {2'b00, frames_m1, 8'hFF} + 18'd256;
    end
  end

  assign dec = dec_q;
  assign seg_len_m1 = seg_len_m1_q;
  assign phase_last = 7'((8 << dec_q) - 1);

  // input sample counters
  logic [6:0] phase_q;
  logic [17:0] index_q;
  logic [4:0] entry_q;
  logic [4:0] entry_next;
  logic phase_end;
  logic seg_start;
  logic count_clk;

  assign phase_end = (phase_q == phase_last);
  assign seg_end = phase_end && (index_q == seg_len_m1_q);
  assign seg_start = (phase_q == '0) && (index_q == '0);
  assign entry_next = (entry_q == offsets_m1) ? 5'd0 : entry_q + 5'd1;

  zsm_clock_gate u_count_gate (
    .clk(clk),
    .enable(in_valid | clear),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      index_q <= '0;
      entry_q <= '0;
    end else if (clear) begin
      phase_q <= '0;
      index_q <= '0;
      entry_q <= '0;
    end else begin
      phase_q <= phase_end ? 7'd0 : phase_q + 7'd1;
      if (phase_end) begin
        index_q <= seg_end ? 18'd0 : index_q + 18'd1;
      end
      if (seg_end) begin
        entry_q <= entry_next;
      end
    end
  end

  // word of the next segment, read at the first sample of this one
  logic fetch;
  logic fetch_clk;
  logic [31:0] fetched_q;

  assign fetch = in_valid && seg_start && !clear;

  zsm_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch),
    .test_enable(scan_en),
    .gclk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetched_q <= words[entry_next];
  end

  // segment 0 takes entry 0 while the channel is held
  assign next_word = clear ? words[0] : fetched_q;

endmodule
