module zsm_sram_1p_256x16 (
  input  logic clk,
  input  logic en,
  input  logic wr_en,
  input  logic [8-1:0] addr,
  input  logic [16-1:0] wr_data,
  output logic [16-1:0] rd_data
);

  logic [16-1:0] dout;
  logic [16-1:0] rd_data_q;

  // BIST is tied off
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(en & wr_en),
    .A_REN(en & ~wr_en),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // read data goes straight to a flip-flop at the macro pins
  always_ff @(posedge clk) begin
    rd_data_q <= dout;
  end

  assign rd_data = rd_data_q;

endmodule
