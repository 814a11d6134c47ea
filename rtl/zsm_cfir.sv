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

  // I and then Q through one arithmetic pipeline: the tap pairs in the lane
  // cycle, the products and their sum in the next, saturation in the third
  logic lane_i_q;
  logic lane_q_q;
  logic fire_ovr_q;
  logic lane_valid;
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

  assign lane_valid = lane_i_q | lane_q_q;

  logic sum_valid_q;
  logic sum_is_q_q;
  logic sum_ovr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_is_q_q <= 1'b0;
      sum_ovr_q <= 1'b0;
    end else begin
      sum_valid_q <= lane_valid & ~clear;
      sum_is_q_q <= lane_q_q;
      sum_ovr_q <= fire_ovr_q;
    end
  end

  // pairs
  logic pair_clk;
  logic [20:0] pair_q [5];
  logic [19:0] centre_q;

  zsm_clock_gate u_pair_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int k = 0; k < 5; k++) begin
      pair_q[k] <= 21'($signed(tap[k])) + 21'($signed(tap[TAPS-1-k]));
    end
    centre_q <= tap[5];
  end

  // c = 34 -43 7 127 -381 4608 -381 127 7 -43 34 in shift-add form, with
  // -43 = -32 - 8 - 2 - 1, -381 = -256 - 128 + 2 + 1, and 2^15 rounds
  logic [35:0] wide [6];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 5; k++) begin : g_wide
    assign wide[k] = 36'($signed(pair_q[k]));
  end

  assign wide[5] = 36'($signed(centre_q));

  assign total = (wide[0] <<< 5) + (wide[0] <<< 1)
               - (wide[1] <<< 5) - (wide[1] <<< 3) - (wide[1] <<< 1) - wide[1]
               + (wide[2] <<< 3) - wide[2]
               + (wide[3] <<< 7) - wide[3]
               - (wide[4] <<< 8) - (wide[4] <<< 7) + (wide[4] <<< 1) + wide[4]
               + (wide[5] <<< 12) + (wide[5] <<< 9) + 36'd32768;

  // The sum is registered before the saturation, because the two together
  // miss the clock at the slow corner. Bits 35 to 33 only repeat the sign for
  // any input, so bits 32 to 16 are stored. A clear cancels a result only in
  // the cycle of its sum, so the samples dropped at a clear do not depend on
  // this stage.
  logic total_clk;
  logic [16:0] total_q;
  logic total_valid_q;
  logic total_is_q_q;
  logic total_ovr_q;

  zsm_clock_gate u_total_gate (
    .clk(clk),
    .enable(sum_valid_q),
    .test_enable(scan_en),
    .gclk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= total[32:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid_q <= 1'b0;
      total_is_q_q <= 1'b0;
      total_ovr_q <= 1'b0;
    end else begin
      total_valid_q <= sum_valid_q & ~clear;
      total_is_q_q <= sum_is_q_q;
      total_ovr_q <= sum_ovr_q;
    end
  end

  // sat_16 of total >>> 16
  logic [15:0] result;

  always_comb begin
    if (total_q[16:15] == 2'b00 || total_q[16:15] == 2'b11) begin
      result = total_q[15:0];
    end else if (total_q[16]) begin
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
    .enable(total_valid_q & ~total_is_q_q),
    .test_enable(scan_en),
    .gclk(result_i_clk)
  );

  zsm_clock_gate u_result_q_gate (
    .clk(clk),
    .enable(total_valid_q & total_is_q_q),
    .test_enable(scan_en),
    .gclk(result_q_clk)
  );

  always_ff @(posedge result_i_clk) begin
    out_i_q <= result;
  end

  always_ff @(posedge result_q_clk) begin
    out_q_q <= result;
    out_ovr_q <= total_ovr_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= total_valid_q & total_is_q_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_i = out_i_q;
  assign out_q = out_q_q;
  assign out_ovr = out_ovr_q;

endmodule
