module mvi_plane_store
  import mvi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,
  input  logic [BANKS-1:0]                 access_valid,
  input  logic [BANKS-1:0]                 access_write,
  input  logic [BANKS-1:0][7:0]            access_row,
  input  logic [BANK_WIDTH-1:0]            write_data,
  output logic [BANKS-1:0][BANK_WIDTH-1:0] read_data,
  output logic                             scrubbing
);

  // one write data register for each half of the banks
  localparam int HALVES = 2;
  localparam int HALF_BANKS = BANKS / HALVES;

  logic [7:0]                             scrub_row;
  logic [HALVES-1:0][BANK_WIDTH-1:0]      half_data;

  // the rows keep their contents through a reset, so every tag is cleared before planes are taken
  always_ff @(posedge clk) begin
    if (rst) begin
      scrubbing <= 1'b1;
      scrub_row <= '0;
    end else if (scrubbing) begin
      scrubbing <= scrub_row != 8'(BANK_ROWS - 1);
      scrub_row <= scrub_row + 8'd1;
    end
  end

  for (genvar half = 0; half < HALVES; half++) begin : write_slice
    logic write;
    logic write_clock;

    assign write = |(access_valid[half * HALF_BANKS +: HALF_BANKS] & access_write[half * HALF_BANKS +: HALF_BANKS]);

    mvi_clock_gate u_write_clock_gate (
      .clk         (clk),
      .enable      (scrubbing || write),
      .test_enable (test_enable),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      half_data[half] <= scrubbing ? '0 : write_data;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice
    logic       enable;
    logic       write;
    logic [7:0] row;

    // address registers beside the bank
    always_ff @(posedge clk) begin
      if (rst) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= scrubbing || access_valid[bank];
        write  <= scrubbing || access_valid[bank] && access_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      row <= scrubbing ? scrub_row : access_row[bank];
    end

    mvi_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (row),
      .write_data (half_data[bank / HALF_BANKS]),
      .read_data  (read_data[bank])
    );
  end

endmodule
