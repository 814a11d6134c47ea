module zsm_fft_rotator45 (
  input  logic clk,
  input  logic [2:0] pos,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  // exponent n*(k1 + 2*k2) in eighths of a turn, 0 to 3
  logic [1:0] step;

  assign step = pos[0] ? {pos[1], pos[2]} : 2'd0;

  // sum and difference for the diagonal twiddles
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_q;
  logic signed [15:0] re_q;
  logic signed [15:0] im_q;
  logic [1:0] step_q;

  assign x_re = in_data[15:0];
  assign x_im = in_data[31:16];

  always_ff @(posedge clk) begin
    sum_q <= 17'(x_re) + 17'(x_im);
    diff_q <= 17'(x_im) - 17'(x_re);
    re_q <= x_re;
    im_q <= x_im;
    step_q <= step;
  end

  // Half of each product before rounding: 23170 is even, so the products
  // are taken with 11585. W(0) and W(128) are 32768 and -32768j, so those
  // steps pass the sample shifted by 14.
  localparam logic signed [31:0] HALF_DIAGONAL = 32'sd11585;

  logic signed [31:0] sum_product;
  logic signed [31:0] diff_product;
  logic signed [31:0] re_half_q;
  logic signed [31:0] im_half_q;
  logic im_negate_q;

  assign sum_product = 32'(sum_q) * HALF_DIAGONAL;
  assign diff_product = 32'(diff_q) * HALF_DIAGONAL;

  always_ff @(posedge clk) begin
    case (step_q)
      2'd0: re_half_q <= 32'(re_q) <<< 14;
      2'd1: re_half_q <= sum_product;
      2'd2: re_half_q <= 32'(im_q) <<< 14;
      default: re_half_q <= diff_product;
    endcase
    case (step_q)
      2'd0: im_half_q <= 32'(im_q) <<< 14;
      2'd1: im_half_q <= diff_product;
      2'd2: im_half_q <= 32'(re_q) <<< 14;
      default: im_half_q <= sum_product;
    endcase
    im_negate_q <= step_q[1];
  end

  // Round and shift by 15. The negation of the imaginary part is folded
  // into the rounding add as an inversion and a carry in.
  localparam logic signed [33:0] ROUNDING = 34'sd16384;

  logic signed [33:0] re_value;
  logic signed [33:0] im_value;
  logic signed [33:0] im_operand;
  logic signed [18:0] re_shifted;
  logic signed [18:0] im_shifted;

  assign re_value = 34'(re_half_q) <<< 1;
  assign im_value = 34'(im_half_q) <<< 1;
  assign im_operand = im_negate_q ? ~im_value : im_value;
  assign re_shifted = 19'((re_value + ROUNDING) >>> 15);
  assign im_shifted = 19'((im_operand + ROUNDING + 34'(im_negate_q)) >>> 15);

  // saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [31:0] out_q;

  always_ff @(posedge clk) begin
    out_q <= {saturate(im_shifted), saturate(re_shifted)};
  end

  assign out_data = out_q;

endmodule
