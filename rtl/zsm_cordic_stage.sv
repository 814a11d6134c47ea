module zsm_cordic_stage #(
  parameter int STEP = 0,
  parameter logic [20:0] FIRST_ANGLE = 21'd0,
  parameter logic [20:0] SECOND_ANGLE = 21'd0,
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

  // two iterations, STEP and STEP + 1, each with one adder per value and the
  // direction set by the sign of z before it; the low bit carries in 1 for a
  // subtraction
  logic first_positive;
  logic [19:0] first_x_shift;
  logic [19:0] first_y_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] first_x_sum;
  logic [20:0] first_y_sum;
  logic [21:0] first_z_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] mid_x;
  logic [19:0] mid_y;
  logic [20:0] mid_z;

  assign first_positive = ~in_z[20];
  assign first_x_shift = 20'($signed(in_x) >>> STEP);
  assign first_y_shift = 20'($signed(in_y) >>> STEP);
  assign first_x_sum = {in_x, 1'b1} + {first_y_shift ^ {20{first_positive}}, first_positive};
  assign first_y_sum = {in_y, 1'b1} + {first_x_shift ^ {20{~first_positive}}, ~first_positive};
  assign first_z_sum = {in_z, 1'b1} + {FIRST_ANGLE ^ {21{first_positive}}, first_positive};
  assign mid_x = first_x_sum[20:1];
  assign mid_y = first_y_sum[20:1];
  assign mid_z = first_z_sum[21:1];

  logic second_positive;
  logic [19:0] second_x_shift;
  logic [19:0] second_y_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] second_x_sum;
  logic [20:0] second_y_sum;
  logic [21:0] second_z_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign second_positive = ~mid_z[20];
  assign second_x_shift = 20'($signed(mid_x) >>> (STEP + 1));
  assign second_y_shift = 20'($signed(mid_y) >>> (STEP + 1));
  assign second_x_sum = {mid_x, 1'b1} + {second_y_shift ^ {20{second_positive}}, second_positive};
  assign second_y_sum = {mid_y, 1'b1} + {second_x_shift ^ {20{~second_positive}}, ~second_positive};
  assign second_z_sum = {mid_z, 1'b1} + {SECOND_ANGLE ^ {21{second_positive}}, second_positive};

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
    x_q <= second_x_sum[20:1];
    y_q <= second_y_sum[20:1];
    z_q <= second_z_sum[Z_BITS:1];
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
