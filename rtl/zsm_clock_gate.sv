module zsm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // latch-based gate of the kit, so that simulation and timing see the real cell
  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(enable),
    .CLK(clk),
    .SCE(test_enable)
  );

endmodule
