module mvi_lane
  import mvi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,

  input  logic                         fragment_valid,
  input  logic [SLOT_WIDTH-1:0]        fragment_slot,
  input  logic                         fragment_view,
  input  logic                         fragment_generation,
  input  logic [DESTINATION_WIDTH-1:0] fragment_destination,
  input  logic [1:0]                   fragment_pixel,
  input  logic [COMPONENT_WIDTH-1:0]   fragment_last_component,
  input  logic [15:0]                  fragment_view_select,
  input  logic [15:0]                  fragment_written,
  input  logic [31:0]                  fragment_i,
  input  logic [31:0]                  fragment_j,
  output logic [1:0]                   fragment_occupancy,

  output logic                         request_valid,
  output logic [BANKS-1:0]             request_bank,
  output logic [7:0]                   request_row,
  input  logic                         request_grant,

  output logic                         done_valid,
  input  logic [SLOT_WIDTH-1:0]        check_slot,
  output logic                         check_hit,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_WIDTH-1:0]        bank_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                         result_valid,
  output logic [RESULT_WIDTH-1:0]      result_data,
  input  logic                         result_credit,
  output logic                         sent,
  output logic                         left_valid,
  output logic [DESTINATION_WIDTH-1:0] left_destination,

  output logic                         idle,
  output logic                         lost,
  output logic                         error_tag,
  output logic                         error_credit
);

  // a grant reaches the queue FMA_LATENCY + 4 cycles later, and one more entry keeps a lane with
  // credits from ever waiting on the queue
  localparam int QUEUE_DEPTH = FMA_LATENCY + 5;
  localparam int QUEUE_INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int RESERVED_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [15:0]                  written;
    logic [SLOT_WIDTH-1:0]        slot;
    logic                         view;
    logic                         generation;
    logic [DESTINATION_WIDTH-1:0] destination;
    logic [1:0]                   pixel;
    logic [COMPONENT_WIDTH-1:0]   last_component;
    logic [15:0]                  view_select;
    logic [31:0]                  i;
    logic [31:0]                  j;
  } fragment_t;

  typedef struct packed {
    logic                         view_select;
    logic                         written;
    logic                         last;
    logic [COMPONENT_WIDTH-1:0]   component;
    logic [SLOT_WIDTH-1:0]        slot;
    logic                         view;
    logic                         generation;
    logic [DESTINATION_WIDTH-1:0] destination;
    logic [1:0]                   pixel;
    logic [31:0]                  i;
    logic [31:0]                  j;
  } access_t;

  fragment_t                  incoming;
  /* verilator lint_off MULTIDRIVEN */
  fragment_t                  held [2];
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]                 held_valid;
  logic [1:0]                 held_valid_next;
  logic [1:0]                 pending;
  logic [1:0][COMPONENT_WIDTH-1:0] next_component;
  logic [1:0]                 waiting;
  logic [1:0]                 unstarted;
  logic                       older;
  logic                       target;
  logic                       source;
  logic                       source_fresh;
  fragment_t                  source_fragment;
  logic [COMPONENT_WIDTH-1:0] source_component;
  logic [2:0]                 source_bank;
  logic                       load;
  fragment_t                  current;

  logic                       request_pending;
  logic                       request_owner;
  logic [COMPONENT_WIDTH-1:0] request_component;
  logic                       request_last;
  logic                       request_written;
  logic                       space;
  logic                       granted;
  logic                       advance;

  access_t                    access;
  logic                       address_valid;
  access_t                    address_stage;
  logic                       read_valid;
  access_t                    read_stage;
  logic                       operand_valid;
  access_t                    operand;
  logic [109:0]               operand_word;
  logic                       operand_clock;
  logic                       operand_word_clock;
  logic                       tag_match;

  logic                       fma_clock;
  logic                       fma_busy;
  logic                       fma_valid;
  logic [31:0]                fma_result;
  logic [TAG_WIDTH+1:0]       fma_tag;
  logic [RESULT_WIDTH:0]      fma_word;

  /* verilator lint_off MULTIDRIVEN */
  logic [RESULT_WIDTH:0]      queue [QUEUE_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [QUEUE_INDEX_WIDTH-1:0] queue_head;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_tail;
  logic [RESERVED_WIDTH-1:0]  queue_count;
  logic                       queue_empty;
  logic [RESULT_WIDTH:0]      queue_word;
  logic [RESULT_WIDTH:0]      send_word;
  logic                       send;
  logic                       push;
  logic                       pop;
  logic [RESERVED_WIDTH-1:0]  reserved;
  logic [RESERVED_WIDTH-1:0]  reserved_next;
  logic [CREDIT_WIDTH-1:0]    credits;
  logic                       credit_return;
  logic                       credit_overflow;
  logic                       result_clock;

  assign incoming = '{
    written:        fragment_written,
    slot:           fragment_slot,
    view:           fragment_view,
    generation:     fragment_generation,
    destination:    fragment_destination,
    pixel:          fragment_pixel,
    last_component: fragment_last_component,
    view_select:    fragment_view_select,
    i:              fragment_i,
    j:              fragment_j
  };

  // fragment registers
  // A new fragment is written into a free register. Its first read goes ahead of the rest of a running
  // fragment, so that it does not wait behind up to 16 reads, and the older fragment then goes on to its end.
  // The running fragment keeps its order of banks, one cycle late, and so it meets no other lane's reads.
  assign target = held_valid[0];
  assign current = held[request_owner];
  assign request_valid = request_pending && space;
  assign granted = request_valid && request_grant;
  assign advance = !request_pending || granted;

  assign waiting[0] = pending[0] || fragment_valid && !target;
  assign waiting[1] = pending[1] || fragment_valid && target;
  assign unstarted[0] = fragment_valid && !target || pending[0] && next_component[0] == '0;
  assign unstarted[1] = fragment_valid && target || pending[1] && next_component[1] == '0;
  assign source = unstarted[0] ? 1'b0 : unstarted[1] ? 1'b1 : pending[older] ? older : !older;
  assign source_fresh = fragment_valid && target == source;
  assign source_fragment = source_fresh ? incoming : held[source];
  assign source_component = source_fresh ? '0 : next_component[source];
  assign source_bank = source_fragment.slot[2:0] + source_component[2:0];
  assign load = advance && |waiting;

  always_comb begin
    held_valid_next = held_valid;
    if (fragment_valid) held_valid_next[target] = 1'b1;
    if (granted && request_last) held_valid_next[request_owner] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid      <= '0;
      pending         <= '0;
      older           <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      if (fragment_valid) older <= held_valid[!target] ? !target : target;
      if (advance) request_pending <= |waiting;
      for (int entry = 0; entry < 2; entry++) begin
        if (load && source == 1'(entry)) pending[entry] <= source_component != source_fragment.last_component;
        else if (fragment_valid && target == 1'(entry)) pending[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (load && source == 1'(entry)) next_component[entry] <= source_component + 1'b1;
      else if (fragment_valid && target == 1'(entry)) next_component[entry] <= '0;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : held_slice
    logic held_clock;

    mvi_clock_gate u_held_clock_gate (
      .clk         (clk),
      .enable      (fragment_valid && target == 1'(entry)),
      .test_enable (test_enable),
      .gclk        (held_clock)
    );

    // the concatenation makes RTL readers build registers here and not a memory with a write clock per
    // entry, which they cannot map to flops
    always_ff @(posedge held_clock) begin
      {held[entry]} <= incoming;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (load) begin
      request_owner     <= source;
      request_component <= source_component;
      request_bank      <= BANKS'(1) << source_bank;
      request_row       <= {source_fragment.slot, source_component[3], source_fragment.view_select[source_component]};
      request_written   <= source_fragment.written[source_component];
      request_last      <= source_component == source_fragment.last_component;
    end
  end

  assign fragment_occupancy = {1'b0, held_valid[0]} + {1'b0, held_valid[1]};

  // completed fragments and lost requests
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      lost       <= 1'b0;
    end else begin
      done_valid <= granted && request_last;
      lost       <= request_valid && !request_grant;
    end
  end

  // a fragment counts as outstanding until its last read is granted
  assign check_hit = held_valid[0] && held[0].slot == check_slot || held_valid[1] && held[1].slot == check_slot;

  // granted access to bank read
  assign access = '{
    view_select: request_row[0],
    written:     request_written,
    last:        request_last,
    component:   request_component,
    slot:        current.slot,
    view:        current.view,
    generation:  current.generation,
    destination: current.destination,
    pixel:       current.pixel,
    i:           current.i,
    j:           current.j
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      read_valid    <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      address_valid <= granted;
      read_valid    <= address_valid;
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_stage <= access;
    read_stage    <= address_stage;
  end

  // operand registers
  mvi_clock_gate u_operand_clock_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gclk        (operand_clock)
  );

  mvi_clock_gate u_operand_word_clock_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gclk        (operand_word_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= read_stage;
  end

  always_ff @(posedge operand_word_clock) begin
    operand_word <= bank_word[109:0];
  end

  // tag check
  assign tag_match = operand_word[96]
                  && operand_word[97] == operand.generation
                  && operand_word[103:98] == operand.slot
                  && operand_word[107:104] == operand.component
                  && operand_word[108 + operand.view]
                  && (operand.written || operand.view_select);

  always_ff @(posedge clk) begin
    if (rst) error_tag <= 1'b0;
    else     error_tag <= operand_valid && !tag_match;
  end

  // interpolator
  mvi_clock_gate u_fma_clock_gate (
    .clk         (clk),
    .enable      (operand_valid || fma_busy || rst),
    .test_enable (test_enable),
    .gclk        (fma_clock)
  );

  mvi_fma3 #(
    .TAG_WIDTH (TAG_WIDTH + 2)
  ) u_fma (
    .clk       (fma_clock),
    .rst       (rst),
    .in_valid  (operand_valid),
    .base      (operand_word[31:0]),
    .d1        (operand_word[63:32]),
    .d2        (operand_word[95:64]),
    .i         (operand.i),
    .j         (operand.j),
    .in_tag    ({operand.last, !tag_match, operand.destination, operand.pixel, operand.component}),
    .out_valid (fma_valid),
    .result    (fma_result),
    .out_tag   (fma_tag),
    .busy      (fma_busy)
  );

  // queue words carry a flag on the last component of a fragment
  assign fma_word = {fma_tag[TAG_WIDTH+1], fma_tag[TAG_WIDTH-1:0], fma_tag[TAG_WIDTH] ? CANONICAL_NAN : fma_result};

  // output queue, bypassed when empty
  assign queue_empty = queue_count == '0;
  assign send = credits != '0 && (!queue_empty || fma_valid);
  assign pop = send && !queue_empty;
  assign push = fma_valid && !(send && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pop)  queue_head <= queue_head == QUEUE_INDEX_WIDTH'(QUEUE_DEPTH - 1) ? '0 : queue_head + 1'b1;
      if (push) queue_tail <= queue_tail == QUEUE_INDEX_WIDTH'(QUEUE_DEPTH - 1) ? '0 : queue_tail + 1'b1;
      queue_count <= queue_count + RESERVED_WIDTH'(push) - RESERVED_WIDTH'(pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_slice
    logic queue_clock;

    mvi_clock_gate u_queue_clock_gate (
      .clk         (clk),
      .enable      (push && queue_tail == QUEUE_INDEX_WIDTH'(entry)),
      .test_enable (test_enable),
      .gclk        (queue_clock)
    );

    // a concatenation, as for held
    always_ff @(posedge queue_clock) begin
      {queue[entry]} <= fma_word;
    end
  end

  always_comb begin
    queue_word = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_head == QUEUE_INDEX_WIDTH'(index)) queue_word = queue[index];
    end
  end

  assign send_word = queue_empty ? fma_word : queue_word;

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else     result_valid <= send;
  end

  mvi_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (rst || send),
    .test_enable (test_enable),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) result_data <= '0;
    else     result_data <= send_word[RESULT_WIDTH-1:0];
  end

  // copies of the result register for the counters and the destination order, so that the port
  // flops drive only the port
  always_ff @(posedge clk) begin
    if (rst) begin
      sent       <= 1'b0;
      left_valid <= 1'b0;
    end else begin
      sent       <= send;
      left_valid <= send && send_word[RESULT_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    left_destination <= send_word[RESULT_WIDTH-1 -: DESTINATION_WIDTH];
  end

  // results granted and not yet sent
  // room for one more is registered to keep the count off the grant path
  assign reserved_next = reserved + RESERVED_WIDTH'(granted) - RESERVED_WIDTH'(send);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      space    <= 1'b1;
    end else begin
      reserved <= reserved_next;
      space    <= reserved_next != RESERVED_WIDTH'(QUEUE_DEPTH);
    end
  end

  // credits, with the returned pulse registered first
  assign credit_overflow = credit_return && credits == CREDIT_WIDTH'(CREDITS) && !send;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits       <= CREDIT_WIDTH'(CREDITS);
      error_credit  <= 1'b0;
    end else begin
      credit_return <= result_credit;
      credits       <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_return && !credit_overflow);
      error_credit  <= credit_overflow;
    end
  end

  assign idle = held_valid == '0 && reserved == '0 && !result_valid;

  // a fragment never arrives at a full lane, and the queue never overflows
  always_ff @(posedge clk) begin
    if (!rst) assert (!(fragment_valid && held_valid == 2'b11));
    if (!rst) assert (!(push && !pop && queue_count == RESERVED_WIDTH'(QUEUE_DEPTH)));
  end

endmodule
