// register with a load enable
module gate_load (
  input  logic       clk,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [1:0] d,
  output logic [1:0] q
);

  always_ff @(posedge clk) begin
    if (enable || test_enable) q <= d;
  end

endmodule

// the same register behind the block's clock gate
module gate_clocked (
  input  logic       clk,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [1:0] d,
  output logic [1:0] q
);

  logic gclk;

  mvi_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
