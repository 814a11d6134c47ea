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
  localparam int STAGES = (TAPS == 7) ? 2 : 4;

  // delay lines, newest sample at tap 0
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

  // odd inputs produce an output; overrange window of TAPS inputs
  logic odd_q;
  logic [3:0] rem_q;
  logic [3:0] rem_next;
  logic fire;

  assign rem_next = in_ovr ? 4'(TAPS) : ((rem_q == 4'd0) ? 4'd0 : rem_q - 4'd1);
  assign fire = in_valid && !clear && odd_q;

  always_ff @(posedge line_clk or negedge rst_n) begin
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

  logic [19:0] result;

  if (TAPS == 7) begin : g_short
    logic stage1_clk;
    logic stage2_clk;
    logic [20:0] inner_q;
    logic [20:0] outer_q;
    logic [19:0] centre_q;
    logic [25:0] side_q;
    logic [24:0] middle_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] total;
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

    // pairs
    always_ff @(posedge stage1_clk) begin
      inner_q <= 21'($signed(tap[2])) + 21'($signed(tap[4]));
      outer_q <= 21'($signed(tap[0])) + 21'($signed(tap[6]));
      centre_q <= tap[3];
    end

    // 9 * inner - outer, 16 * centre + rounding
    always_ff @(posedge stage2_clk) begin
      side_q <= (26'($signed(inner_q)) <<< 3) + 26'($signed(inner_q)) - 26'($signed(outer_q));
      middle_q <= (25'($signed(centre_q)) <<< 4) + 25'd16;
    end

    assign total = 27'($signed(side_q)) + 27'($signed(middle_q));
    assign result = saturate(23'($signed(total[26:5])));
  end else begin : g_long
    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;
    logic stage4_clk;
    logic [20:0] pair0_q;
    logic [20:0] pair2_q;
    logic [20:0] pair4_q;
    logic [19:0] centre_q;
    logic [22:0] times3_q;
    logic [23:0] times5b_q;
    logic [23:0] times5c_q;
    logic [29:0] middle_q;
    logic [22:0] times3_d_q;
    logic [25:0] times25_q;
    logic [29:0] times150_q;
    logic [29:0] middle_d_q;
    logic [30:0] side_q;
    logic [30:0] inner_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] total;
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
      pair0_q <= 21'($signed(tap[0])) + 21'($signed(tap[10]));
      pair2_q <= 21'($signed(tap[2])) + 21'($signed(tap[8]));
      pair4_q <= 21'($signed(tap[4])) + 21'($signed(tap[6]));
      centre_q <= tap[5];
    end

    // 3a, 5b, 5c, 256 d + rounding
    always_ff @(posedge stage2_clk) begin
      times3_q <= (23'($signed(pair0_q)) <<< 1) + 23'($signed(pair0_q));
      times5b_q <= (24'($signed(pair2_q)) <<< 2) + 24'($signed(pair2_q));
      times5c_q <= (24'($signed(pair4_q)) <<< 2) + 24'($signed(pair4_q));
      middle_q <= (30'($signed(centre_q)) <<< 8) + 30'd256;
    end

    // 25b = 5 (5b), 150c = 30 (5c)
    always_ff @(posedge stage3_clk) begin
      times3_d_q <= times3_q;
      times25_q <= (26'($signed(times5b_q)) <<< 2) + 26'($signed(times5b_q));
      times150_q <= (30'($signed(times5c_q)) <<< 5) - (30'($signed(times5c_q)) <<< 1);
      middle_d_q <= middle_q;
    end

    always_ff @(posedge stage4_clk) begin
      side_q <= 31'($signed(times3_d_q)) - 31'($signed(times25_q));
      inner_q <= 31'($signed(times150_q)) + 31'($signed(middle_d_q));
    end

    assign total = 32'($signed(side_q)) + 32'($signed(inner_q));
    assign result = saturate(total[31:9]);
  end

  // output registers, I held until Q is done
  logic result_i_clk;
  logic result_q_clk;
  logic [19:0] out_i_q;
  logic [19:0] out_q_q;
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
