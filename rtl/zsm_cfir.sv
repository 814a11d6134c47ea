module zsm_cfir (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic in_valid,
  input  logic [19:0] in_i,
  input  logic [19:0] in_q,
  input  logic in_ovr,
  output logic out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic out_ovr,
  input  logic scan_en
);

  localparam int TAPS = 11;
  localparam int STAGES = 4;

  // delay line, newest sample at tap 0
  logic [19:0] line_i [TAPS];
  logic [19:0] line_q [TAPS];
  logic line_clk;

  zsm_clock_gate u_line_gate (
    .clk(clk),
    .enable(in_valid | clear),
    .test_enable(scan_en),
    .gclk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i[0] <= clear ? 20'd0 : in_i;
    line_q[0] <= clear ? 20'd0 : in_q;
    for (int k = 1; k < TAPS; k++) begin
      line_i[k] <= clear ? 20'd0 : line_i[k-1];
      line_q[k] <= clear ? 20'd0 : line_q[k-1];
    end
  end

  // overrange window of 11 inputs
  logic [3:0] rem_q;
  logic [3:0] rem_next;
  logic fire;

  assign rem_next = in_ovr ? 4'd11 : ((rem_q == 4'd0) ? 4'd0 : rem_q - 4'd1);
  assign fire = in_valid && !clear;

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      rem_q <= '0;
    end else if (clear) begin
      rem_q <= '0;
    end else begin
      rem_q <= rem_next;
    end
  end

  // I and then Q through one arithmetic pipeline
  logic lane_i_q;
  logic lane_q_q;
  logic fire_ovr_q;
  logic valid [STAGES+1];
  logic is_q [STAGES+1];
  logic ovr [STAGES+1];
  logic [19:0] tap [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_i_q <= 1'b0;
      lane_q_q <= 1'b0;
      fire_ovr_q <= 1'b0;
    end else begin
      lane_i_q <= fire;
      lane_q_q <= lane_i_q & ~clear;
      if (fire) begin
        fire_ovr_q <= (rem_next != 4'd0);
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    assign tap[k] = lane_q_q ? line_q[k] : line_i[k];
  end

  assign valid[0] = lane_i_q | lane_q_q;
  assign is_q[0] = lane_q_q;
  assign ovr[0] = fire_ovr_q;

  for (genvar s = 0; s < STAGES; s++) begin : g_control
    logic valid_q;
    logic is_q_q;
    logic ovr_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        is_q_q <= 1'b0;
        ovr_q <= 1'b0;
      end else begin
        valid_q <= valid[s] & ~clear;
        is_q_q <= is_q[s];
        ovr_q <= ovr[s];
      end
    end

    assign valid[s+1] = valid_q;
    assign is_q[s+1] = is_q_q;
    assign ovr[s+1] = ovr_q;
  end

  // c = 34 -43 7 127 -381 4608 -381 127 7 -43 34, in shift-add form
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic [20:0] pair_q [5];
  logic [19:0] centre_q;
  logic [26:0] times34_q;
  logic [26:0] times40_q;
  logic [22:0] times3a_q;
  logic [23:0] times7_q;
  logic [27:0] times127_q;
  logic [29:0] times384_q;
  logic [22:0] times3b_q;
  logic [33:0] times4608_q;
  logic [30:0] part0_q;
  logic [30:0] part1_q;
  logic [30:0] part2_q;
  logic [34:0] part3_q;
  logic [34:0] half0_q;
  logic [34:0] half1_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  zsm_clock_gate u_gate1 (
    .clk(clk),
    .enable(valid[0]),
    .test_enable(scan_en),
    .gclk(stage1_clk)
  );

  zsm_clock_gate u_gate2 (
    .clk(clk),
    .enable(valid[1]),
    .test_enable(scan_en),
    .gclk(stage2_clk)
  );

  zsm_clock_gate u_gate3 (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(scan_en),
    .gclk(stage3_clk)
  );

  zsm_clock_gate u_gate4 (
    .clk(clk),
    .enable(valid[3]),
    .test_enable(scan_en),
    .gclk(stage4_clk)
  );

  // pairs
  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < 5; k++) begin
      pair_q[k] <= 21'($signed(tap[k])) + 21'($signed(tap[TAPS-1-k]));
    end
    centre_q <= tap[5];
  end

  // products; -43 = -40 - 3, -381 = -384 + 3, and 2^15 rounds
  always_ff @(posedge stage2_clk) begin
    times34_q <= (27'($signed(pair_q[0])) <<< 5) + (27'($signed(pair_q[0])) <<< 1);
    times40_q <= (27'($signed(pair_q[1])) <<< 5) + (27'($signed(pair_q[1])) <<< 3);
    times3a_q <= (23'($signed(pair_q[1])) <<< 1) + 23'($signed(pair_q[1]));
    times7_q <= (24'($signed(pair_q[2])) <<< 3) - 24'($signed(pair_q[2]));
    times127_q <= (28'($signed(pair_q[3])) <<< 7) - 28'($signed(pair_q[3]));
    times384_q <= (30'($signed(pair_q[4])) <<< 8) + (30'($signed(pair_q[4])) <<< 7);
    times3b_q <= (23'($signed(pair_q[4])) <<< 1) + 23'($signed(pair_q[4]));
    times4608_q <= (34'($signed(centre_q)) <<< 12) + (34'($signed(centre_q)) <<< 9) + 34'd32768;
  end

  always_ff @(posedge stage3_clk) begin
    part0_q <= 31'($signed(times34_q)) - 31'($signed(times40_q));
    part1_q <= 31'($signed(times7_q)) - 31'($signed(times3a_q));
    part2_q <= 31'($signed(times127_q)) - 31'($signed(times384_q));
    part3_q <= 35'($signed(times3b_q)) + 35'($signed(times4608_q));
  end

  always_ff @(posedge stage4_clk) begin
    half0_q <= 35'($signed(part0_q)) + 35'($signed(part1_q));
    half1_q <= 35'($signed(part2_q)) + part3_q;
  end

  assign total = 36'($signed(half0_q)) + 36'($signed(half1_q));

  // sat_16 of total >>> 16
  logic [15:0] result;

  always_comb begin
    if (total[35:31] == 5'b00000 || total[35:31] == 5'b11111) begin
      result = total[31:16];
    end else if (total[35]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7FFF;
    end
  end

  // output registers, I held until Q is done
  logic result_i_clk;
  logic result_q_clk;
  logic [15:0] out_i_q;
  logic [15:0] out_q_q;
  logic out_ovr_q;
  logic out_valid_q;

  zsm_clock_gate u_result_i_gate (
    .clk(clk),
    .enable(valid[STAGES] & ~is_q[STAGES]),
    .test_enable(scan_en),
    .gclk(result_i_clk)
  );

  zsm_clock_gate u_result_q_gate (
    .clk(clk),
    .enable(valid[STAGES] & is_q[STAGES]),
    .test_enable(scan_en),
    .gclk(result_q_clk)
  );

  always_ff @(posedge result_i_clk) begin
    out_i_q <= result;
  end

  always_ff @(posedge result_q_clk) begin
    out_q_q <= result;
    out_ovr_q <= ovr[STAGES];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= valid[STAGES] & is_q[STAGES] & ~clear;
    end
  end

  assign out_valid = out_valid_q;
  assign out_i = out_i_q;
  assign out_q = out_q_q;
  assign out_ovr = out_ovr_q;

endmodule
