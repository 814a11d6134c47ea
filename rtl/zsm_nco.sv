module zsm_nco (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic in_ovr,
  input  logic seg_end,
  input  logic [31:0] word,
  output logic out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic out_ovr,
  output logic [19:0] out_angle,
  input  logic scan_en
);

  // phase accumulator, restarted with the new word after a segment's last sample
  logic load;
  logic [31:0] phase_q;
  logic [31:0] inc_q;
  logic phase_clk;
  logic inc_clk;

  assign load = clear | (in_valid & seg_end);

  zsm_clock_gate u_phase_gate (
    .clk(clk),
    .enable(in_valid | load),
    .test_enable(scan_en),
    .gclk(phase_clk)
  );

  zsm_clock_gate u_inc_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(inc_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_q <= load ? 32'd0 : phase_q + inc_q;
  end

  always_ff @(posedge inc_clk) begin
    inc_q <= word;
  end

  // sample with its rotation angle in units of 2^-20 turn
  logic sample_clk;
  logic valid_q;
  logic [15:0] i_q;
  logic [15:0] q_q;
  logic ovr_q;
  logic [19:0] angle_q;

  zsm_clock_gate u_sample_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    i_q <= in_i;
    q_q <= in_q;
    ovr_q <= in_ovr;
    angle_q <= 20'd0 - phase_q[31:12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid & ~clear;
    end
  end

  assign out_valid = valid_q;
  assign out_i = i_q;
  assign out_q = q_q;
  assign out_ovr = ovr_q;
  assign out_angle = angle_q;

  // the new word and zero phase must be in place within 5 cycles of the last
  // sample at the antenna pins, which lead in_valid by 2 cycles; the load is
  // checked on the cycle after in_valid, 3 cycles after the pins
  /* verilator lint_off SYNCASYNCNET */
  retune_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    (in_valid && seg_end && !clear) |=> (phase_q == 32'd0 && inc_q == $past(word))
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
