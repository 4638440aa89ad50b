module mvi_issue
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_enable,

  input  logic [QUADS-1:0]                         candidate,
  input  logic [QUADS-1:0][SLOT_WIDTH-1:0]         entry_slot,
  input  logic [QUADS-1:0]                         entry_view,
  input  logic [QUADS-1:0][3:0]                    entry_coverage,
  input  logic [QUADS-1:0][DESTINATION_WIDTH-1:0]  entry_destination,
  input  logic [QUADS-1:0][3:0]                    entry_count,
  output logic                                     release_valid,
  output logic [QUAD_INDEX_WIDTH-1:0]              release_index,
  output logic [DESTINATION_WIDTH-1:0]             release_destination,
  output logic [1:0]                               dispatch_valid,
  output logic [DESTINATION_WIDTH-1:0]             dispatch_destination,

  input  logic [SLOTS-1:0]                         generation,
  input  logic [SLOTS-1:0][15:0]                   dependence,
  input  logic [SLOTS-1:0][15:0]                   written,

  input  logic                                     fresh_valid,
  input  logic [QUAD_INDEX_WIDTH-1:0]              fresh_index,
  input  logic [SLOT_WIDTH-1:0]                    fresh_slot,
  input  logic                                     fresh_view,
  input  logic [3:0]                               fresh_coverage,
  input  logic [DESTINATION_WIDTH-1:0]             fresh_destination,
  input  logic [3:0]                               fresh_count,
  input  logic                                     input_quiet,
  input  logic                                     input_taken,
  output logic                                     hold_off,
  input  logic                                     bypass_valid,
  input  logic [QUAD_INDEX_WIDTH-1:0]              bypass_index,
  input  logic [4*FRAGMENT_WIDTH-1:0]              bypass_pixels,

  input  logic                                     buffer_taken,
  output logic                                     reading,
  output logic                                     read_a_valid,
  output logic [7:0]                               read_a_row,
  output logic                                     read_b_valid,
  output logic [7:0]                               read_b_row,
  input  logic [FRAGMENT_WIDTH-1:0]                read_data_a,
  input  logic [FRAGMENT_WIDTH-1:0]                read_data_b,

  input  logic [LANES-1:0][1:0]                    lane_occupancy,
  output logic [LANES-1:0]                         fragment_valid,
  output logic [SLOT_WIDTH-1:0]                    fragment_slot,
  output logic                                     fragment_view,
  output logic                                     fragment_generation,
  output logic [DESTINATION_WIDTH-1:0]             fragment_destination,
  output logic [LANES-1:0][1:0]                    fragment_pixel,
  output logic [COMPONENT_WIDTH-1:0]               fragment_last_component,
  output logic [15:0]                              fragment_view_select,
  output logic [15:0]                              fragment_written,
  output logic [LANES-1:0][31:0]                   fragment_i,
  output logic [LANES-1:0][31:0]                   fragment_j,

  input  logic [SLOT_WIDTH-1:0]                    check_slot,
  output logic                                     check_hit,
  output logic                                     idle
);

  // the pick over the quad table runs in two stages, sixteen entries per group and then the groups
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = QUADS / GROUP_SIZE;
  localparam int GROUP_INDEX_WIDTH = $clog2(GROUP_SIZE);
  localparam int GROUP_WIDTH = $clog2(GROUPS);

  typedef struct packed {
    logic [GROUP_INDEX_WIDTH-1:0]  index;
    logic [SLOT_WIDTH-1:0]         slot;
    logic                          view;
    logic [3:0]                    coverage;
    logic [DESTINATION_WIDTH-1:0]  destination;
    logic [3:0]                    count;
  } offer_t;

  offer_t [GROUPS-1:0]                           group_offer;
  logic [QUADS-1:0]                              picked;
  logic [QUADS-1:0]                              eligible;

  logic [GROUPS-1:0]                             group_valid;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]             group_favoured;

  logic [GROUPS-1:0]                             offered;
  logic [GROUPS-1:0]                             offered_above;
  logic [GROUPS-1:0]                             chosen_group;
  logic [GROUPS-1:0]                             favoured_groups;
  logic [GROUPS-1:0]                             taken_group;
  logic [GROUP_WIDTH-1:0]                        chosen_group_index;
  logic [QUAD_INDEX_WIDTH-1:0]                   chosen;
  offer_t                                        chosen_offer;
  logic                                          take;
  logic                                          take_fresh;
  logic                                          take_late;
  logic                                          stage_free;
  logic                                          late_valid;
  logic                                          fresh_missed;
  logic                                          owed;
  logic                                          owed_next;
  logic [2:0]                                    owed_cycles;
  logic                                          owed_accepted;
  logic [2:0]                                    owed_passes;
  logic                                          table_waiting;
  logic                                          missed_valid;
  logic                                          missed_load;
  logic                                          missed_clock;
  logic                                          missed_turn;
  logic                                          take_missed;
  logic [QUAD_INDEX_WIDTH-1:0]                   missed_index;
  logic [SLOT_WIDTH-1:0]                         missed_slot;
  logic                                          missed_view;
  logic [3:0]                                    missed_coverage;
  logic [DESTINATION_WIDTH-1:0]                  missed_destination;
  logic [3:0]                                    missed_count;
  logic                                          passing;
  logic                                          expired;
  logic                                          table_first;
  logic                                          released_valid;
  logic [QUAD_INDEX_WIDTH-1:0]                   released_index;
  logic                                          fresh_taken;
  logic                                          bypass;
  logic                                          held;
  logic                                          hold_valid;
  logic [QUAD_INDEX_WIDTH-1:0]                   hold_index;
  logic                                          hold_clock;
  logic [2*FRAGMENT_WIDTH-1:0]                   hold_pixels;
  logic [FRAGMENT_WIDTH-1:0]                     hold_a;
  logic [FRAGMENT_WIDTH-1:0]                     hold_b;

  logic                                          current_valid;
  logic [QUAD_INDEX_WIDTH-1:0]                   current_index;
  logic [3:0]                                    current_remaining;
  logic [SLOT_WIDTH-1:0]                         current_slot;
  logic                                          current_view;
  logic [DESTINATION_WIDTH-1:0]                  current_destination;
  logic [3:0]                                    current_count;

  logic                                          want_a;
  logic                                          want_b;
  logic                                          upper_a;
  logic                                          upper_b;
  logic                                          direct_a;
  logic                                          direct_b;
  logic                                          ready_a;
  logic                                          ready_b;
  logic                                          send_a;
  logic                                          send_b;
  logic [3:0]                                    sent_pixels;
  logic [3:0]                                    remaining_after;
  logic                                          dispatch;
  logic                                          finishing;

  logic [LANES-1:0][1:0]                         lane_load;
  logic [LANES-1:0]                              lane_empty;
  logic [LANES-1:0]                              lane_room;
  logic [LANES-1:0]                              lane_offer;
  logic [LANES-1:0]                              lane_offer_above;
  logic [LANES-1:0]                              lane_chosen;
  logic [LANES-1:0]                              lane_rest;
  logic [LANES-1:0]                              lane_rest_empty;
  logic [LANES-1:0]                              lane_second_offer;
  logic [LANES-1:0]                              lane_second_above;
  logic [LANES-1:0]                              lane_second;
  logic [LANES-1:0]                              lane_a;
  logic [LANES-1:0]                              lane_b;
  logic [LANES-1:0]                              lane_last;
  logic [LANES-1:0]                              lane_favoured;

  logic                                          sent_valid;
  logic [LANES-1:0]                              sent_lane;
  logic [LANES-1:0]                              sent_lane_b;
  logic                                          sent_direct_a;
  logic                                          sent_direct_b;
  logic                                          sent_upper_a;
  logic                                          sent_upper_b;
  logic [FRAGMENT_WIDTH-1:0]                     sent_pixel_a;
  logic [FRAGMENT_WIDTH-1:0]                     sent_pixel_b;
  logic [FRAGMENT_WIDTH-1:0]                     fragment_a;
  logic [FRAGMENT_WIDTH-1:0]                     fragment_b;
  logic                                          sent_clock;

  assign eligible = candidate & ~picked;

  // first stage
  // one candidate per group, rotating within the group, registered with its fields
  for (genvar group = 0; group < GROUPS; group++) begin : group_pick
    logic [GROUP_SIZE-1:0] members;
    logic [GROUP_SIZE-1:0] above;
    logic [GROUP_SIZE-1:0] lowest;
    logic [GROUP_INDEX_WIDTH-1:0] lowest_index;
    logic [QUAD_INDEX_WIDTH-1:0]  lowest_entry;

    assign members = eligible[group * GROUP_SIZE +: GROUP_SIZE];
    assign above = members & group_favoured[group];
    assign lowest = |above ? above & (~above + 1'b1) : members & (~members + 1'b1);

    always_comb begin
      lowest_index = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        if (lowest[member]) lowest_index |= GROUP_INDEX_WIDTH'(member);
      end
    end

    assign lowest_entry = QUAD_INDEX_WIDTH'(group * GROUP_SIZE) | QUAD_INDEX_WIDTH'(lowest_index);

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid[group]    <= 1'b0;
        group_favoured[group] <= '1;
      end else begin
        group_valid[group] <= |members;
        if (take && chosen_group[group]) begin
          group_favoured[group] <= ~((GROUP_SIZE'(1) << group_offer[group].index << 1) - 1'b1);
        end
      end
    end

    always_ff @(posedge clk) begin
      group_offer[group] <= '{
        index:       lowest_index,
        slot:        entry_slot[lowest_entry],
        view:        entry_view[lowest_entry],
        coverage:    entry_coverage[lowest_entry],
        destination: entry_destination[lowest_entry],
        count:       entry_count[lowest_entry]
      };
    end
  end

  // second stage
  // the group taken in the last cycle is passed over, because it may offer the same entry again
  assign offered = group_valid & ~taken_group;
  assign offered_above = offered & favoured_groups;
  assign chosen_group = |offered_above ? offered_above & (~offered_above + 1'b1) : offered & (~offered + 1'b1);

  always_comb begin
    chosen_group_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (chosen_group[group]) chosen_group_index |= GROUP_WIDTH'(group);
    end
  end

  assign chosen_offer = group_offer[chosen_group_index];
  assign chosen = {chosen_group_index, chosen_offer.index};
  // Order of the issue stage
  // A quad that may issue at its table write is taken then, or at the end of its second row if the stage was
  // busy, ahead of the quads offered from the table, so that quads that become ready in the table do not hold
  // back a quad that arrives with its slot resident. One that misses both is kept in the missed register and
  // goes ahead of the table's rotation, taking turns with it. A quad from the missed register or the table is
  // taken only while the input registers are empty and quad_ready is low, because its buffer reads hold back
  // the table write of a quad arriving behind it. While it waits, hold_off keeps quad_ready low, which the quad
  // input gives up after six cycles in a row. After seven cycles, or once a quad was accepted meanwhile, it no
  // longer waits for empty input registers, and after two quads have gone ahead of it, it goes ahead of the
  // next one too.
  localparam int PASSES = 2;

  assign stage_free = !current_valid || finishing;
  assign late_valid = bypass_valid && fresh_missed;
  // the registered group valids also cover a group passed over in the cycle after a take
  assign table_waiting = |group_valid || missed_valid;
  assign expired = owed && (&owed_cycles || owed_accepted);
  assign table_first = owed && owed_passes == 3'(PASSES);
  assign take_missed = missed_valid && (missed_turn || !(|offered)) && stage_free
                    && (table_first || !(fresh_valid || late_valid) && (input_quiet || expired));
  assign take = |offered && !take_missed && stage_free
             && (table_first || !(fresh_valid || late_valid) && (input_quiet || expired));
  assign take_fresh = fresh_valid && stage_free && !(table_first && table_waiting);
  assign take_late = late_valid && stage_free && !(table_first && table_waiting);
  assign passing = (take_fresh || take_late) && table_waiting;

  assign owed_next = table_waiting && !take && !take_missed && (owed || stage_free);
  assign hold_off = owed_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed          <= 1'b0;
      owed_cycles   <= '0;
      owed_accepted <= 1'b0;
      owed_passes   <= '0;
    end else begin
      owed          <= owed_next;
      owed_cycles   <= owed_next && owed ? owed_cycles + 3'(!(&owed_cycles)) : '0;
      owed_accepted <= owed_next && (owed_accepted || owed && input_taken);
      owed_passes   <= owed_next ? (owed ? owed_passes : '0) + 3'(passing) : '0;
    end
  end

  // missed register
  // its quad is marked picked when it is loaded, so the rotation never offers it
  assign missed_load = late_valid && !take_late && !missed_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      missed_valid <= 1'b0;
      missed_turn  <= 1'b1;
    end else begin
      if (missed_load)      missed_valid <= 1'b1;
      else if (take_missed) missed_valid <= 1'b0;
      if (take_missed)      missed_turn <= 1'b0;
      else if (take)        missed_turn <= 1'b1;
    end
  end

  mvi_clock_gate u_missed_clock_gate (
    .clk         (clk),
    .enable      (missed_load),
    .test_enable (test_enable),
    .gclk        (missed_clock)
  );

  always_ff @(posedge missed_clock) begin
    missed_index       <= bypass_index;
    missed_slot        <= fresh_slot;
    missed_view        <= fresh_view;
    missed_coverage    <= fresh_coverage;
    missed_destination <= fresh_destination;
    missed_count       <= fresh_count;
  end

  // a quad that could have been taken at its table write tries again at the end of its second row
  always_ff @(posedge clk) begin
    if (rst) fresh_missed <= 1'b0;
    else     fresh_missed <= fresh_valid && !take_fresh;
  end

  // a quad taken at its table write gets its ready and order bits only in the next cycle, so it is
  // marked picked one cycle late
  always_ff @(posedge clk) begin
    if (rst) fresh_taken <= 1'b0;
    else     fresh_taken <= take_fresh;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      favoured_groups <= '1;
      taken_group     <= '0;
      picked          <= '0;
    end else begin
      taken_group <= take ? chosen_group : '0;
      if (take) favoured_groups <= ~(chosen_group | (chosen_group - 1'b1));
      if (released_valid) picked[released_index] <= 1'b0;
      if (take) picked[chosen] <= 1'b1;
      if (fresh_taken) picked[current_index] <= 1'b1;
      if (take_late || missed_load) picked[bypass_index] <= 1'b1;
    end
  end

  // current quad
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (take || take_missed || take_fresh || take_late) begin
      current_valid <= 1'b1;
    end else if (finishing) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_index       <= chosen;
      current_remaining   <= chosen_offer.coverage;
      current_slot        <= chosen_offer.slot;
      current_view        <= chosen_offer.view;
      current_destination <= chosen_offer.destination;
      current_count       <= chosen_offer.count;
    end else if (take_missed) begin
      current_index       <= missed_index;
      current_remaining   <= missed_coverage;
      current_slot        <= missed_slot;
      current_view        <= missed_view;
      current_destination <= missed_destination;
      current_count       <= missed_count;
    end else if (!current_valid || finishing) begin
      current_index       <= take_late ? bypass_index : fresh_index;
      current_remaining   <= fresh_coverage;
      current_slot        <= fresh_slot;
      current_view        <= fresh_view;
      current_destination <= fresh_destination;
      current_count       <= fresh_count;
    end else if (dispatch) begin
      current_remaining   <= remaining_after;
    end
  end

  // two fragments a cycle
  // one of pixels 0 and 1 from buffer A and one of pixels 2 and 3 from buffer B
  assign want_a = |current_remaining[1:0];
  assign want_b = |current_remaining[3:2];
  assign upper_a = !current_remaining[0];
  assign upper_b = !current_remaining[2];

  // a quad taken at its table write sends from the head register in the cycle of its second row, and pixels 1
  // and 3 of the last quad written are kept beside the issue stage until the next second row, so that they
  // need no buffer read behind the next quad's write
  assign bypass = bypass_valid && bypass_index == current_index;
  assign held = hold_valid && hold_index == current_index;
  assign direct_a = bypass || held && upper_a;
  assign direct_b = bypass || held && upper_b;
  assign ready_a = want_a && (direct_a || !buffer_taken);
  assign ready_b = want_b && (direct_b || !buffer_taken);

  // lane choice
  // an empty lane goes first, then one with a free fragment register, rotating among equals
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = lane_occupancy[lane] + 2'(sent_lane[lane]);
      lane_empty[lane] = lane_load[lane] == 2'd0;
      lane_room[lane] = lane_load[lane] < 2'd2;
    end
  end

  assign lane_offer = |lane_empty ? lane_empty : lane_room;
  assign lane_offer_above = lane_offer & lane_favoured;
  assign lane_chosen = |lane_offer_above ? lane_offer_above & (~lane_offer_above + 1'b1)
                                         : lane_offer & (~lane_offer + 1'b1);

  assign lane_rest = lane_room & ~lane_chosen;
  assign lane_rest_empty = lane_empty & ~lane_chosen;
  assign lane_second_offer = |lane_rest_empty ? lane_rest_empty : lane_rest;
  assign lane_second_above = lane_second_offer & lane_favoured;
  assign lane_second = |lane_second_above ? lane_second_above & (~lane_second_above + 1'b1)
                                          : lane_second_offer & (~lane_second_offer + 1'b1);

  assign send_a = current_valid && ready_a && |lane_room;
  assign send_b = current_valid && ready_b && (ready_a ? |lane_second : |lane_room);
  assign lane_a = send_a ? lane_chosen : '0;
  assign lane_b = send_b ? (send_a ? lane_second : lane_chosen) : '0;
  assign lane_last = send_b ? lane_b : lane_a;

  assign sent_pixels = {send_b && upper_b, send_b && !upper_b, send_a && upper_a, send_a && !upper_a};
  assign remaining_after = current_remaining & ~sent_pixels;
  assign dispatch = send_a || send_b;
  assign finishing = dispatch && remaining_after == '0;

  always_ff @(posedge clk) begin
    if (rst)           lane_favoured <= '1;
    else if (dispatch) lane_favoured <= ~(lane_last | (lane_last - 1'b1));
  end

  // pixels 1 and 3 of the last quad written
  // a quad written later at the same entry replaces them at the end of its own second row, and until then it
  // can only be current in that cycle, in which the head register is read
  always_ff @(posedge clk) begin
    if (rst)               hold_valid <= 1'b0;
    else if (bypass_valid) hold_valid <= 1'b1;
  end

  mvi_clock_gate u_hold_clock_gate (
    .clk         (clk),
    .enable      (bypass_valid),
    .test_enable (test_enable),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_index  <= bypass_index;
    hold_pixels <= {bypass_pixels[3 * FRAGMENT_WIDTH +: FRAGMENT_WIDTH], bypass_pixels[FRAGMENT_WIDTH +: FRAGMENT_WIDTH]};
  end

  assign hold_a = hold_pixels[0 +: FRAGMENT_WIDTH];
  assign hold_b = hold_pixels[FRAGMENT_WIDTH +: FRAGMENT_WIDTH];

  assign release_valid = finishing;
  assign release_index = current_index;
  assign release_destination = current_destination;

  // the table frees a finished quad at the second edge, and the picked mark is cleared with it
  always_ff @(posedge clk) begin
    if (rst) released_valid <= 1'b0;
    else     released_valid <= finishing;
  end

  always_ff @(posedge clk) begin
    released_index <= current_index;
  end

  assign dispatch_valid = {send_b, send_a};
  assign dispatch_destination = current_destination;

  assign reading = current_valid && |lane_room && (want_a && !direct_a || want_b && !direct_b);
  assign read_a_valid = send_a && !direct_a;
  assign read_a_row = {current_index, upper_a};
  assign read_b_valid = send_b && !direct_b;
  assign read_b_row = {current_index, upper_b};

  // fragment registers beside the buffers
  // i and j arrive from a buffer in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid  <= 1'b0;
      sent_lane   <= '0;
      sent_lane_b <= '0;
    end else begin
      sent_valid  <= dispatch;
      sent_lane   <= lane_a | lane_b;
      sent_lane_b <= lane_b;
    end
  end

  mvi_clock_gate u_sent_clock_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (test_enable),
    .gclk        (sent_clock)
  );

  always_ff @(posedge sent_clock) begin
    sent_direct_a           <= direct_a;
    sent_direct_b           <= direct_b;
    sent_upper_a            <= upper_a;
    sent_upper_b            <= upper_b;
    sent_pixel_a            <= bypass ? bypass_pixels[upper_a * FRAGMENT_WIDTH +: FRAGMENT_WIDTH] : hold_a;
    sent_pixel_b            <= bypass ? bypass_pixels[(2 + upper_b) * FRAGMENT_WIDTH +: FRAGMENT_WIDTH] : hold_b;
    fragment_slot           <= current_slot;
    fragment_view           <= current_view;
    fragment_generation     <= generation[current_slot];
    fragment_destination    <= current_destination;
    fragment_last_component <= current_count - 1'b1;
    fragment_view_select    <= current_view ? dependence[current_slot] : '0;
    fragment_written        <= written[current_slot];
  end

  assign fragment_a = sent_direct_a ? sent_pixel_a : read_data_a;
  assign fragment_b = sent_direct_b ? sent_pixel_b : read_data_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_fragment
    assign fragment_pixel[lane] = sent_lane_b[lane] ? {1'b1, sent_upper_b} : {1'b0, sent_upper_a};
    assign fragment_i[lane] = sent_lane_b[lane] ? fragment_b[31:0] : fragment_a[31:0];
    assign fragment_j[lane] = sent_lane_b[lane] ? fragment_b[63:32] : fragment_a[63:32];
  end

  assign fragment_valid = sent_lane;

  assign check_hit = sent_valid && fragment_slot == check_slot;
  assign idle = !current_valid && !sent_valid;

endmodule
