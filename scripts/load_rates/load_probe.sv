// per-gate counts of one group of registers
module mvi_load_group #(
  parameter int GATES = 1,
  parameter int WIDTH = 1
) (
  input logic                          clk,
  input logic                          rst,
  input logic [GATES-1:0]              enable,
  input logic [GATES-1:0][WIDTH-1:0]   value
);

  int loads [GATES];
  int changes [GATES];
  int unloaded [GATES];
  int unknown [GATES];
  int any_loads;
  int any_changes;
  int cycles;

  logic                        counted;
  logic [GATES-1:0]            enable_edge;
  logic [GATES-1:0][WIDTH-1:0] value_edge;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      loads[gate] = 0;
      changes[gate] = 0;
      unloaded[gate] = 0;
      unknown[gate] = 0;
    end
    any_loads = 0;
    any_changes = 0;
    cycles = 0;
    counted = 1'b0;
  end

  // The enables and values are taken at the rising edge, before the registers update, and the values are
  // compared at the falling edge with what the edge left. The probe never drives the design.
  always @(posedge clk) begin
    counted = rst === 1'b0;
    enable_edge = enable;
    value_edge = value;
  end

  always @(negedge clk) begin
    if (counted) begin
      logic loaded;
      logic changed;
      loaded = 1'b0;
      changed = 1'b0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (enable_edge[gate] === 1'b1) begin
          loads[gate]++;
          loaded = 1'b1;
        end else if (enable_edge[gate] !== 1'b0) begin
          unknown[gate]++;
        end
        if (value[gate] !== value_edge[gate]) begin
          changes[gate]++;
          changed = 1'b1;
          if (enable_edge[gate] !== 1'b1) unloaded[gate]++;
        end
      end
      if (loaded) any_loads++;
      if (changed) any_changes++;
      cycles++;
      counted = 1'b0;
    end
  end

endmodule

module mvi_load_probe
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst
);

  localparam int DESTINATIONS = 1 << DESTINATION_WIDTH;
  localparam int QUEUE_DEPTH = FMA_LATENCY + 5;
  localparam int HALVES = 2;
  localparam int HALF_BANKS = BANKS / HALVES;

  localparam int ENTRY_WIDTH = SLOT_WIDTH + 1 + 4 + DESTINATION_WIDTH + 4;
  localparam int HEAD_WIDTH = 280 + SLOT_WIDTH + DESTINATION_WIDTH;
  localparam int CHAIN_WIDTH = DESTINATION_WIDTH + 3 * QUAD_INDEX_WIDTH + 3;
  localparam int HELD_WIDTH = 16 + SLOT_WIDTH + 1 + 1 + DESTINATION_WIDTH + 2 + COMPONENT_WIDTH + 16 + 32 + 32;
  localparam int ACCESS_WIDTH = 1 + 1 + 1 + COMPONENT_WIDTH + SLOT_WIDTH + 1 + 1 + DESTINATION_WIDTH + 2 + 32 + 32;
  localparam int OPERAND_WIDTH = ACCESS_WIDTH + 110;
  localparam int REQUEST_WIDTH = COMPONENT_WIDTH + BANKS + 8 + 1 + 1;
  localparam int SLOT_STATE_WIDTH = 16 + 16 + 2 + 1;
  localparam int PLANE_REQUEST_WIDTH = 1 + 1 + SLOT_WIDTH + BANKS + 8 + BANK_WIDTH;
  localparam int SENT_WIDTH = 4 + 2 * FRAGMENT_WIDTH + SLOT_WIDTH + 1 + 1 + DESTINATION_WIDTH + COMPONENT_WIDTH
                             + 16 + 16;
  localparam int HOLD_WIDTH = QUAD_INDEX_WIDTH + 2 * FRAGMENT_WIDTH;

  string path;
  int file;
  int gates;

  // quad table entries (Q1) and their follower links (Q2)
  logic [QUADS-1:0]                             entry_enable;
  logic [QUADS-1:0][ENTRY_WIDTH-1:0]            entry_value;
  logic [QUADS-1:0]                             follower_enable;
  logic [QUADS-1:0][QUAD_INDEX_WIDTH-1:0]       follower_value;

  for (genvar index = 0; index < QUADS; index++) begin : entry_gate
    assign entry_enable[index] = u_quad_in.allocate && u_quad_in.free_index == QUAD_INDEX_WIDTH'(index);
    assign entry_value[index] = {u_quad_in.entry_slot[index], u_quad_in.entry_view[index],
                                 u_quad_in.entry_coverage[index], u_quad_in.entry_destination[index],
                                 u_quad_in.entry_count[index]};
    assign follower_enable[index] = u_quad_in.chain_follow && u_quad_in.chain_previous == QUAD_INDEX_WIDTH'(index);
    assign follower_value[index] = u_quad_in.entry_follower[index];
  end

  mvi_load_group #(.GATES(QUADS), .WIDTH(ENTRY_WIDTH)) q1 (
    .clk(clk), .rst(rst), .enable(entry_enable), .value(entry_value));
  mvi_load_group #(.GATES(QUADS), .WIDTH(QUAD_INDEX_WIDTH)) q2 (
    .clk(clk), .rst(rst), .enable(follower_enable), .value(follower_value));

  // destination order (Q3, Q4)
  logic [DESTINATIONS-1:0]                         last_enable;
  logic [DESTINATIONS-1:0][QUAD_INDEX_WIDTH-1:0]   last_value;
  logic [DESTINATIONS-1:0]                         waiting_enable;
  logic [DESTINATIONS-1:0][QUAD_INDEX_WIDTH-1:0]   waiting_value;

  for (genvar target = 0; target < DESTINATIONS; target++) begin : destination_gate
    assign last_enable[target] = u_quad_in.second_half
                              && u_quad_in.chain_destination == DESTINATION_WIDTH'(target);
    assign last_value[target] = u_quad_in.last_index[target];
    assign waiting_enable[target] = u_quad_in.leaving_valid && u_quad_in.leaving_followed
                                 && u_quad_in.leaving_destination == DESTINATION_WIDTH'(target)
                                 || u_quad_in.chain_drain && u_quad_in.chain_destination == DESTINATION_WIDTH'(target);
    assign waiting_value[target] = u_quad_in.waiting_index[target];
  end

  mvi_load_group #(.GATES(DESTINATIONS), .WIDTH(QUAD_INDEX_WIDTH)) q3 (
    .clk(clk), .rst(rst), .enable(last_enable), .value(last_value));
  mvi_load_group #(.GATES(DESTINATIONS), .WIDTH(QUAD_INDEX_WIDTH)) q4 (
    .clk(clk), .rst(rst), .enable(waiting_enable), .value(waiting_value));

  // quad link registers (Q5, Q6, Q7)
  mvi_load_group #(.GATES(1), .WIDTH(HEAD_WIDTH)) q5 (
    .clk(clk), .rst(rst), .enable(u_quad_in.head_free),
    .value({u_quad_in.head, u_quad_in.lookup_slot, u_quad_in.lookup_destination}));
  mvi_load_group #(.GATES(1), .WIDTH(280)) q6 (
    .clk(clk), .rst(rst), .enable(!u_quad_in.skid_valid), .value(u_quad_in.skid));
  mvi_load_group #(.GATES(1), .WIDTH(CHAIN_WIDTH)) q7 (
    .clk(clk), .rst(rst), .enable(u_quad_in.allocate),
    .value({u_quad_in.chain_destination, u_quad_in.chain_index, u_quad_in.chain_previous, u_quad_in.chain_link,
            u_quad_in.chain_wait, u_quad_in.chain_ready, u_quad_in.write_index}));

  // lanes (L1 to L5), gate k of lane n at n * count + k
  logic [LANES*QUEUE_DEPTH-1:0]                     queue_enable;
  logic [LANES*QUEUE_DEPTH-1:0][RESULT_WIDTH:0]     queue_value;
  logic [2*LANES-1:0]                               held_enable;
  logic [2*LANES-1:0][HELD_WIDTH-1:0]               held_value;
  logic [LANES-1:0]                                 operand_enable;
  logic [LANES-1:0][OPERAND_WIDTH-1:0]              operand_value;
  logic [LANES-1:0]                                 request_enable;
  logic [LANES-1:0][REQUEST_WIDTH-1:0]              request_value;
  logic [LANES-1:0]                                 result_enable;
  logic [LANES-1:0][RESULT_WIDTH-1:0]               result_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gate
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_gate
      assign queue_enable[lane * QUEUE_DEPTH + entry] = lane_slice[lane].u_lane.push
                                                     && lane_slice[lane].u_lane.queue_tail == entry;
      assign queue_value[lane * QUEUE_DEPTH + entry] = lane_slice[lane].u_lane.queue[entry];
    end

    for (genvar index = 0; index < 2; index++) begin : held_gate
      assign held_enable[lane * 2 + index] = lane_slice[lane].u_lane.fragment_valid
                                             && lane_slice[lane].u_lane.target == index;
      assign held_value[lane * 2 + index] = lane_slice[lane].u_lane.held[index];
    end

    assign operand_enable[lane] = lane_slice[lane].u_lane.read_valid;
    assign operand_value[lane] = {lane_slice[lane].u_lane.operand, lane_slice[lane].u_lane.operand_word};
    assign request_enable[lane] = lane_slice[lane].u_lane.advance;
    assign request_value[lane] = {lane_slice[lane].u_lane.request_component, lane_slice[lane].u_lane.request_bank,
                                  lane_slice[lane].u_lane.request_row, lane_slice[lane].u_lane.request_written,
                                  lane_slice[lane].u_lane.request_last};
    assign result_enable[lane] = lane_slice[lane].u_lane.rst || lane_slice[lane].u_lane.send;
    assign result_value[lane] = lane_slice[lane].u_lane.result_data;
  end

  mvi_load_group #(.GATES(LANES * QUEUE_DEPTH), .WIDTH(RESULT_WIDTH + 1)) l1 (
    .clk(clk), .rst(rst), .enable(queue_enable), .value(queue_value));
  mvi_load_group #(.GATES(2 * LANES), .WIDTH(HELD_WIDTH)) l2 (
    .clk(clk), .rst(rst), .enable(held_enable), .value(held_value));
  mvi_load_group #(.GATES(LANES), .WIDTH(OPERAND_WIDTH)) l3 (
    .clk(clk), .rst(rst), .enable(operand_enable), .value(operand_value));
  mvi_load_group #(.GATES(LANES), .WIDTH(REQUEST_WIDTH)) l4 (
    .clk(clk), .rst(rst), .enable(request_enable), .value(request_value));
  mvi_load_group #(.GATES(LANES), .WIDTH(RESULT_WIDTH)) l5 (
    .clk(clk), .rst(rst), .enable(result_enable), .value(result_value));

  // scoreboard slots (S1)
  logic [SLOTS-1:0]                        slot_enable;
  logic [SLOTS-1:0][SLOT_STATE_WIDTH-1:0]  slot_value;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_gate
    assign slot_enable[slot] = u_scoreboard.rst || u_scoreboard.slot_state[slot].leaving
                            || u_scoreboard.slot_state[slot].plane_here
                            || u_scoreboard.quad_marker && u_scoreboard.quad_slot == SLOT_WIDTH'(slot);
    assign slot_value[slot] = {u_scoreboard.dependence[slot], u_scoreboard.written[slot], u_scoreboard.marker[slot],
                               u_scoreboard.generation[slot]};
  end

  mvi_load_group #(.GATES(SLOTS), .WIDTH(SLOT_STATE_WIDTH)) s1 (
    .clk(clk), .rst(rst), .enable(slot_enable), .value(slot_value));

  // plane link and store (P1, P2, P3)
  logic [HALVES-1:0]                 half_enable;
  logic [HALVES-1:0][BANK_WIDTH-1:0] half_value;

  for (genvar half = 0; half < HALVES; half++) begin : half_gate
    assign half_enable[half] = u_plane_store.scrubbing
                            || |(u_plane_store.access_valid[half * HALF_BANKS +: HALF_BANKS]
                                 & u_plane_store.access_write[half * HALF_BANKS +: HALF_BANKS]);
    assign half_value[half] = u_plane_store.half_data[half];
  end

  mvi_load_group #(.GATES(1), .WIDTH(PLANE_REQUEST_WIDTH)) p1 (
    .clk(clk), .rst(rst), .enable(u_plane_in.pop),
    .value({u_plane_in.request_write, u_plane_in.request_last, u_plane_in.request_slot, u_plane_in.write_bank,
            u_plane_in.write_row, u_plane_in.write_data}));
  mvi_load_group #(.GATES(2), .WIDTH(110)) p2 (
    .clk(clk), .rst(rst), .enable({u_plane_in.head_free, !u_plane_in.skid_valid}),
    .value({u_plane_in.head, u_plane_in.skid}));
  mvi_load_group #(.GATES(HALVES), .WIDTH(BANK_WIDTH)) p3 (
    .clk(clk), .rst(rst), .enable(half_enable), .value(half_value));

  // fragment registers of the issue stage (I1) and its copy of pixels 1 and 3 of the last quad written (I2)
  mvi_load_group #(.GATES(1), .WIDTH(SENT_WIDTH)) i1 (
    .clk(clk), .rst(rst), .enable(u_issue.dispatch),
    .value({u_issue.sent_direct_a, u_issue.sent_direct_b, u_issue.sent_upper_a, u_issue.sent_upper_b,
            u_issue.sent_pixel_a, u_issue.sent_pixel_b, u_issue.fragment_slot, u_issue.fragment_view,
            u_issue.fragment_generation, u_issue.fragment_destination, u_issue.fragment_last_component,
            u_issue.fragment_view_select, u_issue.fragment_written}));
  mvi_load_group #(.GATES(1), .WIDTH(HOLD_WIDTH)) i2 (
    .clk(clk), .rst(rst), .enable(u_issue.bypass_valid),
    .value({u_issue.hold_index, u_issue.hold_pixels}));

  // The output is opened at the start so that a bad path stops the run at once, not after it.
  initial begin
    if (!$value$plusargs("load_rates=%s", path)) $fatal(1, "load probe: no +load_rates=FILE given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "load probe: cannot write %s", path);
  end

  // The widths above follow the RTL's declarations, so a change there stops the run.
  initial begin
    check_width("Q1", ENTRY_WIDTH, $bits(u_quad_in.entry_slot[0]) + $bits(u_quad_in.entry_view[0])
                + $bits(u_quad_in.entry_coverage[0]) + $bits(u_quad_in.entry_destination[0])
                + $bits(u_quad_in.entry_count[0]));
    check_width("Q2", QUAD_INDEX_WIDTH, $bits(u_quad_in.entry_follower[0]));
    check_width("Q3", QUAD_INDEX_WIDTH, $bits(u_quad_in.last_index[0]));
    check_width("Q4", QUAD_INDEX_WIDTH, $bits(u_quad_in.waiting_index[0]));
    check_width("Q5", HEAD_WIDTH, $bits(u_quad_in.head) + $bits(u_quad_in.lookup_slot)
                + $bits(u_quad_in.lookup_destination));
    check_width("Q6", 280, $bits(u_quad_in.skid));
    check_width("Q7", CHAIN_WIDTH, $bits(u_quad_in.chain_destination) + $bits(u_quad_in.chain_index)
                + $bits(u_quad_in.chain_previous) + 3 + $bits(u_quad_in.write_index));
    check_width("L1", RESULT_WIDTH + 1, $bits(lane_slice[0].u_lane.queue[0]));
    check_width("L1 depth", QUEUE_DEPTH, $size(lane_slice[0].u_lane.queue));
    check_width("L2", HELD_WIDTH, $bits(lane_slice[0].u_lane.held[0]));
    check_width("L3", OPERAND_WIDTH, $bits(lane_slice[0].u_lane.operand) + $bits(lane_slice[0].u_lane.operand_word));
    check_width("L4", REQUEST_WIDTH, $bits(lane_slice[0].u_lane.request_component)
                + $bits(lane_slice[0].u_lane.request_bank) + $bits(lane_slice[0].u_lane.request_row) + 2);
    check_width("L5", RESULT_WIDTH, $bits(lane_slice[0].u_lane.result_data));
    check_width("S1", SLOT_STATE_WIDTH, $bits(u_scoreboard.dependence[0]) + $bits(u_scoreboard.written[0])
                + $bits(u_scoreboard.marker[0]) + 1);
    check_width("P1", PLANE_REQUEST_WIDTH, 2 + $bits(u_plane_in.request_slot) + $bits(u_plane_in.write_bank)
                + $bits(u_plane_in.write_row) + $bits(u_plane_in.write_data));
    check_width("P2", 110, $bits(u_plane_in.skid));
    check_width("P3", BANK_WIDTH, $bits(u_plane_store.half_data[0]));
    check_width("I1", SENT_WIDTH, $bits(u_issue.sent_pixel_a) + $bits(u_issue.sent_pixel_b) + 4
                + $bits(u_issue.fragment_slot) + 2 + $bits(u_issue.fragment_destination)
                + $bits(u_issue.fragment_last_component) + $bits(u_issue.fragment_view_select)
                + $bits(u_issue.fragment_written));
    check_width("I2", HOLD_WIDTH, $bits(u_issue.hold_index) + $bits(u_issue.hold_pixels));
  end

  function automatic void check_width(string group, int expected, int actual);
    if (expected != actual)
      $fatal(1, "load probe: %s is %0d flops wide in the RTL, not %0d", group, actual, expected);
  endfunction

  // report, one line per gate, then one per group and the cycle count
  function automatic void put_gate(string group, string name, int flops, int loads, int changes, int unloaded,
                                   int unknown);
    $fdisplay(file, "gate %s %s %0d %0d %0d %0d %0d", group, name, flops, loads, changes, unloaded, unknown);
  endfunction

  function automatic void put_group(string group, int any_loads, int any_changes);
    $fdisplay(file, "group %s %0d %0d", group, any_loads, any_changes);
  endfunction

  final begin
    gates = 2 * QUADS + 2 * DESTINATIONS + 3 + LANES * (QUEUE_DEPTH + 2 + 3) + SLOTS + 1 + 2 + HALVES + 2;
    $fdisplay(file, "gates %0d", gates);

    for (int index = 0; index < QUADS; index++)
      put_gate("Q1", $sformatf("entry[%0d]", index), ENTRY_WIDTH, q1.loads[index], q1.changes[index],
               q1.unloaded[index], q1.unknown[index]);
    for (int index = 0; index < QUADS; index++)
      put_gate("Q2", $sformatf("entry_follower[%0d]", index), QUAD_INDEX_WIDTH, q2.loads[index], q2.changes[index],
               q2.unloaded[index], q2.unknown[index]);
    for (int target = 0; target < DESTINATIONS; target++)
      put_gate("Q3", $sformatf("last_index[%0d]", target), QUAD_INDEX_WIDTH, q3.loads[target], q3.changes[target],
               q3.unloaded[target], q3.unknown[target]);
    for (int target = 0; target < DESTINATIONS; target++)
      put_gate("Q4", $sformatf("waiting_index[%0d]", target), QUAD_INDEX_WIDTH, q4.loads[target],
               q4.changes[target], q4.unloaded[target], q4.unknown[target]);
    put_gate("Q5", "head", HEAD_WIDTH, q5.loads[0], q5.changes[0], q5.unloaded[0], q5.unknown[0]);
    put_gate("Q6", "skid", 280, q6.loads[0], q6.changes[0], q6.unloaded[0], q6.unknown[0]);
    put_gate("Q7", "chain", CHAIN_WIDTH, q7.loads[0], q7.changes[0], q7.unloaded[0], q7.unknown[0]);

    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        put_gate("L1", $sformatf("lane[%0d].queue[%0d]", lane, entry), RESULT_WIDTH + 1,
                 l1.loads[lane * QUEUE_DEPTH + entry], l1.changes[lane * QUEUE_DEPTH + entry],
                 l1.unloaded[lane * QUEUE_DEPTH + entry], l1.unknown[lane * QUEUE_DEPTH + entry]);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 2; index++)
        put_gate("L2", $sformatf("lane[%0d].held[%0d]", lane, index), HELD_WIDTH, l2.loads[lane * 2 + index],
                 l2.changes[lane * 2 + index], l2.unloaded[lane * 2 + index], l2.unknown[lane * 2 + index]);
    for (int lane = 0; lane < LANES; lane++)
      put_gate("L3", $sformatf("lane[%0d].operand", lane), OPERAND_WIDTH, l3.loads[lane], l3.changes[lane],
               l3.unloaded[lane], l3.unknown[lane]);
    for (int lane = 0; lane < LANES; lane++)
      put_gate("L4", $sformatf("lane[%0d].request", lane), REQUEST_WIDTH, l4.loads[lane], l4.changes[lane],
               l4.unloaded[lane], l4.unknown[lane]);
    for (int lane = 0; lane < LANES; lane++)
      put_gate("L5", $sformatf("lane[%0d].result_data", lane), RESULT_WIDTH, l5.loads[lane], l5.changes[lane],
               l5.unloaded[lane], l5.unknown[lane]);

    for (int slot = 0; slot < SLOTS; slot++)
      put_gate("S1", $sformatf("slot[%0d]", slot), SLOT_STATE_WIDTH, s1.loads[slot], s1.changes[slot],
               s1.unloaded[slot], s1.unknown[slot]);

    put_gate("P1", "request", PLANE_REQUEST_WIDTH, p1.loads[0], p1.changes[0], p1.unloaded[0], p1.unknown[0]);
    put_gate("P2", "head", 110, p2.loads[1], p2.changes[1], p2.unloaded[1], p2.unknown[1]);
    put_gate("P2", "skid", 110, p2.loads[0], p2.changes[0], p2.unloaded[0], p2.unknown[0]);
    for (int half = 0; half < HALVES; half++)
      put_gate("P3", $sformatf("half_data[%0d]", half), BANK_WIDTH, p3.loads[half], p3.changes[half],
               p3.unloaded[half], p3.unknown[half]);

    put_gate("I1", "fragment", SENT_WIDTH, i1.loads[0], i1.changes[0], i1.unloaded[0], i1.unknown[0]);
    put_gate("I2", "hold", HOLD_WIDTH, i2.loads[0], i2.changes[0], i2.unloaded[0], i2.unknown[0]);

    put_group("Q1", q1.any_loads, q1.any_changes);
    put_group("Q2", q2.any_loads, q2.any_changes);
    put_group("Q3", q3.any_loads, q3.any_changes);
    put_group("Q4", q4.any_loads, q4.any_changes);
    put_group("Q5", q5.any_loads, q5.any_changes);
    put_group("Q6", q6.any_loads, q6.any_changes);
    put_group("Q7", q7.any_loads, q7.any_changes);
    put_group("L1", l1.any_loads, l1.any_changes);
    put_group("L2", l2.any_loads, l2.any_changes);
    put_group("L3", l3.any_loads, l3.any_changes);
    put_group("L4", l4.any_loads, l4.any_changes);
    put_group("L5", l5.any_loads, l5.any_changes);
    put_group("S1", s1.any_loads, s1.any_changes);
    put_group("P1", p1.any_loads, p1.any_changes);
    put_group("P2", p2.any_loads, p2.any_changes);
    put_group("P3", p3.any_loads, p3.any_changes);
    put_group("I1", i1.any_loads, i1.any_changes);
    put_group("I2", i2.any_loads, i2.any_changes);

    $fdisplay(file, "cycles %0d", q1.cycles);
    $fclose(file);
  end

endmodule

bind mvi mvi_load_probe #(.LANES(LANES)) u_load_probe (
  .clk (clk),
  .rst (rst)
);
