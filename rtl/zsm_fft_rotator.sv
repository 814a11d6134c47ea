module zsm_fft_rotator #(
  parameter int STAGE = 0
) (
  input  logic clk,
  input  logic [8-2*STAGE:0] lead_pos,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  localparam int LOCAL_BITS = 9 - 2 * STAGE;
  localparam int INDEX_BITS = LOCAL_BITS - 2;

  // exponent n*(k1 + 2*k2) of the sample three cycles ahead
  logic k1;
  logic k2;
  logic [INDEX_BITS-1:0] n;
  logic [LOCAL_BITS-1:0] step;
  logic [8:0] exponent;
  logic [8:0] exponent_q;

  assign k1 = lead_pos[LOCAL_BITS-1];
  assign k2 = lead_pos[LOCAL_BITS-2];
  assign n = lead_pos[INDEX_BITS-1:0];
  assign step = (k1 ? LOCAL_BITS'(n) : '0) + (k2 ? LOCAL_BITS'({n, 1'b0}) : '0);
  assign exponent = 9'(step) << (2 * STAGE);

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
  end

  // quarter-wave table
  logic [15:0] cosine;
  logic [14:0] sine;
  logic [15:0] cosine_q;
  logic [14:0] sine_q;
  logic [1:0] quadrant_q;

  zsm_fft_twiddle u_twiddle (
    .index(exponent_q[6:0]),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q <= sine;
    quadrant_q <= exponent_q[8:7];
  end

  // twiddle W(e) by quadrant
  logic signed [16:0] plus_cos;
  logic signed [16:0] plus_sin;
  logic signed [16:0] w_re;
  logic signed [16:0] w_im;
  logic signed [16:0] w_re_q;
  logic signed [16:0] w_im_q;

  assign plus_cos = signed'({1'b0, cosine_q});
  assign plus_sin = signed'({2'b0, sine_q});

  always_comb begin
    case (quadrant_q)
      2'd0: w_re = plus_cos;
      2'd1: w_re = -plus_sin;
      2'd2: w_re = -plus_cos;
      default: w_re = plus_sin;
    endcase
    case (quadrant_q)
      2'd0: w_im = -plus_sin;
      2'd1: w_im = -plus_cos;
      2'd2: w_im = plus_sin;
      default: w_im = plus_cos;
    endcase
  end

  always_ff @(posedge clk) begin
    w_re_q <= w_re;
    w_im_q <= w_im;
  end

  // products in two halves, coefficient split at bit 8
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [8:0] w_re_high;
  logic signed [8:0] w_re_low;
  logic signed [8:0] w_im_high;
  logic signed [8:0] w_im_low;
  logic signed [25:0] re_high_q;
  logic signed [25:0] re_low_q;
  logic signed [25:0] im_high_q;
  logic signed [25:0] im_low_q;

  assign x_re = in_data[15:0];
  assign x_im = in_data[31:16];
  assign w_re_high = w_re_q[16:8];
  assign w_re_low = signed'({1'b0, w_re_q[7:0]});
  assign w_im_high = w_im_q[16:8];
  assign w_im_low = signed'({1'b0, w_im_q[7:0]});

  always_ff @(posedge clk) begin
    re_high_q <= 26'(x_re) * 26'(w_re_high) - 26'(x_im) * 26'(w_im_high);
    re_low_q <= 26'(x_re) * 26'(w_re_low) - 26'(x_im) * 26'(w_im_low);
    im_high_q <= 26'(x_re) * 26'(w_im_high) + 26'(x_im) * 26'(w_re_high);
    im_low_q <= 26'(x_re) * 26'(w_im_low) + 26'(x_im) * 26'(w_re_low);
  end

  // halves joined with the rounding constant, then shifted by 15
  localparam logic signed [33:0] ROUNDING = 34'sd16384;

  logic signed [18:0] re_shifted_q;
  logic signed [18:0] im_shifted_q;

  always_ff @(posedge clk) begin
    re_shifted_q <= 19'(((34'(re_high_q) <<< 8) + 34'(re_low_q) + ROUNDING) >>> 15);
    im_shifted_q <= 19'(((34'(im_high_q) <<< 8) + 34'(im_low_q) + ROUNDING) >>> 15);
  end

  // saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [31:0] out_q;

  always_ff @(posedge clk) begin
    out_q <= {saturate(im_shifted_q), saturate(re_shifted_q)};
  end

  assign out_data = out_q;

endmodule
