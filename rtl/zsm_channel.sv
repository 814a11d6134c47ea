module zsm_channel
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // the antenna field is used by the ingress alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  channel_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic table_wr_en,
  input  logic [4:0] table_index,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  input  logic smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic smp_ovr,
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

  // held cleared while disabled; the delay matches the ingress, whose samples
  // already carry the enable of the cycle before
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= ~cfg.enable;
    end
  end

  // sequencer
  logic seg_end;
  logic [31:0] next_word;
  logic [2:0] dec;
  logic [17:0] seg_len_m1;

  zsm_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .dec_code(cfg.dec),
    .settle(cfg.settle),
    .frames_m1(cfg.frames_m1),
    .offsets_m1(cfg.offsets_m1),
    .table_wr_en(table_wr_en),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .in_valid(smp_valid),
    .seg_end(seg_end),
    .next_word(next_word),
    .dec(dec),
    .seg_len_m1(seg_len_m1),
    .scan_en(scan_en)
  );

  // NCO and mixer
  logic nco_valid;
  logic [15:0] nco_i;
  logic [15:0] nco_q;
  logic nco_ovr;
  logic [19:0] nco_angle;

  zsm_nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .in_valid(smp_valid),
    .in_i(smp_i),
    .in_q(smp_q),
    .in_ovr(smp_ovr),
    .seg_end(seg_end),
    .word(next_word),
    .out_valid(nco_valid),
    .out_i(nco_i),
    .out_q(nco_q),
    .out_ovr(nco_ovr),
    .out_angle(nco_angle),
    .scan_en(scan_en)
  );

  logic mix_valid;
  logic [19:0] mix_x;
  logic [19:0] mix_y;
  logic mix_ovr;

  zsm_mixer u_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .in_valid(nco_valid),
    .in_i(nco_i),
    .in_q(nco_q),
    .in_ovr(nco_ovr),
    .in_angle(nco_angle),
    .out_valid(mix_valid),
    .out_x(mix_x),
    .out_y(mix_y),
    .out_ovr(mix_ovr),
    .scan_en(scan_en)
  );

  // decimation chain
  logic cic_valid;
  logic [19:0] cic_i;
  logic [19:0] cic_q;
  logic cic_ovr;

  zsm_cic u_cic (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .dec(dec),
    .in_valid(mix_valid),
    .in_x(mix_x),
    .in_y(mix_y),
    .in_ovr(mix_ovr),
    .out_valid(cic_valid),
    .out_i(cic_i),
    .out_q(cic_q),
    .out_ovr(cic_ovr),
    .scan_en(scan_en)
  );

  logic hb1_valid;
  logic [19:0] hb1_i;
  logic [19:0] hb1_q;
  logic hb1_ovr;

  zsm_halfband #(
    .TAPS(7)
  ) u_hb1 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .in_valid(cic_valid),
    .in_i(cic_i),
    .in_q(cic_q),
    .in_ovr(cic_ovr),
    .out_valid(hb1_valid),
    .out_i(hb1_i),
    .out_q(hb1_q),
    .out_ovr(hb1_ovr),
    .scan_en(scan_en)
  );

  logic hb2_valid;
  logic [19:0] hb2_i;
  logic [19:0] hb2_q;
  logic hb2_ovr;

  zsm_halfband #(
    .TAPS(11)
  ) u_hb2 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .in_valid(hb1_valid),
    .in_i(hb1_i),
    .in_q(hb1_q),
    .in_ovr(hb1_ovr),
    .out_valid(hb2_valid),
    .out_i(hb2_i),
    .out_q(hb2_q),
    .out_ovr(hb2_ovr),
    .scan_en(scan_en)
  );

  logic fir_valid;
  logic [15:0] fir_i;
  logic [15:0] fir_q;
  logic fir_ovr;

  zsm_cfir u_cfir (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .in_valid(hb2_valid),
    .in_i(hb2_i),
    .in_q(hb2_q),
    .in_ovr(hb2_ovr),
    .out_valid(fir_valid),
    .out_i(fir_i),
    .out_q(fir_q),
    .out_ovr(fir_ovr),
    .scan_en(scan_en)
  );

  // frame buffer
  zsm_fbuf u_fbuf (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_q),
    .settle(cfg.settle),
    .seg_len_m1(seg_len_m1),
    .frames_m1(cfg.frames_m1),
    .offsets_m1(cfg.offsets_m1),
    .in_valid(fir_valid),
    .in_i(fir_i),
    .in_q(fir_q),
    .in_ovr(fir_ovr),
    .frame_ready(frame_ready),
    .frame_base(frame_base),
    .frame_desc(frame_desc),
    .frame_take(frame_take),
    .drop_event(drop_event),
    .drop_last(drop_last),
    .drop_seq(drop_seq),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .scan_en(scan_en)
  );

endmodule
