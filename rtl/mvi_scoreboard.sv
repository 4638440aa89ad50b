module mvi_scoreboard
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             plane_valid,
  input  logic [SLOT_WIDTH-1:0]            plane_slot,
  input  logic [COMPONENT_WIDTH-1:0]       plane_component,
  input  logic                             plane_dependent,
  input  logic                             resident_valid,
  input  logic [SLOT_WIDTH-1:0]            resident_slot,

  input  logic                             quad_valid,
  input  logic [SLOT_WIDTH-1:0]            quad_slot,
  input  logic                             quad_view,
  input  logic [2:0]                       quad_fragments,
  input  logic                             quad_last,

  input  logic [LANES-1:0]                 done_valid,
  input  logic [LANES-1:0][SLOT_WIDTH-1:0] done_slot,
  input  logic [LANES-1:0]                 done_view,

  output logic [SLOTS-1:0]                 resident,
  output logic [SLOTS-1:0]                 generation,
  output logic [SLOTS-1:0][15:0]           dependence,
  output logic                             resident_event_valid,
  output logic [SLOT_WIDTH-1:0]            resident_event_slot,

  output logic                             slot_credit_valid,
  output logic [SLOT_WIDTH-1:0]            slot_credit_id,
  output logic [6:0]                       slots_in_use
);

  // fragments of one slot and view that can be outstanding: a full quad table of covered quads
  localparam int COUNT_WIDTH = $clog2(4 * QUADS + 1);
  localparam int DONE_WIDTH = $clog2(LANES + 1);

  logic [SLOTS-1:0]                        loading;
  logic [SLOTS-1:0][1:0]                   marker;
  logic [SLOTS-1:0][1:0][COUNT_WIDTH-1:0]  outstanding;
  logic [SLOTS-1:0]                        returnable;
  logic [SLOTS-1:0]                        returning;
  logic [SLOTS-1:0]                        in_use;
  logic [SLOT_WIDTH-1:0]                   returning_slot;
  logic [6:0]                              in_use_count;

  // return one slot a cycle, lowest first
  for (genvar slot = 0; slot < SLOTS; slot++) begin : retire
    assign returnable[slot] = resident[slot] && marker[slot] == 2'b11
                           && outstanding[slot][0] == '0 && outstanding[slot][1] == '0;
    assign in_use[slot] = loading[slot] || resident[slot];
  end

  assign returning = returnable & (~returnable + 1'b1);

  always_comb begin
    returning_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (returning[slot]) returning_slot |= SLOT_WIDTH'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_credit_valid <= 1'b0;
      slot_credit_id    <= '0;
    end else begin
      slot_credit_valid <= |returnable;
      slot_credit_id    <= returning_slot;
    end
  end

  // per-slot state
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_state
    logic                                   plane_here;
    logic [1:0]                             quad_here;
    logic [1:0][DONE_WIDTH-1:0]             finished;

    assign plane_here = plane_valid && plane_slot == SLOT_WIDTH'(slot);

    always_comb begin
      for (int view = 0; view < 2; view++) begin
        quad_here[view] = quad_valid && quad_slot == SLOT_WIDTH'(slot) && quad_view == view[0];
        finished[view] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          finished[view] += DONE_WIDTH'(done_valid[lane] && done_slot[lane] == SLOT_WIDTH'(slot)
                                        && done_view[lane] == view[0]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        loading[slot]    <= 1'b0;
        resident[slot]   <= 1'b0;
        generation[slot] <= 1'b0;
        dependence[slot] <= '0;
        marker[slot]     <= '0;
      end else if (returning[slot]) begin
        loading[slot]    <= 1'b0;
        resident[slot]   <= 1'b0;
        generation[slot] <= !generation[slot];
        dependence[slot] <= '0;
        marker[slot]     <= '0;
      end else begin
        if (resident_valid && resident_slot == SLOT_WIDTH'(slot)) begin
          loading[slot]  <= 1'b0;
          resident[slot] <= 1'b1;
        end else if (plane_here) begin
          loading[slot] <= 1'b1;
        end
        if (plane_here && plane_dependent) dependence[slot][plane_component] <= 1'b1;
        for (int view = 0; view < 2; view++) begin
          if (quad_here[view] && quad_last) marker[slot][view] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int view = 0; view < 2; view++) begin
        if (rst)
          outstanding[slot][view] <= '0;
        else
          outstanding[slot][view] <= outstanding[slot][view]
                                   + (quad_here[view] ? COUNT_WIDTH'(quad_fragments) : '0)
                                   - COUNT_WIDTH'(finished[view]);
      end
    end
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
