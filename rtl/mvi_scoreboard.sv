module mvi_scoreboard
  import mvi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  input  logic                       plane_accept_valid,
  input  logic [SLOT_WIDTH-1:0]      plane_accept_slot,
  input  logic [COMPONENT_WIDTH-1:0] plane_accept_component,
  input  logic                       plane_accept_dependent,
  input  logic                       resident_valid,
  input  logic [SLOT_WIDTH-1:0]      resident_slot,

  input  logic                       marker_valid,
  input  logic [SLOT_WIDTH-1:0]      marker_slot,
  input  logic                       marker_view,

  output logic [SLOT_WIDTH-1:0]      check_slot,
  input  logic                       check_table_busy,
  input  logic                       check_lanes_busy,

  output logic [SLOTS-1:0]           resident,
  /* verilator lint_off MULTIDRIVEN */
  output logic [SLOTS-1:0]           generation,
  output logic [SLOTS-1:0][15:0]     dependence,
  output logic [SLOTS-1:0][15:0]     written,
  /* verilator lint_on MULTIDRIVEN */
  output logic                       resident_event_valid,
  output logic [SLOT_WIDTH-1:0]      resident_event_slot,

  output logic                       slot_credit_valid,
  output logic [SLOT_WIDTH-1:0]      slot_credit_id,
  output logic [6:0]                 slots_in_use
);

  typedef enum logic [1:0] {
    PICK,
    CHECK_TABLE,
    CHECK_LANES,
    DECIDE
  } check_state_t;

  logic [SLOTS-1:0]                  loading;
  /* verilator lint_off MULTIDRIVEN */
  logic [SLOTS-1:0][1:0]             marker;
  /* verilator lint_on MULTIDRIVEN */
  logic [SLOTS-1:0]                  candidate;
  logic [SLOTS-1:0]                  candidate_above;
  logic [SLOTS-1:0]                  candidate_lowest;
  logic [SLOTS-1:0]                  favoured;
  logic [SLOT_WIDTH-1:0]             candidate_index;
  check_state_t                      check_state;
  logic                              busy;
  logic                              returning;
  logic [SLOTS-1:0]                  in_use;
  logic [6:0]                        in_use_count;

  logic                              plane_valid;
  logic [SLOT_WIDTH-1:0]             plane_slot;
  logic [COMPONENT_WIDTH-1:0]        plane_component;
  logic                              plane_dependent;
  logic                              quad_marker;
  logic [SLOT_WIDTH-1:0]             quad_slot;
  logic                              quad_view;

  // plane and marker events are registered before they update a slot
  // neither can meet a return of that slot, because its planes come after the credit and no quad
  // follows both markers
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_valid <= 1'b0;
      quad_marker <= 1'b0;
    end else begin
      plane_valid <= plane_accept_valid;
      quad_marker <= marker_valid;
    end
  end

  always_ff @(posedge clk) begin
    plane_slot      <= plane_accept_slot;
    plane_component <= plane_accept_component;
    plane_dependent <= plane_accept_dependent;
    quad_slot       <= marker_slot;
    quad_view       <= marker_view;
  end

  // return check
  // a resident slot with both markers is a candidate, and from then on its fragments only leave
  // one candidate at a time is looked up in the quad input registers and table, then in the issue
  // stage and the lanes, and is returned when none of them holds a fragment of it
  // the table lookup waits while a residency broadcast holds the table's comparators
  for (genvar slot = 0; slot < SLOTS; slot++) begin : candidates
    assign candidate[slot] = resident[slot] && marker[slot] == 2'b11;
  end

  assign candidate_above = candidate & favoured;
  assign candidate_lowest = |candidate_above ? candidate_above & (~candidate_above + 1'b1)
                                             : candidate & (~candidate + 1'b1);

  always_comb begin
    candidate_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (candidate_lowest[slot]) candidate_index |= SLOT_WIDTH'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= PICK;
      check_slot  <= '0;
      busy        <= 1'b0;
      favoured    <= '1;
    end else begin
      case (check_state)
        PICK: begin
          if (|candidate) begin
            check_state <= CHECK_TABLE;
            check_slot  <= candidate_index;
          end
        end
        CHECK_TABLE: begin
          if (!resident_event_valid) check_state <= CHECK_LANES;
        end
        CHECK_LANES: begin
          check_state <= DECIDE;
          busy        <= check_table_busy || check_lanes_busy;
        end
        default: begin
          check_state <= PICK;
          favoured    <= ~((SLOTS'(1) << check_slot << 1) - 1'b1);
        end
      endcase
    end
  end

  assign returning = check_state == DECIDE && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_credit_valid <= 1'b0;
      slot_credit_id    <= '0;
    end else begin
      slot_credit_valid <= returning;
      slot_credit_id    <= check_slot;
    end
  end

  // per-slot state
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_state
    logic plane_here;
    logic marker_here;
    logic leaving;
    logic slot_clock;

    assign plane_here = plane_valid && plane_slot == SLOT_WIDTH'(slot);
    assign marker_here = quad_marker && quad_slot == SLOT_WIDTH'(slot);
    assign leaving = returning && check_slot == SLOT_WIDTH'(slot);

    always_ff @(posedge clk) begin
      if (rst) begin
        loading[slot]  <= 1'b0;
        resident[slot] <= 1'b0;
      end else if (leaving) begin
        loading[slot]  <= 1'b0;
        resident[slot] <= 1'b0;
      end else begin
        if (resident_valid && resident_slot == SLOT_WIDTH'(slot)) begin
          loading[slot]  <= 1'b0;
          resident[slot] <= 1'b1;
        end else if (plane_here) begin
          loading[slot] <= 1'b1;
        end
      end
    end

    // each set below keeps its own condition because the gate opens on any event of the slot
    mvi_clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (rst || leaving || plane_here || marker_here),
      .test_enable (test_enable),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (rst) begin
        generation[slot] <= 1'b0;
        dependence[slot] <= '0;
        written[slot]    <= '0;
        marker[slot]     <= '0;
      end else if (leaving) begin
        generation[slot] <= !generation[slot];
        dependence[slot] <= '0;
        written[slot]    <= '0;
        marker[slot]     <= '0;
      end else begin
        if (plane_here && plane_dependent) dependence[slot][plane_component] <= 1'b1;
        if (plane_here && !plane_dependent) written[slot][plane_component] <= 1'b1;
        if (marker_here) marker[slot][quad_view] <= 1'b1;
      end
    end

    assign in_use[slot] = loading[slot] || resident[slot];
  end

  // quads parked before their planes learn of residency from this broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      resident_event_valid <= 1'b0;
      resident_event_slot  <= '0;
    end else begin
      resident_event_valid <= resident_valid;
      resident_event_slot  <= resident_slot;
    end
  end

  always_comb begin
    in_use_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      in_use_count += 7'(in_use[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) slots_in_use <= '0;
    else     slots_in_use <= in_use_count;
  end

endmodule
