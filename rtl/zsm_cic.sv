module zsm_cic (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [2:0] dec,
  input  logic in_valid,
  input  logic [19:0] in_x,
  input  logic [19:0] in_y,
  input  logic in_ovr,
  output logic out_valid,
  output logic [19:0] out_i,
  output logic [19:0] out_q,
  output logic out_ovr,
  input  logic scan_en
);

  // ratio R = 2 << dec, marking window 4R
  logic [4:0] count_last;
  logic [7:0] window;

  assign count_last = 5'((2 << dec) - 1);
  assign window = 8'(8 << dec);

  // integrators, all four from their old values
  logic [39:0] x_wide;
  logic [39:0] y_wide;
  logic [39:0] int1_i;
  logic [39:0] int2_i;
  logic [39:0] int3_i;
  logic [39:0] int4_i;
  logic [39:0] int1_q;
  logic [39:0] int2_q;
  logic [39:0] int3_q;
  logic [39:0] int4_q;
  logic int_clk;

  assign x_wide = {{20{in_x[19]}}, in_x};
  assign y_wide = {{20{in_y[19]}}, in_y};

  zsm_clock_gate u_int_gate (
    .clk(clk),
    .enable(in_valid | clear),
    .test_enable(scan_en),
    .gclk(int_clk)
  );

  always_ff @(posedge int_clk) begin
    if (clear) begin
      int1_i <= '0;
      int2_i <= '0;
      int3_i <= '0;
      int4_i <= '0;
      int1_q <= '0;
      int2_q <= '0;
      int3_q <= '0;
      int4_q <= '0;
    end else begin
      int1_i <= int1_i + x_wide;
      int2_i <= int2_i + int1_i;
      int3_i <= int3_i + int2_i;
      int4_i <= int4_i + int3_i;
      int1_q <= int1_q + y_wide;
      int2_q <= int2_q + int1_q;
      int3_q <= int3_q + int2_q;
      int4_q <= int4_q + int3_q;
    end
  end

  // decimation instants and overrange window
  logic [4:0] count_q;
  logic [7:0] rem_q;
  logic [7:0] rem_next;
  logic dump;

  assign rem_next = in_ovr ? window : ((rem_q == 8'd0) ? 8'd0 : rem_q - 8'd1);
  assign dump = in_valid && !clear && (count_q == count_last);

  always_ff @(posedge int_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      rem_q <= '0;
    end else if (clear) begin
      count_q <= '0;
      rem_q <= '0;
    end else begin
      count_q <= (count_q == count_last) ? 5'd0 : count_q + 5'd1;
      rem_q <= rem_next;
    end
  end

  logic dump_q;
  logic dump_ovr_q;
  logic dump_clk;

  zsm_clock_gate u_dump_gate (
    .clk(clk),
    .enable(dump),
    .test_enable(scan_en),
    .gclk(dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_ovr_q <= (rem_next != 8'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_q <= 1'b0;
    end else begin
      dump_q <= dump;
    end
  end

  // combs, all four in the cycle after the dump, while s4 holds its new value
  logic [39:0] comb_i [5];
  logic [39:0] comb_q [5];
  logic [39:0] last_i_q [4];
  logic [39:0] last_q_q [4];
  logic comb_clk;

  assign comb_i[0] = int4_i;
  assign comb_q[0] = int4_q;

  for (genvar k = 0; k < 4; k++) begin : g_comb
    assign comb_i[k+1] = comb_i[k] - last_i_q[k];
    assign comb_q[k+1] = comb_q[k] - last_q_q[k];
  end

  zsm_clock_gate u_comb_gate (
    .clk(clk),
    .enable(dump_q | clear),
    .test_enable(scan_en),
    .gclk(comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    for (int k = 0; k < 4; k++) begin
      last_i_q[k] <= clear ? 40'd0 : comb_i[k];
      last_q_q[k] <= clear ? 40'd0 : comb_q[k];
    end
  end

  // gain R^4 removed by a shift of 4 log2(R)
  function automatic logic [19:0] scale(input logic [35:0] value, input logic [2:0] code);
    case (code)
      3'd0: scale = value[19:0];
      3'd1: scale = value[23:4];
      3'd2: scale = value[27:8];
      3'd3: scale = value[31:12];
      default: scale = value[35:16];
    endcase
  endfunction

  assign out_valid = dump_q & ~clear;
  assign out_i = scale(comb_i[4][39:4], dec);
  assign out_q = scale(comb_q[4][39:4], dec);
  assign out_ovr = dump_ovr_q;

endmodule
