module zsm_window (
  input  logic clk,
  input  logic rst_n,

  // coefficient read for frame position coef_pos
  input  logic coef_en,
  input  logic [8:0] coef_pos,
  input  logic start_cycle,

  // samples, aligned with the coefficient read two cycles earlier
  input  logic in_valid,
  input  logic [31:0] in_data,
  output logic out_valid,
  output logic [31:0] out_data,

  // register file access
  input  logic window_req,
  input  logic window_write,
  input  logic [7:0] window_addr,
  input  logic [15:0] window_wdata,
  output logic window_done,
  output logic [15:0] window_rdata,
  output logic access_waiting,

  input  logic scan_en
);

  logic access_go;
  logic access_d1_q;
  logic access_d2_q;
  logic ram_en;
  logic ram_wr_en;
  logic [7:0] ram_addr;
  logic [7:0] coef_addr;
  logic [15:0] coef;

  // access slot
  // the access takes a cycle in which no coefficient is read and no frame
  // starts, so every frame reads one window from its first sample to its last
  assign access_go = window_req && !access_d1_q && !access_d2_q && !coef_en && !start_cycle;
  assign access_waiting = window_req && !access_go && !access_d1_q && !access_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_d1_q <= 1'b0;
      access_d2_q <= 1'b0;
    end else begin
      access_d1_q <= access_go;
      access_d2_q <= access_d1_q;
    end
  end

  assign window_done = access_d2_q;
  assign window_rdata = coef;

  // symmetric half window
  assign coef_addr = coef_pos[8] ? ~coef_pos[7:0] : coef_pos[7:0];

  assign ram_en = coef_en || access_go;
  assign ram_wr_en = access_go && window_write;
  assign ram_addr = access_go ? window_addr : coef_addr;

  zsm_sram_1p_256x16 u_ram (
    .clk(clk),
    .en(ram_en),
    .wr_en(ram_wr_en),
    .addr(ram_addr),
    .wr_data(window_wdata),
    .rd_data(coef)
  );

  // stage 1: x times the low and high coefficient bytes
  logic stage1_gclk;
  logic stage1_valid_q;
  logic signed [23:0] i_low_q;
  logic signed [23:0] i_high_q;
  logic signed [23:0] q_low_q;
  logic signed [23:0] q_high_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [8:0] coef_low;
  logic signed [8:0] coef_high;
  logic signed [23:0] i_low;
  logic signed [23:0] i_high;
  logic signed [23:0] q_low;
  logic signed [23:0] q_high;

  assign sample_i = in_data[15:0];
  assign sample_q = in_data[31:16];
  assign coef_low = {1'b0, coef[7:0]};
  assign coef_high = {1'b0, coef[15:8]};
  assign i_low = sample_i * coef_low;
  assign i_high = sample_i * coef_high;
  assign q_low = sample_q * coef_low;
  assign q_high = sample_q * coef_high;

  zsm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid || stage1_valid_q),
    .test_enable(scan_en),
    .gclk(stage1_gclk)
  );

  // the products reset to zero and load zero when idle, because the
  // coefficient is undefined until software writes the window
  always_ff @(posedge stage1_gclk or negedge rst_n) begin
    if (!rst_n) begin
      i_low_q <= '0;
      i_high_q <= '0;
      q_low_q <= '0;
      q_high_q <= '0;
    end else if (in_valid) begin
      i_low_q <= i_low;
      i_high_q <= i_high;
      q_low_q <= q_low;
      q_high_q <= q_high;
    end else begin
      i_low_q <= '0;
      i_high_q <= '0;
      q_low_q <= '0;
      q_high_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
    end
  end

  // stage 2: sum, round and drop 16 bits
  logic stage2_gclk;
  logic stage2_valid_q;
  logic signed [31:0] i_sum;
  logic signed [31:0] q_sum;
  logic [31:0] out_data_q;

  assign i_sum = {i_high_q, 8'd0} + {{8{i_low_q[23]}}, i_low_q} + 32'sd32768;
  assign q_sum = {q_high_q, 8'd0} + {{8{q_low_q[23]}}, q_low_q} + 32'sd32768;

  zsm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid_q || stage2_valid_q),
    .test_enable(scan_en),
    .gclk(stage2_gclk)
  );

  always_ff @(posedge stage2_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (stage1_valid_q) begin
      out_data_q <= {q_sum[31:16], i_sum[31:16]};
    end else begin
      out_data_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  assign out_valid = stage2_valid_q;
  assign out_data = out_data_q;

  // rounding leaves the low half of each sum unused
  logic unused_sum_bits;
  assign unused_sum_bits = ^{i_sum[15:0], q_sum[15:0]};

endmodule
