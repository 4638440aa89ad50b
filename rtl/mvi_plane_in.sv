module mvi_plane_in
  import mvi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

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

  logic [109:0]               entry [2];
  logic                       write_pointer;
  logic                       read_pointer;
  logic [1:0]                 count;
  logic [1:0]                 count_next;
  logic                       take;
  logic                       pop;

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

  // skid buffer
  assign take = plane_valid && plane_ready;
  assign pop = count != '0 && (!request_valid || request_done);
  assign count_next = count + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      plane_ready   <= 1'b0;
    end else begin
      if (take) write_pointer <= !write_pointer;
      if (pop)  read_pointer <= !read_pointer;
      count       <= count_next;
      plane_ready <= !scrubbing && count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (take) entry[write_pointer] <= plane_data;
  end

  // protocol checks
  assign head = entry[read_pointer];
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
  assign accept_dependent = mask != 2'b11;

  assign resident_valid = request_done && request_last;
  assign resident_slot = request_slot;

  always_ff @(posedge clk) begin
    if (rst) error_plane <= 1'b0;
    else     error_plane <= pop && (mask == 2'b00 || resident_now);
  end

  // write request; a dropped last plane with an empty mask still passes to make the slot resident
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (pop) begin
      request_valid <= !resident_now && (mask != 2'b00 || last);
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      request_write <= mask != 2'b00;
      request_last  <= last;
      request_slot  <= slot;
      write_bank    <= BANKS'(1) << bank;
      write_row     <= {slot, component[3], mask == 2'b10};
      write_data    <= {18'b0, mask, component, slot, generation[slot], 1'b1, head[95:0]};
    end
  end

  assign write_valid = request_valid && request_write;
  assign idle = count == '0 && !request_valid;

endmodule
