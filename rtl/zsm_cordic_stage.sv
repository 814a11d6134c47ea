module zsm_cordic_stage #(
  parameter int STEP = 0,
  parameter logic [20:0] ANGLE = 21'd0,
  parameter int Z_BITS = 21
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic in_valid,
  input  logic [19:0] in_x,
  input  logic [19:0] in_y,
  input  logic [20:0] in_z,
  input  logic in_ovr,
  output logic out_valid,
  output logic [19:0] out_x,
  output logic [19:0] out_y,
  output logic [20:0] out_z,
  output logic out_ovr,
  input  logic scan_en
);

  // rotate towards z = 0; one adder each, the direction set by the sign of z
  logic positive;
  logic [19:0] x_shift;
  logic [19:0] y_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] x_sum;
  logic [20:0] y_sum;
  logic [21:0] z_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign positive = ~in_z[20];
  assign x_shift = 20'($signed(in_x) >>> STEP);
  assign y_shift = 20'($signed(in_y) >>> STEP);

  // the low bit carries in 1 for a subtraction
  assign x_sum = {in_x, 1'b1} + {y_shift ^ {20{positive}}, positive};
  assign y_sum = {in_y, 1'b1} + {x_shift ^ {20{~positive}}, ~positive};
  assign z_sum = {in_z, 1'b1} + {ANGLE ^ {21{positive}}, positive};

  logic stage_clk;
  logic valid_q;
  logic [19:0] x_q;
  logic [19:0] y_q;
  logic [Z_BITS-1:0] z_q;
  logic ovr_q;

  zsm_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    x_q <= x_sum[20:1];
    y_q <= y_sum[20:1];
    z_q <= z_sum[Z_BITS:1];
    ovr_q <= in_ovr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid & ~clear;
    end
  end

  assign out_valid = valid_q;
  assign out_x = x_q;
  assign out_y = y_q;
  assign out_z = 21'($signed(z_q));
  assign out_ovr = ovr_q;

endmodule
