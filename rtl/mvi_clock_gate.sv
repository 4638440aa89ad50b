module mvi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Synthesis reads a wrapper of ICGx1_ASAP7_75t_R in place of this module
  // because it does not map a latch and AND to the cell. Keep the behaviour
  // the same as that cell: ENA | SE latched while CLK is low.
  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable | test_enable;
  end

  assign gclk = clk & enable_latched;

endmodule
