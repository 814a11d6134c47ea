module zsm_mixer (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic in_ovr,
  input  logic [19:0] in_angle,
  output logic out_valid,
  output logic [19:0] out_x,
  output logic [19:0] out_y,
  output logic out_ovr,
  input  logic scan_en
);

  localparam int STEPS = 16;
  localparam int STAGES = STEPS / 2;
  localparam logic [20:0] ATAN [STEPS] = '{
    21'd131072, 21'd77376, 21'd40884, 21'd20753, 21'd10417, 21'd5213, 21'd2607, 21'd1304,
    21'd652, 21'd326, 21'd163, 21'd81, 21'd41, 21'd20, 21'd10, 21'd5
  };

  // width of z after each step, from its range over every start angle; only
  // every second step is registered
  localparam int Z_BITS [STEPS] = '{18, 18, 17, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4};

  // coarse rotation by quarter turns
  logic [19:0] x_in;
  logic [19:0] y_in;
  logic [19:0] x_coarse;
  logic [19:0] y_coarse;

  assign x_in = {{2{in_i[15]}}, in_i, 2'b00};
  assign y_in = {{2{in_q[15]}}, in_q, 2'b00};

  always_comb begin
    case (in_angle[19:18])
      2'd0: begin
        x_coarse = x_in;
        y_coarse = y_in;
      end
      2'd1: begin
        x_coarse = -y_in;
        y_coarse = x_in;
      end
      2'd2: begin
        x_coarse = -x_in;
        y_coarse = -y_in;
      end
      default: begin
        x_coarse = y_in;
        y_coarse = -x_in;
      end
    endcase
  end

  logic [19:0] x_stage [STAGES+1];
  logic [19:0] y_stage [STAGES+1];
  logic [20:0] z_stage [STAGES+1];
  logic ovr_stage [STAGES+1];
  logic valid_stage [STAGES+1];
  logic coarse_clk;
  logic coarse_valid_q;
  logic [19:0] coarse_x_q;
  logic [19:0] coarse_y_q;
  logic [20:0] coarse_z_q;
  logic coarse_ovr_q;

  zsm_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_x_q <= x_coarse;
    coarse_y_q <= y_coarse;
    coarse_z_q <= {3'b000, in_angle[17:0]};
    coarse_ovr_q <= in_ovr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_valid_q <= 1'b0;
    end else begin
      coarse_valid_q <= in_valid & ~clear;
    end
  end

  assign x_stage[0] = coarse_x_q;
  assign y_stage[0] = coarse_y_q;
  assign z_stage[0] = coarse_z_q;
  assign ovr_stage[0] = coarse_ovr_q;
  assign valid_stage[0] = coarse_valid_q;

  // fine rotation, two steps a cycle
  for (genvar s = 0; s < STAGES; s++) begin : g_step
    zsm_cordic_stage #(
      .STEP(2 * s),
      .FIRST_ANGLE(ATAN[2*s]),
      .SECOND_ANGLE(ATAN[2*s+1]),
      .Z_BITS(Z_BITS[2*s+1])
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .in_valid(valid_stage[s]),
      .in_x(x_stage[s]),
      .in_y(y_stage[s]),
      .in_z(z_stage[s]),
      .in_ovr(ovr_stage[s]),
      .out_valid(valid_stage[s+1]),
      .out_x(x_stage[s+1]),
      .out_y(y_stage[s+1]),
      .out_z(z_stage[s+1]),
      .out_ovr(ovr_stage[s+1]),
      .scan_en(scan_en)
    );
  end

  assign out_valid = valid_stage[STAGES];
  assign out_x = x_stage[STAGES];
  assign out_y = y_stage[STAGES];
  assign out_ovr = ovr_stage[STAGES];

endmodule
