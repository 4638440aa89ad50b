module mvi_quad_in
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_enable,
  input  logic                                     enable,
  input  logic                                     reading,
  input  logic                                     hold_off,
  output logic                                     input_quiet,
  output logic                                     input_taken,

  input  logic                                     quad_valid,
  output logic                                     quad_ready,
  input  logic [279:0]                             quad_data,

  input  logic [SLOTS-1:0]                         resident,
  input  logic                                     resident_event_valid,
  input  logic [SLOT_WIDTH-1:0]                    resident_event_slot,
  output logic                                     marker_valid,
  output logic [SLOT_WIDTH-1:0]                    marker_slot,
  output logic                                     marker_view,
  output logic                                     error_quad,
  input  logic [SLOT_WIDTH-1:0]                    check_slot,
  output logic                                     check_hit,

  output logic [QUADS-1:0]                         candidate,
  /* verilator lint_off MULTIDRIVEN */
  output logic [QUADS-1:0][SLOT_WIDTH-1:0]         entry_slot,
  output logic [QUADS-1:0]                         entry_view,
  output logic [QUADS-1:0][3:0]                    entry_coverage,
  output logic [QUADS-1:0][DESTINATION_WIDTH-1:0]  entry_destination,
  output logic [QUADS-1:0][3:0]                    entry_count,
  /* verilator lint_on MULTIDRIVEN */
  input  logic                                     release_valid,
  input  logic [QUAD_INDEX_WIDTH-1:0]              release_index,
  input  logic [DESTINATION_WIDTH-1:0]             release_destination,
  input  logic [1:0]                               dispatch_valid,
  input  logic [DESTINATION_WIDTH-1:0]             dispatch_destination,
  input  logic [LANES-1:0]                         left_valid,
  input  logic [LANES-1:0][DESTINATION_WIDTH-1:0]  left_destination,

  input  logic                                     read_a_valid,
  input  logic [7:0]                               read_a_row,
  input  logic                                     read_b_valid,
  input  logic [7:0]                               read_b_row,
  output logic                                     buffer_taken,
  output logic [FRAGMENT_WIDTH-1:0]                read_data_a,
  output logic [FRAGMENT_WIDTH-1:0]                read_data_b,

  output logic                                     fresh_valid,
  output logic [QUAD_INDEX_WIDTH-1:0]              fresh_index,
  output logic [SLOT_WIDTH-1:0]                    fresh_slot,
  output logic                                     fresh_view,
  output logic [3:0]                               fresh_coverage,
  output logic [DESTINATION_WIDTH-1:0]             fresh_destination,
  output logic [3:0]                               fresh_count,
  output logic                                     bypass_valid,
  output logic [QUAD_INDEX_WIDTH-1:0]              bypass_index,
  output logic [4*FRAGMENT_WIDTH-1:0]              bypass_pixels,

  output logic                                     idle
);

  localparam int DESTINATIONS = 1 << DESTINATION_WIDTH;
  // only the fragments of one quad are in flight for a destination
  localparam int FLIGHT_WIDTH = 3;
  localparam int LEAVING_WIDTH = $clog2(LANES + 1);

  function automatic logic [QUAD_INDEX_WIDTH-1:0] lowest_index(logic [QUADS-1:0] entries);
    logic [QUADS-1:0] lowest;
    lowest = entries & (~entries + 1'b1);
    lowest_index = '0;
    for (int index = 0; index < QUADS; index++) begin
      if (lowest[index]) lowest_index |= QUAD_INDEX_WIDTH'(index);
    end
  endfunction

  logic                          take;
  logic                          pop;
  logic                          head_valid;
  logic                          head_free;
  logic                          skid_valid;
  logic                          skid_valid_next;
  logic [2:0]                    low_run;
  logic [279:0]                  skid;
  logic [279:0]                  head;
  logic                          head_clock;
  logic                          skid_clock;
  logic [SLOT_WIDTH-1:0]         lookup_slot;
  logic [DESTINATION_WIDTH-1:0]  lookup_destination;
  logic [3:0]                    coverage;
  logic [DESTINATION_WIDTH-1:0]  destination;
  logic                          second_half;
  logic [QUAD_INDEX_WIDTH-1:0]   write_index;
  logic                          write_pending;
  logic                          buffer_busy;
  logic                          write_deferred;
  logic                          write_due;
  logic [1:0]                    write_waits;
  logic                          allocate;
  logic                          allocate_clock;
  logic                          fresh_ready;
  logic                          skip;
  logic [QUAD_INDEX_WIDTH-1:0]   table_index;
  logic [$clog2(FRAGMENT_ROWS)-1:0] table_row;

  logic [QUADS-1:0]              free;
  logic [QUADS-1:0]              free_rest;
  logic                          free_valid;
  logic [QUAD_INDEX_WIDTH-1:0]   free_index;
  logic [QUAD_INDEX_WIDTH-1:0]   free_lowest_index;
  logic [QUAD_INDEX_WIDTH-1:0]   rest_lowest_index;

  logic [QUADS-1:0]              entry_valid;
  logic [QUADS-1:0]              holds;
  logic                          head_holds;
  logic                          skid_holds;
  logic [QUADS-1:0]              same_slot;
  logic [SLOT_WIDTH-1:0]         compared_slot;
  logic [QUADS-1:0]              entry_ready;
  logic [QUADS-1:0]              entry_in_order;
  logic [QUADS-1:0]              entry_follower_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [QUADS-1:0][QUAD_INDEX_WIDTH-1:0] entry_follower;
  /* verilator lint_on MULTIDRIVEN */

  logic [DESTINATIONS-1:0]       last_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [DESTINATIONS-1:0][QUAD_INDEX_WIDTH-1:0] last_index;
  logic [DESTINATIONS-1:0]       waiting_valid;
  logic [DESTINATIONS-1:0][QUAD_INDEX_WIDTH-1:0] waiting_index;
  /* verilator lint_on MULTIDRIVEN */
  logic [DESTINATIONS-1:0][FLIGHT_WIDTH-1:0]     in_flight;
  logic [DESTINATIONS-1:0][FLIGHT_WIDTH-1:0]     in_flight_next;
  logic [FLIGHT_WIDTH-1:0]       dispatch_count;
  logic [DESTINATIONS-1:0]       last_valid_next;
  logic [DESTINATIONS-1:0]       drained;
  logic [DESTINATIONS-1:0]       settle;
  logic [DESTINATIONS-1:0]       settling;
  logic [QUAD_INDEX_WIDTH-1:0]   settling_index;

  logic                          previous_valid;
  logic [QUAD_INDEX_WIDTH-1:0]   previous;
  logic                          previous_leaving;
  logic                          leaving_valid;
  logic [QUAD_INDEX_WIDTH-1:0]   leaving_index;
  logic [DESTINATION_WIDTH-1:0]  leaving_destination;
  logic                          leaving_followed;
  logic                          leaving_superseded;
  logic [QUAD_INDEX_WIDTH-1:0]   leaving_follower;
  logic                          wait_for_drain;
  logic [DESTINATION_WIDTH-1:0]  chain_destination;
  logic [QUAD_INDEX_WIDTH-1:0]   chain_index;
  logic [QUAD_INDEX_WIDTH-1:0]   chain_previous;
  logic                          chain_link;
  logic                          chain_wait;
  logic                          chain_ready;
  logic                          chain_follow;
  logic                          chain_drain;

  // skid buffer
  // the data registers load whenever they are free, so quad_valid stays off their enables
  assign take = quad_valid && quad_ready;
  assign head_free = !head_valid || pop;
  assign skid_valid_next = !head_free && (skid_valid || take);

  // The issue stage can hold quad_ready low for a table quad, but not past six cycles in a row, which the link
  // promises while the table has a free entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      quad_ready <= 1'b0;
      low_run    <= '0;
    end else begin
      head_valid <= !head_free || skid_valid || take;
      skid_valid <= skid_valid_next;
      quad_ready <= enable && !skid_valid_next && !(hold_off && (quad_ready || low_run < 3'd5));
      low_run    <= quad_ready ? '0 : low_run + 3'(low_run != 3'd7);
    end
  end

  assign input_quiet = !head_valid && !skid_valid && !quad_ready;
  assign input_taken = take;

  mvi_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (test_enable),
    .gclk        (head_clock)
  );

  mvi_clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gclk        (skid_clock)
  );

  // the slot and destination are kept twice, one copy for the table's data inputs and one for the
  // lookups, whose results are needed in the same cycle
  always_ff @(posedge head_clock) begin
    head               <= skid_valid ? skid : quad_data;
    lookup_slot        <= skid_valid ? skid[261:256] : quad_data[261:256];
    lookup_destination <= skid_valid ? skid[272:267] : quad_data[272:267];
  end

  always_ff @(posedge skid_clock) begin
    skid <= quad_data;
  end

  // table write, then the second buffer row in the next cycle
  assign coverage = head[266:263];
  assign destination = head[272:267];

  assign skip = head_valid && !second_half && coverage == '0;
  assign pop = skip || second_half;
  assign buffer_busy = allocate || second_half;

  // Fragment reads of a quad that the issue stage took from the table go ahead of a table write for
  // up to three cycles. The write then goes first, so that quads arriving at the link's rate neither
  // starve the reads nor wait for long.
  assign write_pending = head_valid && !second_half && coverage != '0 && free_valid;
  assign write_deferred = write_pending && reading && !write_due;
  assign allocate = write_pending && !write_deferred;
  assign buffer_taken = second_half || write_pending && write_due;
  assign write_due = write_waits == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      write_waits <= '0;
    end else begin
      second_half <= allocate;
      write_waits <= write_deferred ? write_waits + 1'b1 : '0;
    end
  end

  mvi_clock_gate u_allocate_clock_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (test_enable),
    .gclk        (allocate_clock)
  );

  always_ff @(posedge allocate_clock) begin
    write_index <= free_index;
  end

  // fast path to an idle issue stage
  // a quad that may issue at once is offered in the cycle of its table write, and its first fragment
  // takes i and j from the head while the buffers write the second rows
  assign fresh_ready = resident[lookup_slot];
  assign fresh_valid = allocate && fresh_ready && !wait_for_drain;
  assign fresh_index = free_index;
  assign fresh_slot = head[261:256];
  assign fresh_view = head[262];
  assign fresh_coverage = coverage;
  assign fresh_destination = destination;
  assign fresh_count = head[277:274];

  assign bypass_valid = second_half;
  assign bypass_index = write_index;
  assign bypass_pixels = head[255:0];

  // last-quad marker, at acceptance
  // a covered quad still in the input registers holds its slot through the return check below
  assign marker_valid = take && quad_data[273];
  assign marker_slot = quad_data[261:256];
  assign marker_view = quad_data[262];

  always_ff @(posedge clk) begin
    if (rst) error_quad <= 1'b0;
    else     error_quad <= (allocate || skip) && head[279:278] != 2'b00;
  end

  // fragment buffers
  // pixels 0 and 1 are in A and pixels 2 and 3 in B, at row {quad, pixel[0]}
  assign table_index = second_half ? write_index : free_index;
  assign table_row = {table_index, second_half};

  mvi_sram_256x64 u_buffer_a (
    .clk        (clk),
    .enable     (buffer_busy || read_a_valid),
    .write      (buffer_busy),
    .address    (buffer_busy ? table_row : read_a_row),
    .write_data (second_half ? head[127:64] : head[63:0]),
    .read_data  (read_data_a)
  );

  mvi_sram_256x64 u_buffer_b (
    .clk        (clk),
    .enable     (buffer_busy || read_b_valid),
    .write      (buffer_busy),
    .address    (buffer_busy ? table_row : read_b_row),
    .write_data (second_half ? head[255:192] : head[191:128]),
    .read_data  (read_data_b)
  );

  // free entries
  // the next free entry is found both with and without the one written now, so that the write
  // decides only at the end
  assign free_rest = free & ~(QUADS'(1) << free_index);
  assign free_lowest_index = lowest_index(free);
  assign rest_lowest_index = lowest_index(free_rest);

  always_ff @(posedge clk) begin
    if (rst) begin
      free       <= '1;
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free <= allocate ? free_rest : free;
      if (leaving_valid) free[leaving_index] <= 1'b1;
      free_valid <= allocate ? |free_rest : |free;
      free_index <= allocate ? rest_lowest_index : free_lowest_index;
    end
  end

  // a finished quad leaves in two steps, its follower looked up first and the entry freed next
  always_ff @(posedge clk) begin
    if (rst) leaving_valid <= 1'b0;
    else     leaving_valid <= release_valid;
  end

  always_ff @(posedge clk) begin
    leaving_index       <= release_index;
    leaving_destination <= release_destination;
    leaving_followed    <= entry_follower_valid[release_index];
    leaving_superseded  <= second_half && chain_destination == release_destination && chain_index != release_index;
    leaving_follower    <= entry_follower[release_index];
  end

  // destination order
  // a new quad follows the last live quad with its destination
  assign previous_valid = last_valid[lookup_destination];
  assign previous = last_index[lookup_destination];
  assign previous_leaving = release_valid && release_index == previous || leaving_valid && leaving_index == previous;
  assign wait_for_drain = !drained[lookup_destination];

  // the chain and the new entry's ready and order bits are written in the quad's second cycle from
  // registers, because the lookups leave no time for them in the first
  // a predecessor that leaves meanwhile hands the new quad to the drain wait
  always_ff @(posedge allocate_clock) begin
    chain_destination <= destination;
    chain_index       <= free_index;
    chain_previous    <= previous;
    chain_link        <= previous_valid && !previous_leaving;
    chain_wait        <= wait_for_drain;
    chain_ready       <= fresh_ready;
  end

  assign chain_follow = second_half && chain_link && !(release_valid && release_index == chain_previous)
                     && !(leaving_valid && leaving_index == chain_previous);
  assign chain_drain = second_half && chain_wait && !chain_follow;

  // one waiting quad a cycle is put in order once its destination has drained
  assign dispatch_count = FLIGHT_WIDTH'(dispatch_valid[0]) + FLIGHT_WIDTH'(dispatch_valid[1]);

  for (genvar target = 0; target < DESTINATIONS; target++) begin : drain
    logic [LEAVING_WIDTH-1:0] leaving;

    always_comb begin
      leaving = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        leaving += LEAVING_WIDTH'(left_valid[lane] && left_destination[lane] == DESTINATION_WIDTH'(target));
      end
    end

    assign in_flight_next[target] = in_flight[target]
                                  + (dispatch_destination == DESTINATION_WIDTH'(target) ? dispatch_count : '0)
                                  - FLIGHT_WIDTH'(leaving);

    always_ff @(posedge clk) begin
      if (rst) in_flight[target] <= '0;
      else     in_flight[target] <= in_flight_next[target];
    end

    assign settle[target] = waiting_valid[target] && in_flight[target] == '0;
  end

  assign settling = settle & (~settle + 1'b1);

  always_comb begin
    settling_index = '0;
    for (int target = 0; target < DESTINATIONS; target++) begin
      if (settling[target]) settling_index |= waiting_index[target];
    end
  end

  always_comb begin
    last_valid_next = last_valid;
    // A leaving quad without a follower is the last of its destination, unless another quad of that
    // destination settled in its release cycle, which went to the drain wait and is the last now.
    if (leaving_valid && !leaving_followed && !leaving_superseded) last_valid_next[leaving_destination] = 1'b0;
    if (second_half) last_valid_next[chain_destination] = 1'b1;
  end

  // a destination with no live quad and nothing in flight lets a new quad issue at once
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= '0;
      drained    <= '1;
    end else begin
      last_valid <= last_valid_next;
      for (int target = 0; target < DESTINATIONS; target++) begin
        drained[target] <= !last_valid_next[target] && in_flight_next[target] == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= '0;
    end else begin
      waiting_valid <= waiting_valid & ~settling;
      if (leaving_valid && leaving_followed) waiting_valid[leaving_destination] <= 1'b1;
      if (chain_drain) waiting_valid[chain_destination] <= 1'b1;
    end
  end

  // last and waiting quad of each destination
  for (genvar target = 0; target < DESTINATIONS; target++) begin : destination_order
    logic last_here;
    logic follower_here;
    logic drain_here;
    logic last_clock;
    logic waiting_clock;

    assign last_here = second_half && chain_destination == DESTINATION_WIDTH'(target);
    assign follower_here = leaving_valid && leaving_followed && leaving_destination == DESTINATION_WIDTH'(target);
    assign drain_here = chain_drain && chain_destination == DESTINATION_WIDTH'(target);

    mvi_clock_gate u_last_clock_gate (
      .clk         (clk),
      .enable      (last_here),
      .test_enable (test_enable),
      .gclk        (last_clock)
    );

    mvi_clock_gate u_waiting_clock_gate (
      .clk         (clk),
      .enable      (follower_here || drain_here),
      .test_enable (test_enable),
      .gclk        (waiting_clock)
    );

    always_ff @(posedge last_clock) begin
      last_index[target] <= chain_index;
    end

    always_ff @(posedge waiting_clock) begin
      waiting_index[target] <= drain_here ? chain_index : leaving_follower;
    end
  end

  // quad table
  for (genvar index = 0; index < QUADS; index++) begin : quad_entry
    logic here;
    logic settled;
    logic leaving;
    logic followed;
    logic entry_clock;
    logic follower_clock;

    assign here = allocate && free_index == QUAD_INDEX_WIDTH'(index);
    assign settled = second_half && chain_index == QUAD_INDEX_WIDTH'(index);
    assign leaving = leaving_valid && leaving_index == QUAD_INDEX_WIDTH'(index);
    assign followed = chain_follow && chain_previous == QUAD_INDEX_WIDTH'(index);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[index]          <= 1'b0;
        entry_ready[index]          <= 1'b0;
        entry_in_order[index]       <= 1'b0;
        entry_follower_valid[index] <= 1'b0;
      end else if (here) begin
        entry_valid[index]          <= 1'b1;
        entry_ready[index]          <= 1'b0;
        entry_in_order[index]       <= 1'b0;
        entry_follower_valid[index] <= 1'b0;
      end else begin
        if (leaving) entry_valid[index] <= 1'b0;
        if (resident_event_valid && same_slot[index] || settled && chain_ready) entry_ready[index] <= 1'b1;
        if (settling_index == QUAD_INDEX_WIDTH'(index) && |settling || settled && !chain_wait) entry_in_order[index] <= 1'b1;
        if (followed) entry_follower_valid[index] <= 1'b1;
      end
    end

    mvi_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (here),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    mvi_clock_gate u_follower_clock_gate (
      .clk         (clk),
      .enable      (followed),
      .test_enable (test_enable),
      .gclk        (follower_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_slot[index]        <= head[261:256];
      entry_view[index]        <= head[262];
      entry_coverage[index]    <= coverage;
      entry_destination[index] <= destination;
      entry_count[index]       <= head[277:274];
    end

    always_ff @(posedge follower_clock) begin
      entry_follower[index] <= chain_index;
    end

    assign candidate[index] = entry_valid[index] && entry_ready[index] && entry_in_order[index];
    assign same_slot[index] = entry_slot[index] == compared_slot;
    assign holds[index] = entry_valid[index] && same_slot[index];
  end

  // slot lookup for the return check, over the input registers and the table
  // a residency broadcast borrows the comparators, and the scoreboard then repeats the lookup in the
  // next cycle
  // the hit is registered before the lanes are looked at, which is safe because fragments only move
  // from the input registers toward the lanes
  assign compared_slot = resident_event_valid ? resident_event_slot : check_slot;
  assign head_holds = head_valid && coverage != '0 && head[261:256] == check_slot;
  assign skid_holds = skid_valid && skid[266:263] != '0 && skid[261:256] == check_slot;

  always_ff @(posedge clk) begin
    if (rst) check_hit <= 1'b0;
    else     check_hit <= |holds || head_holds || skid_holds;
  end

  assign idle = !head_valid && entry_valid == '0;

  // a destination never has two quads waiting to drain
  always_ff @(posedge clk) begin
    if (!rst) assert (!(leaving_valid && leaving_followed && waiting_valid[leaving_destination]));
  end

endmodule
