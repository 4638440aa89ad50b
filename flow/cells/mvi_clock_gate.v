// synthesis view of rtl/mvi_clock_gate.sv: the kit's integrated clock gate in place of the latch and AND,
// which synthesis would otherwise build from separate cells
module mvi_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
