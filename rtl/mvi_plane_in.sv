module mvi_plane_in
  import mvi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  input  logic                       plane_valid,
  output logic                       plane_ready,
  input  logic [109:0]               plane_data,
  input  logic                       scrubbing,

  input  logic [SLOTS-1:0]           resident,
  input  logic [SLOTS-1:0]           generation,
  output logic                       accept_valid,
  output logic [SLOT_WIDTH-1:0]      accept_slot,
  output logic [COMPONENT_WIDTH-1:0] accept_component,
  output logic                       accept_dependent,
  output logic                       resident_valid,
  output logic [SLOT_WIDTH-1:0]      resident_slot,

  output logic                       write_valid,
  output logic [BANKS-1:0]           write_bank,
  output logic [7:0]                 write_row,
  output logic [BANK_WIDTH-1:0]      write_data,
  input  logic                       write_grant,

  output logic                       error_plane,
  output logic                       idle
);

  logic                       take;
  logic                       pop;
  logic                       head_valid;
  logic                       head_free;
  logic                       skid_valid;
  logic                       skid_valid_next;
  logic [109:0]               skid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [109:0]               head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_WIDTH-1:0]      slot;
  logic [COMPONENT_WIDTH-1:0] component;
  logic [1:0]                 mask;
  logic                       last;
  logic                       resident_now;
  logic [2:0]                 bank;

  logic                       request_valid;
  logic                       request_write;
  logic                       request_last;
  logic [SLOT_WIDTH-1:0]      request_slot;
  logic                       request_done;
  logic                       request_clock;

  // skid buffer
  // the data registers load whenever they are free, so plane_valid stays off their enables
  assign take = plane_valid && plane_ready;
  assign pop = head_valid && (!request_valid || request_done);
  assign head_free = !head_valid || pop;
  assign skid_valid_next = !head_free && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      plane_ready <= 1'b0;
    end else begin
      head_valid  <= !head_free || skid_valid || take;
      skid_valid  <= skid_valid_next;
      plane_ready <= !scrubbing && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head <= skid_valid ? skid : plane_data;
    if (!skid_valid)
      skid <= plane_data;
  end

  // protocol checks
  assign slot = head[101:96];
  assign component = head[105:102];
  assign mask = head[107:106];
  assign last = head[109];
  assign bank = component[2:0] + slot[2:0];

  // a last plane leaving the request register makes its slot resident in this same cycle
  assign request_done = request_valid && (!request_write || write_grant);
  assign resident_now = resident[slot] || request_done && request_last && request_slot == slot;

  assign accept_valid = pop && mask != 2'b00 && !resident_now;
  assign accept_slot = slot;
  assign accept_component = component;
  assign accept_dependent = mask == 2'b10;

  assign resident_valid = request_done && request_last;
  assign resident_slot = request_slot;

  always_ff @(posedge clk) begin
    if (rst) error_plane <= 1'b0;
    else     error_plane <= pop && (mask == 2'b00 || resident_now);
  end

  // write request
  // a dropped last plane with an empty mask still passes, without a write, to make its slot resident
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (pop) begin
      request_valid <= !resident_now && (mask != 2'b00 || last);
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  // pop depends on this cycle's write grant, so this gate's enable comes late
  mvi_clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= mask != 2'b00;
    request_last  <= last;
    request_slot  <= slot;
    write_bank    <= BANKS'(1) << bank;
    write_row     <= {slot, component[3], mask == 2'b10};
    write_data    <= {18'b0, mask, component, slot, generation[slot], 1'b1, head[95:0]};
  end

  assign write_valid = request_valid && request_write;
  assign idle = !head_valid && !request_valid;

endmodule
