module zsm_fft_butterfly (
  input  logic clk,
  input  logic second,
  input  logic turn,
  input  logic [31:0] in_data,
  input  logic [31:0] fb_data,
  output logic [31:0] fb_next,
  output logic [31:0] out_data
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [15:0] diff_re;
  logic [15:0] diff_im;
  logic [31:0] out_next;
  logic [31:0] out_q;

  assign a_re = fb_data[15:0];
  assign a_im = fb_data[31:16];
  assign x_re = in_data[15:0];
  assign x_im = in_data[31:16];

  // multiply by -j on the 17-bit operand
  assign b_re = turn ? 17'(x_im) : 17'(x_re);
  assign b_im = turn ? -17'(x_re) : 17'(x_im);

  // halved sums and differences, each exact in 17 bits
  assign sum_re = 16'((17'(a_re) + b_re) >>> 1);
  assign sum_im = 16'((17'(a_im) + b_im) >>> 1);
  assign diff_re = 16'((17'(a_re) - b_re) >>> 1);
  assign diff_im = 16'((17'(a_im) - b_im) >>> 1);

  // first half fills the delay, second half computes
  assign fb_next = second ? {diff_im, diff_re} : in_data;
  assign out_next = second ? {sum_im, sum_re} : fb_data;

  always_ff @(posedge clk) begin
    out_q <= out_next;
  end

  assign out_data = out_q;

endmodule
