module zsm_halfband #(
  parameter int TAPS = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic in_valid,
  input  logic [19:0] in_i,
  input  logic [19:0] in_q,
  input  logic in_ovr,
  output logic out_valid,
  output logic [19:0] out_i,
  output logic [19:0] out_q,
  output logic out_ovr,
  input  logic scan_en
);

  // TAPS = 7 is the first stage (h = -1 0 9 16 9 0 -1, shift 5), TAPS = 11 the
  // second (h = 3 0 -25 0 150 256 150 0 -25 0 3, shift 9)
  localparam int ODD_TAPS = (TAPS + 1) / 2;
  localparam int EVEN_TAPS = (TAPS + 1) / 4;

  // odd inputs produce an output; overrange window of TAPS inputs
  logic odd_q;
  logic [3:0] rem_q;
  logic [3:0] rem_next;
  logic fire;
  logic control_clk;

  assign rem_next = in_ovr ? 4'(TAPS) : ((rem_q == 4'd0) ? 4'd0 : rem_q - 4'd1);
  assign fire = in_valid && !clear && odd_q;

  zsm_clock_gate u_control_gate (
    .clk(clk),
    .enable(in_valid | clear),
    .test_enable(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
      rem_q <= '0;
    end else if (clear) begin
      odd_q <= 1'b0;
      rem_q <= '0;
    end else begin
      odd_q <= ~odd_q;
      rem_q <= rem_next;
    end
  end

  // delay lines split by input parity, newest sample first; of the even
  // samples only the centre tap has a coefficient, so that line ends there
  logic [19:0] odd_line_i [ODD_TAPS];
  logic [19:0] odd_line_q [ODD_TAPS];
  logic [19:0] even_line_i [EVEN_TAPS];
  logic [19:0] even_line_q [EVEN_TAPS];
  logic odd_clk;
  logic even_clk;

  zsm_clock_gate u_odd_gate (
    .clk(clk),
    .enable((in_valid & odd_q) | clear),
    .test_enable(scan_en),
    .gclk(odd_clk)
  );

  zsm_clock_gate u_even_gate (
    .clk(clk),
    .enable((in_valid & ~odd_q) | clear),
    .test_enable(scan_en),
    .gclk(even_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_line_i[0] <= clear ? 20'd0 : in_i;
    odd_line_q[0] <= clear ? 20'd0 : in_q;
    for (int k = 1; k < ODD_TAPS; k++) begin
      odd_line_i[k] <= clear ? 20'd0 : odd_line_i[k-1];
      odd_line_q[k] <= clear ? 20'd0 : odd_line_q[k-1];
    end
  end

  always_ff @(posedge even_clk) begin
    even_line_i[0] <= clear ? 20'd0 : in_i;
    even_line_q[0] <= clear ? 20'd0 : in_q;
    for (int k = 1; k < EVEN_TAPS; k++) begin
      even_line_i[k] <= clear ? 20'd0 : even_line_i[k-1];
      even_line_q[k] <= clear ? 20'd0 : even_line_q[k-1];
    end
  end

  // I and then Q through one arithmetic pipeline: the tap pairs in the lane
  // cycle, the products and their sum in the next, saturation in the third
  logic lane_i_q;
  logic lane_q_q;
  logic fire_ovr_q;
  logic lane_valid;
  logic [19:0] tap [ODD_TAPS];
  logic [19:0] centre;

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

  for (genvar k = 0; k < ODD_TAPS; k++) begin : g_tap
    assign tap[k] = lane_q_q ? odd_line_q[k] : odd_line_i[k];
  end

  assign centre = lane_q_q ? even_line_q[EVEN_TAPS-1] : even_line_i[EVEN_TAPS-1];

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

  logic pair_clk;
  logic [20:0] sum;

  zsm_clock_gate u_pair_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  if (TAPS == 7) begin : g_short
    logic [20:0] inner_q;
    logic [20:0] outer_q;
    logic [19:0] centre_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge pair_clk) begin
      inner_q <= 21'($signed(tap[1])) + 21'($signed(tap[2]));
      outer_q <= 21'($signed(tap[0])) + 21'($signed(tap[3]));
      centre_q <= centre;
    end

    // 9 inner - outer + 16 centre + rounding
    assign total = (27'($signed(inner_q)) <<< 3) + 27'($signed(inner_q)) - 27'($signed(outer_q))
                 + (27'($signed(centre_q)) <<< 4) + 27'd16;
    assign sum = total[25:5];
  end else begin : g_long
    logic [20:0] pair0_q;
    logic [20:0] pair2_q;
    logic [20:0] pair4_q;
    logic [19:0] centre_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge pair_clk) begin
      pair0_q <= 21'($signed(tap[0])) + 21'($signed(tap[5]));
      pair2_q <= 21'($signed(tap[1])) + 21'($signed(tap[4]));
      pair4_q <= 21'($signed(tap[2])) + 21'($signed(tap[3]));
      centre_q <= centre;
    end

    // 3a - 25b + 150c + 256d + rounding, with 25 = 16 + 8 + 1 and
    // 150 = 128 + 16 + 4 + 2
    assign total = (32'($signed(pair0_q)) <<< 1) + 32'($signed(pair0_q))
                 - (32'($signed(pair2_q)) <<< 4) - (32'($signed(pair2_q)) <<< 3) - 32'($signed(pair2_q))
                 + (32'($signed(pair4_q)) <<< 7) + (32'($signed(pair4_q)) <<< 4)
                 + (32'($signed(pair4_q)) <<< 2) + (32'($signed(pair4_q)) <<< 1)
                 + (32'($signed(centre_q)) <<< 8) + 32'd256;
    assign sum = total[29:9];
  end

  // The sum is registered before the saturation, because the two together
  // miss the clock at the slow corner. Of the bits kept after the shift, those
  // above bit 25 (hb1) or 29 (hb2) only repeat the sign for any input, so they
  // are not stored. A clear cancels a result only in the cycle of its sum, so
  // the samples dropped at a clear do not depend on this stage.
  logic total_clk;
  logic [20:0] total_q;
  logic total_valid_q;
  logic total_is_q_q;
  logic total_ovr_q;
  logic [19:0] result;

  zsm_clock_gate u_total_gate (
    .clk(clk),
    .enable(sum_valid_q),
    .test_enable(scan_en),
    .gclk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= sum;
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

  assign result = saturate(23'($signed(total_q)));

  // output registers, I held until Q is done
  logic result_i_clk;
  logic result_q_clk;
  logic [19:0] out_i_q;
  logic [19:0] out_q_q;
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

  function automatic logic [19:0] saturate(input logic [22:0] value);
    if (value[22:19] == 4'b0000 || value[22:19] == 4'b1111) begin
      saturate = value[19:0];
    end else if (value[22]) begin
      saturate = 20'h80000;
    end else begin
      saturate = 20'h7FFFF;
    end
  endfunction

endmodule
