module mvi_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset, and the flow keeps every sync_stage flop off the scan chains
  for (genvar stage = 0; stage < STAGES; stage++) begin : sync_stage
    logic [WIDTH-1:0] value;

    if (stage == 0) begin : first
      always_ff @(posedge clk) value <= d;
    end else begin : next
      always_ff @(posedge clk) value <= sync_stage[stage-1].value;
    end
  end

  assign q = sync_stage[STAGES-1].value;

endmodule
