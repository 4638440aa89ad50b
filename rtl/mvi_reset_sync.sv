module mvi_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] reset_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) reset_stage <= 2'b00;
    else              reset_stage <= {reset_stage[0], 1'b1};
  end

  // the tester drives the pin directly in scan mode
  assign rst_n_sync = scan_mode ? rst_n_async : reset_stage[1];

endmodule
