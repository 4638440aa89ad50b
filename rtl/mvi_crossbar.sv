module mvi_crossbar
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [BANKS-1:0][LANES-1:0]      read_grant,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_data,
  output logic [LANES-1:0][BANK_WIDTH-1:0] lane_data
);

  logic [LANES-1:0][BANKS-1:0] address_select;
  logic [LANES-1:0][BANKS-1:0] read_select;

  // follow each grant to the cycle its bank drives read data
  always_ff @(posedge clk) begin
    if (rst) begin
      address_select <= '0;
      read_select    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          address_select[lane][bank] <= read_grant[bank][lane];
        end
      end
      read_select <= address_select;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_data[lane] |= {BANK_WIDTH{read_select[lane][bank]}} & bank_data[bank];
      end
    end
  end

endmodule
