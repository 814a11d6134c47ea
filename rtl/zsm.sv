module zsm
  import zsm_pkg::*;
(
  // core clock and reset
  input  logic clk_core,
  input  logic rst_core_n,

  // antennas
  input  logic [31:0] ant0_tdata,
  input  logic ant0_tvalid,
  input  logic ant0_tuser,
  input  logic [31:0] ant1_tdata,
  input  logic ant1_tvalid,
  input  logic ant1_tuser,
  input  logic [31:0] ant2_tdata,
  input  logic ant2_tvalid,
  input  logic ant2_tuser,
  input  logic [31:0] ant3_tdata,
  input  logic ant3_tvalid,
  input  logic ant3_tuser,

  // APB
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // trace stream
  output logic [63:0] trace_tdata,
  output logic trace_tvalid,
  output logic trace_tlast,
  input  logic trace_tready,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [NUM_SCAN_CHAINS-1:0] scan_in,
  output logic [NUM_SCAN_CHAINS-1:0] scan_out
);

  logic rst_n;
  logic prst_n;

  // reset synchronizers
  zsm_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  zsm_reset_sync u_rst_apb (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(prst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // APB side of the bridge
  logic bridge_req;
  logic bridge_ack;
  logic bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic [31:0] bridge_rdata;

  zsm_apb u_apb (
    .pclk(pclk),
    .prst_n(prst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .rst_core_n(rst_n),
    .req(bridge_req),
    .ack(bridge_ack),
    .write(bridge_write),
    .addr(bridge_addr),
    .wdata(bridge_wdata),
    .rdata(bridge_rdata),
    .scan_en(scan_en)
  );

  // core side of the bridge
  logic reg_valid;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic [31:0] reg_rdata;

  zsm_bridge u_bridge (
    .clk(clk_core),
    .rst_n(rst_n),
    .req(bridge_req),
    .ack(bridge_ack),
    .write(bridge_write),
    .addr(bridge_addr),
    .wdata(bridge_wdata),
    .rdata(bridge_rdata),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en)
  );

  // register file
  channel_cfg_t cfg [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] table_wr_en;
  logic [4:0] table_index;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] drop_event;
  logic [NUM_CHANNELS-1:0] lost_event;
  logic [NUM_CHANNELS-1:0] ovr_event;
  logic [NUM_CHANNELS-1:0] readout_pending;
  logic busy_event;
  logic window_req;
  logic window_write;
  logic [7:0] window_addr;
  logic [15:0] window_wdata;
  logic window_done;
  logic [15:0] window_rdata;

  zsm_regs u_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .cfg(cfg),
    .table_wr_en(table_wr_en),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .drop_event(drop_event),
    .lost_event(lost_event),
    .ovr_event(ovr_event),
    .readout_pending(readout_pending),
    .busy_event(busy_event),
    .window_req(window_req),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .window_done(window_done),
    .window_rdata(window_rdata),
    .scan_en(scan_en)
  );

  // antenna capture and selection
  logic [NUM_CHANNELS-1:0] smp_valid;
  logic [15:0] smp_i [NUM_CHANNELS];
  logic [15:0] smp_q [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] smp_ovr;

  zsm_ingress u_ingress (
    .clk(clk_core),
    .rst_n(rst_n),
    .ant_tdata({ant3_tdata, ant2_tdata, ant1_tdata, ant0_tdata}),
    .ant_tvalid({ant3_tvalid, ant2_tvalid, ant1_tvalid, ant0_tvalid}),
    .ant_tuser({ant3_tuser, ant2_tuser, ant1_tuser, ant0_tuser}),
    .cfg(cfg),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_ovr(smp_ovr),
    .scan_en(scan_en)
  );

  // zoom channels
  logic [NUM_CHANNELS-1:0] frame_ready;
  logic [9:0] frame_base [NUM_CHANNELS];
  frame_desc_t frame_desc [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] frame_take;
  logic [NUM_CHANNELS-1:0] drop_last;
  logic [SEQ_BITS-1:0] drop_seq [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] fbuf_rd_en;
  logic [9:0] fbuf_rd_addr;
  logic [31:0] fbuf_rd_data [NUM_CHANNELS];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    zsm_channel u_channel (
      .clk(clk_core),
      .rst_n(rst_n),
      .cfg(cfg[c]),
      .table_wr_en(table_wr_en[c]),
      .table_index(table_index),
      .table_wdata(table_wdata),
      .table_rdata(table_rdata[c]),
      .smp_valid(smp_valid[c]),
      .smp_i(smp_i[c]),
      .smp_q(smp_q[c]),
      .smp_ovr(smp_ovr[c]),
      .frame_ready(frame_ready[c]),
      .frame_base(frame_base[c]),
      .frame_desc(frame_desc[c]),
      .frame_take(frame_take[c]),
      .drop_event(drop_event[c]),
      .drop_last(drop_last[c]),
      .drop_seq(drop_seq[c]),
      .rd_en(fbuf_rd_en[c]),
      .rd_addr(fbuf_rd_addr),
      .rd_data(fbuf_rd_data[c]),
      .scan_en(scan_en)
    );
  end

  // frame scheduler and window
  logic [NUM_CHANNELS-1:0] readout_done;
  logic fft_in_sop;
  logic fft_in_valid;
  logic [31:0] fft_in_data;
  frame_tag_t fft_in_tag;

  zsm_sched u_sched (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg(cfg),
    .frame_ready(frame_ready),
    .frame_base(frame_base),
    .frame_desc(frame_desc),
    .frame_take(frame_take),
    .drop_last(drop_last),
    .drop_seq(drop_seq),
    .fbuf_rd_en(fbuf_rd_en),
    .fbuf_rd_addr(fbuf_rd_addr),
    .fbuf_rd_data(fbuf_rd_data),
    .readout_done(readout_done),
    .readout_pending(readout_pending),
    .lost_event(lost_event),
    .busy_event(busy_event),
    .window_req(window_req),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .window_done(window_done),
    .window_rdata(window_rdata),
    .out_sop(fft_in_sop),
    .out_valid(fft_in_valid),
    .out_data(fft_in_data),
    .out_tag(fft_in_tag),
    .scan_en(scan_en)
  );

  // shared FFT
  logic fft_out_sop;
  logic fft_out_valid;
  logic [8:0] fft_out_pos;
  logic [31:0] fft_out_data;
  frame_tag_t fft_out_tag;

  zsm_fft u_fft (
    .clk(clk_core),
    .rst_n(rst_n),
    .in_sop(fft_in_sop),
    .in_valid(fft_in_valid),
    .in_data(fft_in_data),
    .in_tag(fft_in_tag),
    .out_sop(fft_out_sop),
    .out_valid(fft_out_valid),
    .out_pos(fft_out_pos),
    .out_data(fft_out_data),
    .out_tag(fft_out_tag),
    .scan_en(scan_en)
  );

  // power, sums and max-hold
  logic seg_valid;
  segment_t seg;
  logic seg_ready;
  logic rd_en;
  logic [CHANNEL_BITS-1:0] rd_channel;
  logic [8:0] rd_bin;
  logic [31:0] rd_sum;
  logic [15:0] rd_max;

  zsm_power u_power (
    .clk(clk_core),
    .rst_n(rst_n),
    .in_sop(fft_out_sop),
    .in_valid(fft_out_valid),
    .in_pos(fft_out_pos),
    .in_data(fft_out_data),
    .in_tag(fft_out_tag),
    .ovr_event(ovr_event),
    .seg_valid(seg_valid),
    .seg(seg),
    .seg_ready(seg_ready),
    .rd_en(rd_en),
    .rd_channel(rd_channel),
    .rd_bin(rd_bin),
    .rd_sum(rd_sum),
    .rd_max(rd_max),
    .scan_en(scan_en)
  );

  // trace readout
  zsm_readout u_readout (
    .clk(clk_core),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg(seg),
    .seg_ready(seg_ready),
    .rd_en(rd_en),
    .rd_channel(rd_channel),
    .rd_bin(rd_bin),
    .rd_sum(rd_sum),
    .rd_max(rd_max),
    .readout_done(readout_done),
    .trace_tdata(trace_tdata),
    .trace_tvalid(trace_tvalid),
    .trace_tlast(trace_tlast),
    .trace_tready(trace_tready),
    .scan_en(scan_en)
  );

endmodule
