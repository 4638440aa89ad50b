module mvi_quad_in
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     enable,

  input  logic                                     quad_valid,
  output logic                                     quad_ready,
  input  logic [279:0]                             quad_data,

  input  logic [SLOTS-1:0]                         resident,
  input  logic                                     resident_event_valid,
  input  logic [SLOT_WIDTH-1:0]                    resident_event_slot,
  output logic                                     event_valid,
  output logic [SLOT_WIDTH-1:0]                    event_slot,
  output logic                                     event_view,
  output logic [2:0]                               event_fragments,
  output logic                                     event_last,
  output logic                                     error_quad,

  output logic [QUADS-1:0]                         candidate,
  output logic [QUADS-1:0][SLOT_WIDTH-1:0]         entry_slot,
  output logic [QUADS-1:0]                         entry_view,
  output logic [QUADS-1:0][3:0]                    entry_coverage,
  output logic [QUADS-1:0][DESTINATION_WIDTH-1:0]  entry_destination,
  output logic [QUADS-1:0][3:0]                    entry_count,
  input  logic                                     release_valid,
  input  logic [QUAD_INDEX_WIDTH-1:0]              release_index,
  input  logic                                     dispatch_valid,
  input  logic [DESTINATION_WIDTH-1:0]             dispatch_destination,
  input  logic [4:0]                               dispatch_components,
  input  logic [LANES-1:0]                         result_valid,
  input  logic [LANES-1:0][DESTINATION_WIDTH-1:0]  result_destination,

  input  logic                                     read_valid,
  input  logic                                     read_buffer,
  input  logic [7:0]                               read_row,
  output logic                                     buffer_busy,
  output logic [FRAGMENT_WIDTH-1:0]                read_data_a,
  output logic [FRAGMENT_WIDTH-1:0]                read_data_b,

  output logic                                     idle
);

  localparam int DESTINATIONS = 1 << DESTINATION_WIDTH;
  localparam int FLIGHT_WIDTH = 7;
  localparam int LEAVING_WIDTH = $clog2(LANES + 1);

  logic [279:0]                  entry [2];
  logic                          write_pointer;
  logic                          read_pointer;
  logic [1:0]                    count;
  logic [1:0]                    count_next;
  logic                          take;
  logic                          pop;

  logic [279:0]                  head;
  logic [3:0]                    coverage;
  logic [DESTINATION_WIDTH-1:0]  destination;
  logic                          second_half;
  logic [QUAD_INDEX_WIDTH-1:0]   write_index;
  logic                          allocate;
  logic                          skip;
  logic [QUAD_INDEX_WIDTH-1:0]   table_index;
  logic [$clog2(FRAGMENT_ROWS)-1:0] buffer_row;

  logic [QUADS-1:0]              free;
  logic [QUADS-1:0]              free_after;
  logic [QUADS-1:0]              free_lowest;
  logic                          free_valid;
  logic [QUAD_INDEX_WIDTH-1:0]   free_index;
  logic [QUAD_INDEX_WIDTH-1:0]   free_lowest_index;

  logic [QUADS-1:0]              entry_valid;
  logic [QUADS-1:0]              entry_ready;
  logic [QUADS-1:0]              entry_in_order;
  logic [QUADS-1:0]              entry_follower_valid;
  logic [QUADS-1:0][QUAD_INDEX_WIDTH-1:0] entry_follower;

  logic [DESTINATIONS-1:0]       last_valid;
  logic [DESTINATIONS-1:0][QUAD_INDEX_WIDTH-1:0] last_index;
  logic [DESTINATIONS-1:0]       waiting_valid;
  logic [DESTINATIONS-1:0][QUAD_INDEX_WIDTH-1:0] waiting_index;
  logic [DESTINATIONS-1:0][FLIGHT_WIDTH-1:0]     in_flight;
  logic [DESTINATIONS-1:0]       settle;
  logic [DESTINATIONS-1:0]       settling;
  logic [QUAD_INDEX_WIDTH-1:0]   settling_index;

  logic                          previous_valid;
  logic [QUAD_INDEX_WIDTH-1:0]   previous;
  logic                          previous_leaving;
  logic                          link;
  logic                          wait_for_drain;
  logic [DESTINATION_WIDTH-1:0]  release_destination;

  // skid buffer
  assign take = quad_valid && quad_ready;
  assign count_next = count + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      quad_ready    <= 1'b0;
    end else begin
      if (take) write_pointer <= !write_pointer;
      if (pop)  read_pointer <= !read_pointer;
      count      <= count_next;
      quad_ready <= enable && count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (take) entry[write_pointer] <= quad_data;
  end

  // table write, then the second buffer row in the next cycle
  assign head = entry[read_pointer];
  assign coverage = head[266:263];
  assign destination = head[272:267];

  assign allocate = count != '0 && !second_half && coverage != '0 && free_valid;
  assign skip = count != '0 && !second_half && coverage == '0;
  assign pop = skip || second_half;
  assign buffer_busy = allocate || second_half;

  always_ff @(posedge clk) begin
    if (rst) second_half <= 1'b0;
    else     second_half <= allocate;
  end

  always_ff @(posedge clk) begin
    if (allocate) write_index <= free_index;
  end

  // scoreboard count and marker; a quad without coverage takes no entry
  assign event_valid = allocate || skip;
  assign event_slot = head[261:256];
  assign event_view = head[262];
  assign event_fragments = 3'(coverage[0]) + 3'(coverage[1]) + 3'(coverage[2]) + 3'(coverage[3]);
  assign event_last = head[273];

  always_ff @(posedge clk) begin
    if (rst) error_quad <= 1'b0;
    else     error_quad <= event_valid && head[279:278] != 2'b00;
  end

  // fragment buffers: pixels 0 and 1 in A, 2 and 3 in B, row {quad, pixel[0]}
  assign table_index = second_half ? write_index : free_index;
  assign buffer_row = buffer_busy ? {table_index, second_half} : read_row;

  mvi_sram_256x64 u_buffer_a (
    .clk        (clk),
    .enable     (buffer_busy || read_valid && !read_buffer),
    .write      (buffer_busy),
    .address    (buffer_row),
    .write_data (second_half ? head[127:64] : head[63:0]),
    .read_data  (read_data_a)
  );

  mvi_sram_256x64 u_buffer_b (
    .clk        (clk),
    .enable     (buffer_busy || read_valid && read_buffer),
    .write      (buffer_busy),
    .address    (buffer_row),
    .write_data (second_half ? head[255:192] : head[191:128]),
    .read_data  (read_data_b)
  );

  // free entries; a release shows in the next allocation but one
  always_comb begin
    free_after = free;
    if (allocate) free_after[free_index] = 1'b0;
  end

  assign free_lowest = free_after & (~free_after + 1'b1);

  always_comb begin
    free_lowest_index = '0;
    for (int index = 0; index < QUADS; index++) begin
      if (free_lowest[index]) free_lowest_index |= QUAD_INDEX_WIDTH'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free       <= '1;
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free <= free_after;
      if (release_valid) free[release_index] <= 1'b1;
      free_valid <= |free_after;
      free_index <= free_lowest_index;
    end
  end

  // destination order: the new quad follows the last live quad with its destination
  assign previous_valid = last_valid[destination];
  assign previous = last_index[destination];
  assign previous_leaving = release_valid && release_index == previous;
  assign link = previous_valid && !previous_leaving;
  assign wait_for_drain = previous_valid || in_flight[destination] != '0;
  assign release_destination = entry_destination[release_index];

  // one waiting quad a cycle is put in order once its destination has drained
  for (genvar target = 0; target < DESTINATIONS; target++) begin : drain
    logic [LEAVING_WIDTH-1:0] leaving;

    always_comb begin
      leaving = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        leaving += LEAVING_WIDTH'(result_valid[lane] && result_destination[lane] == DESTINATION_WIDTH'(target));
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        in_flight[target] <= '0;
      else
        in_flight[target] <= in_flight[target]
                           + (dispatch_valid && dispatch_destination == DESTINATION_WIDTH'(target)
                              ? FLIGHT_WIDTH'(dispatch_components) : '0)
                           - FLIGHT_WIDTH'(leaving);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid    <= '0;
      waiting_valid <= '0;
    end else begin
      waiting_valid <= waiting_valid & ~settling;
      if (release_valid) begin
        if (entry_follower_valid[release_index]) begin
          waiting_valid[release_destination] <= 1'b1;
        end
        if (last_index[release_destination] == release_index) begin
          last_valid[release_destination] <= 1'b0;
        end
      end
      if (allocate) begin
        last_valid[destination] <= 1'b1;
        if (!link && wait_for_drain) waiting_valid[destination] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid && entry_follower_valid[release_index]) begin
      waiting_index[release_destination] <= entry_follower[release_index];
    end
    if (allocate) begin
      last_index[destination] <= free_index;
      if (!link && wait_for_drain) waiting_index[destination] <= free_index;
    end
  end

  // quad table
  for (genvar index = 0; index < QUADS; index++) begin : quad_entry
    logic here;
    logic leaving;
    logic followed;

    assign here = allocate && free_index == QUAD_INDEX_WIDTH'(index);
    assign leaving = release_valid && release_index == QUAD_INDEX_WIDTH'(index);
    assign followed = allocate && link && previous == QUAD_INDEX_WIDTH'(index);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[index]          <= 1'b0;
        entry_ready[index]          <= 1'b0;
        entry_in_order[index]       <= 1'b0;
        entry_follower_valid[index] <= 1'b0;
      end else if (here) begin
        entry_valid[index]          <= 1'b1;
        entry_ready[index]          <= resident[head[261:256]];
        entry_in_order[index]       <= !wait_for_drain;
        entry_follower_valid[index] <= 1'b0;
      end else begin
        if (leaving) entry_valid[index] <= 1'b0;
        if (resident_event_valid && entry_slot[index] == resident_event_slot) entry_ready[index] <= 1'b1;
        if (settling_index == QUAD_INDEX_WIDTH'(index) && |settling) entry_in_order[index] <= 1'b1;
        if (followed) entry_follower_valid[index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (here) begin
        entry_slot[index]        <= head[261:256];
        entry_view[index]        <= head[262];
        entry_coverage[index]    <= coverage;
        entry_destination[index] <= destination;
        entry_count[index]       <= head[277:274];
      end
      if (followed) entry_follower[index] <= free_index;
    end

    assign candidate[index] = entry_valid[index] && entry_ready[index] && entry_in_order[index];
  end

  assign idle = count == '0 && entry_valid == '0;

  // a destination never has two quads waiting to drain
  always_ff @(posedge clk) begin
    if (!rst) assert (!(release_valid && entry_follower_valid[release_index] && waiting_valid[release_destination]));
  end

endmodule
