module zsm_ingress
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_ANTENNAS*32-1:0] ant_tdata,
  input  logic [NUM_ANTENNAS-1:0] ant_tvalid,
  input  logic [NUM_ANTENNAS-1:0] ant_tuser,
  input  channel_cfg_t cfg [NUM_CHANNELS],
  output logic [NUM_CHANNELS-1:0] smp_valid,
  output logic [15:0] smp_i [NUM_CHANNELS],
  output logic [15:0] smp_q [NUM_CHANNELS],
  output logic [NUM_CHANNELS-1:0] smp_ovr,
  input  logic scan_en
);

  // pin capture
  logic [NUM_ANTENNAS*32-1:0] tdata_q;
  logic [NUM_ANTENNAS-1:0] tvalid_q;
  logic [NUM_ANTENNAS-1:0] tuser_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= '0;
    end else begin
      tvalid_q <= ant_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    tdata_q <= ant_tdata;
    tuser_q <= ant_tuser;
  end

  // antenna selection per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_select
    logic [1:0] antenna;
    logic take;
    logic [31:0] data;
    logic valid_q;
    logic [15:0] i_q;
    logic [15:0] q_q;
    logic ovr_q;
    logic sample_clk;

    assign antenna = cfg[c].antenna;
    assign take = tvalid_q[antenna] & cfg[c].enable;
    assign data = tdata_q[32*antenna +: 32];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= take;
      end
    end

    zsm_clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gclk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      i_q <= data[15:0];
      q_q <= data[31:16];
      ovr_q <= tuser_q[antenna];
    end

    assign smp_valid[c] = valid_q;
    assign smp_i[c] = i_q;
    assign smp_q[c] = q_q;
    assign smp_ovr[c] = ovr_q;
  end

endmodule
