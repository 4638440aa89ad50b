`timescale 1ns/1ps

module ports_only_tb;

  localparam int LANES = 4;
  localparam int CREDITS = 8;
  localparam int SLOTS = 64;
  localparam int DESTINATIONS = 64;
  localparam int QUADS = 128;
  localparam int SCRUB_CYCLES = 256;
  localparam int MAX_PLANES = 4096;
  localparam int MAX_QUADS = 4096;
  localparam int MAX_RESULTS = 65536;
  localparam int STALL_LIMIT = 8000;
  localparam int RETURN_BOUND = 512;
  // the plane link holds at most three planes (two input registers and the write request), and each
  // write is granted within LANES + 1 cycles of its request
  localparam int PLANE_WRITE_BOUND = 3 * (LANES + 1);
  localparam int FIRST_RESULT_BOUND = 18;
  localparam int RANDOM_SEED = 3;
  localparam int RANDOM_QUADS = 1000;
  localparam int APB_WAIT_LIMIT = 24;
  localparam int ORDER_LOG = 256;
  localparam real PCLK_HALF_NS = 2.5;
  localparam real RESET_NS = 20.0;
  localparam real HOLD_NS = 0.05;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h018;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] ID_VALUE = 32'h4D56_0000 + LANES;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic plane_valid;
  wire plane_ready;
  logic [109:0] plane_data;
  logic quad_valid;
  wire quad_ready;
  logic [279:0] quad_data;
  wire [LANES-1:0] res_valid;
  wire [44*LANES-1:0] res_data;
  logic [LANES-1:0] res_credit;
  wire slot_credit_valid;
  wire [5:0] slot_credit_id;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  mvi dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .plane_valid(plane_valid),
    .plane_ready(plane_ready),
    .plane_data(plane_data),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .slot_credit_valid(slot_credit_valid),
    .slot_credit_id(slot_credit_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run settings
  string test_name;
  real period_ns;
  real pclk_phase_ns;
  real limit_us;
  int ready_low_max;
  int first_result_max;
  int seed;
  int quad_target;
  int unsigned random_state;
  int unsigned credit_random_state;
  int fail_count;
  int fail_shown;
  string abort_reason;
  event abort_event;

  // program: planes and quads in link order, each link presenting entries below its release index
  logic [109:0] plane_mem [MAX_PLANES];
  int plane_accept_edge [MAX_PLANES];
  int plane_total;
  int plane_next;
  int plane_release;
  logic plane_presenting;

  logic [279:0] quad_mem [MAX_QUADS];
  int expect_base [MAX_QUADS];
  int accept_edge [MAX_QUADS];
  int quad_use [MAX_QUADS];
  int remaining [MAX_QUADS];
  logic [63:0] received [MAX_QUADS];
  int first_pixel_edge [MAX_QUADS][4];
  logic quiet_at_accept [MAX_QUADS];
  int plane_edge_at_accept [MAX_QUADS];
  int gap_before [MAX_QUADS];
  int next_same [MAX_QUADS];
  int quad_total;
  int quad_next;
  int quad_release;
  logic quad_presenting;

  logic [43:0] expect_mem [MAX_RESULTS];
  int expect_total;

  // plane values of each slot's current primitive in program order, for the expected results
  int plane_base [SLOTS][16][2];
  int plane_d1 [SLOTS][16][2];
  int plane_d2 [SLOTS][16][2];
  logic [15:0] plane_have [SLOTS][2];

  // core domain
  int edge_count;
  int reset_low_edges;
  int release_edge;
  logic core_armed;
  int dest_head [DESTINATIONS];
  int dest_tail [DESTINATIONS];
  int outstanding;
  int results_seen;
  int stall_edges;
  int lane_owed [LANES];
  logic [LANES-1:0] credit_held;
  int credit_interval;
  int credit_turn;
  int credit_delay_max;
  int credit_wait [LANES];

  // slot return, for the current primitive of each slot
  int slot_use [SLOTS];
  int slot_plane_edge [SLOTS];
  int slot_quad_edge [SLOTS][2];
  int slot_due [SLOTS];
  int slot_result_edge [SLOTS];
  logic slot_overdue [SLOTS];
  int slot_credits [SLOTS];
  int slot_credit_edge [SLOTS];
  int slot_credit_ready [SLOTS];
  int return_gap_max;
  int return_gap_slot;
  int returns_measured;

  // quad_ready while the quad table has room
  logic ready_watch;
  int ready_low_run;
  int ready_low_longest;
  int ready_watched;
  int ready_watch_first;

  // results of each channel in the order they arrive, for the lane order check
  logic order_watch;
  int order_quad [LANES][ORDER_LOG];
  int order_pixel [LANES][ORDER_LOG];
  int order_edge [LANES][ORDER_LOG];
  int order_count [LANES];
  int order_logged;
  int order_fragments;
  int order_later_most;

  // apb
  logic [31:0] apb_data;
  logic apb_error;
  logic apb_done;
  logic apb_hung;
  string apb_context;
  int apb_waits;
  realtime apb_done_time;
  realtime apb_setup_time;
  int apb_count;
  int resets_done;

  // loop bounds held in variables, so the simulator does not unroll these loops at every call
  int slot_count = SLOTS;
  int pixel_count = 4;
  int lane_count = LANES;

  // helpers

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned next_random();
    return xorshift(random_state);
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash = 32'd2166136261;
    for (int k = 0; k < text.len(); k++) hash = (hash ^ 32'(text[k])) * 32'd16777619;
    return hash;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % range);
  endfunction

  // the credit delays draw from a sequence of their own, so the stimulus does not shift with the block's timing
  function automatic int credit_pick(int range);
    return int'(xorshift(credit_random_state) % range);
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic int quad_components(logic [279:0] quad);
    return quad[277:274] == 4'd0 ? 16 : int'(quad[277:274]);
  endfunction

  function automatic int quad_results(logic [279:0] quad);
    return popcount4(quad[266:263]) * quad_components(quad);
  endfunction

  // exact for integers below 2^24 in magnitude
  function automatic logic [31:0] int_to_float(int value);
    logic sign;
    int unsigned magnitude;
    int exponent;
    if (value == 0) return 32'h0;
    sign = value < 0;
    magnitude = sign ? -value : value;
    exponent = 150;
    while (magnitude < 32'h0080_0000) begin
      magnitude = magnitude << 1;
      exponent--;
    end
    return {sign, exponent[7:0], magnitude[22:0]};
  endfunction

  task automatic fail(string what);
    fail_count++;
    if (fail_count <= fail_shown) $display("FAIL [%0t] %s", $realtime, what);
  endtask

  task automatic abort_run(string why);
    abort_reason = why;
    ->abort_event;
  endtask

  initial begin
    @(abort_event);
    fail(abort_reason);
    $display("state: edge %0d, planes %0d/%0d, quads %0d/%0d, results %0d, %0d outstanding",
             edge_count, plane_next, plane_total, quad_next, quad_total, results_seen, outstanding);
    $display("BENCH FAIL %0d checks failed, run stopped: %s", fail_count, abort_reason);
    $fatal(1, "BENCH FAIL");
  end

  // program

  // pixel p has i = p + 1 + offset and j = 2 * p + 1, so that every sum is an exact integer
  task automatic add_plane(int slot, int component, logic [1:0] mask, logic first, logic last, int base, int d1,
                           int d2);
    queue_plane(slot, component, mask, first, last, base, d1, d2);
    note_plane(slot, component, mask, first, base, d1, d2);
  endtask

  task automatic queue_plane(int slot, int component, logic [1:0] mask, logic first, logic last, int base, int d1,
                             int d2);
    logic [109:0] plane;
    plane = '0;
    plane[31:0] = int_to_float(base);
    plane[63:32] = int_to_float(d1);
    plane[95:64] = int_to_float(d2);
    plane[101:96] = slot[5:0];
    plane[105:102] = component[3:0];
    plane[107:106] = mask;
    plane[108] = first;
    plane[109] = last;
    plane_mem[plane_total] = plane;
    plane_accept_edge[plane_total] = -1;
    plane_total++;
  endtask

  // plane values of the slot's current primitive, which the quads added after this call use
  task automatic note_plane(int slot, int component, logic [1:0] mask, logic first, int base, int d1, int d2);
    if (first) begin
      plane_have[slot][0] = '0;
      plane_have[slot][1] = '0;
    end
    for (int view = 0; view < 2; view++) begin
      if (!mask[view]) continue;
      plane_have[slot][view][component] = 1'b1;
      plane_base[slot][component][view] = base;
      plane_d1[slot][component][view] = d1;
      plane_d2[slot][component][view] = d2;
    end
  endtask

  // components 0 to count - 1 of slot, all with mask 11
  task automatic add_primitive(int slot, int count, int seed);
    for (int component = 0; component < count; component++)
      add_plane(slot, component, 2'b11, component == 0, component == count - 1, seed + 3 * component, component + 1,
                2 - component);
  endtask

  task automatic add_quad(int slot, int view, logic [3:0] coverage, int dest, logic last, int count, int offset);
    logic [279:0] quad;
    int components;
    int value;
    quad = '0;
    for (int pixel = 0; pixel < pixel_count; pixel++) begin
      quad[64*pixel +: 32] = int_to_float(pixel + 1 + offset);
      quad[64*pixel+32 +: 32] = int_to_float(2 * pixel + 1);
    end
    quad[261:256] = slot[5:0];
    quad[262] = view[0];
    quad[266:263] = coverage;
    quad[272:267] = dest[5:0];
    quad[273] = last;
    quad[277:274] = count[3:0];
    quad_mem[quad_total] = quad;
    expect_base[quad_total] = expect_total;
    accept_edge[quad_total] = -1;
    quad_total++;
    components = count == 0 ? 16 : count;
    for (int pixel = 0; pixel < pixel_count; pixel++) begin
      if (!coverage[pixel]) continue;
      for (int component = 0; component < components; component++) begin
        if (plane_have[slot][view][component]) begin
          value = plane_base[slot][component][view] + (pixel + 1 + offset) * plane_d1[slot][component][view]
                  + (2 * pixel + 1) * plane_d2[slot][component][view];
          expect_mem[expect_total] = {dest[5:0], pixel[1:0], component[3:0], int_to_float(value)};
        end else begin
          expect_mem[expect_total] = {dest[5:0], pixel[1:0], component[3:0], CANONICAL_NAN};
        end
        expect_total++;
      end
    end
  endtask

  // core domain, one call per rising clk edge

  always @(posedge clk) core_edge();

  task automatic core_edge();
    edge_count++;
    if (rst_n !== 1'b1) begin
      core_reset_edge();
      return;
    end
    if (reset_low_edges > 0) begin
      release_edge = edge_count;
      reset_low_edges = 0;
    end
    if (!core_armed) return;
    if ($isunknown({plane_ready, quad_ready, res_valid, slot_credit_valid}))
      fail($sformatf("control output unknown: plane_ready %b quad_ready %b res_valid %b slot_credit_valid %b",
                     plane_ready, quad_ready, res_valid, slot_credit_valid));
    take_slot_credit();
    take_results();
    give_credits();
    watch_ready();
    drive_planes();
    drive_quads();
    watch_returns();
    watch_progress();
  endtask

  // setup and the rasterizer are reset with the core
  task automatic core_reset_edge();
    reset_low_edges++;
    if (reset_low_edges >= 2) core_armed = 1'b1;
    plane_valid <= 1'b0;
    quad_valid <= 1'b0;
    res_credit <= '0;
    plane_presenting = 1'b0;
    quad_presenting = 1'b0;
    plane_next = plane_total;
    plane_release = plane_total;
    quad_next = quad_total;
    quad_release = quad_total;
    clear_core_state();
  endtask

  task automatic clear_core_state();
    for (int slot = 0; slot < slot_count; slot++) begin
      slot_plane_edge[slot] = -1;
      slot_quad_edge[slot][0] = -1;
      slot_quad_edge[slot][1] = -1;
      slot_due[slot] = 0;
      slot_result_edge[slot] = -1;
      slot_overdue[slot] = 1'b0;
    end
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      dest_head[dest] = -1;
      dest_tail[dest] = -1;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_owed[lane] = 0;
      credit_wait[lane] = 0;
    end
    outstanding = 0;
    stall_edges = 0;
  endtask

  // the latest of the conditions of a return, as seen at the ports
  function automatic int slot_ready_edge(int slot);
    int ready;
    ready = slot_plane_edge[slot] + PLANE_WRITE_BOUND;
    if (slot_quad_edge[slot][0] > ready) ready = slot_quad_edge[slot][0];
    if (slot_quad_edge[slot][1] > ready) ready = slot_quad_edge[slot][1];
    if (slot_result_edge[slot] > ready) ready = slot_result_edge[slot];
    return ready;
  endfunction

  function automatic logic slot_ready(int slot);
    return slot_plane_edge[slot] >= 0 && slot_quad_edge[slot][0] >= 0 && slot_quad_edge[slot][1] >= 0 &&
           slot_due[slot] == 0;
  endfunction

  task automatic take_slot_credit();
    int slot;
    int gap;
    if (slot_credit_valid !== 1'b1) return;
    if ($isunknown(slot_credit_id)) begin
      fail("slot_credit_id unknown");
      return;
    end
    slot = slot_credit_id;
    stall_edges = 0;
    if (slot_plane_edge[slot] < 0 || slot_quad_edge[slot][0] < 0 || slot_quad_edge[slot][1] < 0) begin
      fail($sformatf("slot credit for slot %0d before its last plane and both last quads were accepted (edges %0d, %0d, %0d)",
                     slot, slot_plane_edge[slot], slot_quad_edge[slot][0], slot_quad_edge[slot][1]));
    end else if (slot_due[slot] == 0) begin
      // a credit ahead of the slot's last results is within the bound by definition
      slot_credit_ready[slot] = slot_ready_edge(slot);
      gap = edge_count - slot_credit_ready[slot];
      returns_measured++;
      if (gap > return_gap_max) begin
        return_gap_max = gap;
        return_gap_slot = slot;
      end
      if (gap > RETURN_BOUND)
        fail($sformatf("slot %0d returned at edge %0d, %0d cycles after the latest of its conditions (last plane %0d + %0d, last quads %0d and %0d, last result %0d)",
                       slot, edge_count, gap, slot_plane_edge[slot], PLANE_WRITE_BOUND, slot_quad_edge[slot][0],
                       slot_quad_edge[slot][1], slot_result_edge[slot]));
    end else begin
      slot_credit_ready[slot] = -1;
    end
    slot_credits[slot]++;
    slot_credit_edge[slot] = edge_count;
    slot_use[slot]++;
    slot_plane_edge[slot] = -1;
    slot_quad_edge[slot][0] = -1;
    slot_quad_edge[slot][1] = -1;
    slot_due[slot] = 0;
    slot_result_edge[slot] = -1;
    slot_overdue[slot] = 1'b0;
  endtask

  // a slot whose conditions hold and that has no credit within the bound
  task automatic watch_returns();
    int ready;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_overdue[slot] || !slot_ready(slot)) continue;
      ready = slot_ready_edge(slot);
      if (edge_count - ready > RETURN_BOUND) begin
        slot_overdue[slot] = 1'b1;
        fail($sformatf("slot %0d: no slot credit within %0d cycles of edge %0d, the latest of its conditions (last plane %0d + %0d, last quads %0d and %0d, last result %0d)",
                       slot, RETURN_BOUND, ready, slot_plane_edge[slot], PLANE_WRITE_BOUND, slot_quad_edge[slot][0],
                       slot_quad_edge[slot][1], slot_result_edge[slot]));
      end
    end
  endtask

  task automatic take_results();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (res_valid[lane] !== 1'b1) continue;
      stall_edges = 0;
      lane_owed[lane]++;
      if (lane_owed[lane] > CREDITS) fail($sformatf("res_valid[%0d] with no credit left", lane));
      results_seen++;
      check_result(lane, res_data[44*lane +: 44]);
    end
  endtask

  // each result belongs to the oldest quad of its destination that still expects results
  task automatic check_result(int lane, logic [43:0] word);
    logic [5:0] dest;
    logic [1:0] pixel;
    logic [3:0] component;
    logic [3:0] coverage;
    int quad;
    int slot;
    int index;
    if ($isunknown(word)) begin
      fail($sformatf("lane %0d result unknown: %h", lane, word));
      return;
    end
    {dest, pixel, component} = word[43:32];
    quad = dest_head[dest];
    if (quad < 0) begin
      fail($sformatf("lane %0d result %h: no quad of destination %0d expects a result", lane, word, dest));
      return;
    end
    coverage = quad_mem[quad][266:263];
    if (!coverage[pixel] || int'(component) >= quad_components(quad_mem[quad]) || received[quad][16*pixel+component]) begin
      fail($sformatf("lane %0d result %h is not expected from quad %0d of destination %0d (coverage %b, %0d components)",
                     lane, word, quad, dest, coverage, quad_components(quad_mem[quad])));
      return;
    end
    index = expect_base[quad] + popcount4(coverage & ((4'b1 << pixel) - 4'b1)) * quad_components(quad_mem[quad])
            + component;
    if (expect_mem[index] !== word)
      fail($sformatf("lane %0d quad %0d pixel %0d component %0d: value %h, expected %h", lane, quad, pixel, component,
                     word[31:0], expect_mem[index][31:0]));
    received[quad][16*pixel+component] = 1'b1;
    if (first_pixel_edge[quad][pixel] < 0) first_pixel_edge[quad][pixel] = edge_count;
    if (order_watch) log_order(lane, quad, pixel);
    outstanding--;
    remaining[quad]--;
    slot = quad_mem[quad][261:256];
    if (quad_use[quad] == slot_use[slot]) begin
      slot_due[slot]--;
      slot_result_edge[slot] = edge_count;
    end
    if (remaining[quad] == 0) begin
      dest_head[dest] = next_same[quad];
      if (dest_head[dest] < 0) dest_tail[dest] = -1;
    end
  endtask

  // each credit comes back one cycle after its result, unless its channel is held or the returns are paced
  task automatic give_credits();
    logic [LANES-1:0] give;
    int lane;
    give = '0;
    if (credit_interval > 0) begin
      // paced returns, taking the channels in turn
      if (edge_count % credit_interval == 0) begin
        for (int step = 0; step < lane_count; step++) begin
          lane = (credit_turn + step) % lane_count;
          if (credit_held[lane] || lane_owed[lane] == 0) continue;
          give[lane] = 1'b1;
          lane_owed[lane]--;
          credit_turn = lane + 1;
          break;
        end
      end
    end else if (credit_delay_max > 0) begin
      // each credit at once or after a random wait of up to credit_delay_max cycles
      for (lane = 0; lane < lane_count; lane++) begin
        if (credit_held[lane] || lane_owed[lane] == 0) continue;
        if (credit_wait[lane] > 0) begin
          credit_wait[lane]--;
          continue;
        end
        give[lane] = 1'b1;
        lane_owed[lane]--;
        credit_wait[lane] = credit_pick(2) == 0 ? 0 : 1 + credit_pick(credit_delay_max);
      end
    end else begin
      for (lane = 0; lane < lane_count; lane++) begin
        if (credit_held[lane] || lane_owed[lane] == 0) continue;
        give[lane] = 1'b1;
        lane_owed[lane]--;
      end
    end
    res_credit <= give;
  endtask

  task automatic drive_planes();
    logic [109:0] plane;
    int slot;
    if (plane_presenting && plane_ready === 1'b1) begin
      plane = plane_mem[plane_next];
      slot = plane[101:96];
      plane_accept_edge[plane_next] = edge_count;
      if (plane[109]) slot_plane_edge[slot] = edge_count;
      plane_next++;
      plane_presenting = 1'b0;
      stall_edges = 0;
    end
    if (!plane_presenting && plane_next < plane_total && plane_next < plane_release) plane_presenting = 1'b1;
    plane_valid <= plane_presenting;
    if (plane_presenting) plane_data <= plane_mem[plane_next];
  endtask

  task automatic drive_quads();
    if (quad_presenting && quad_ready === 1'b1) begin
      accept_quad(quad_next);
      quad_next++;
      quad_presenting = 1'b0;
      stall_edges = 0;
    end
    if (!quad_presenting && quad_next < quad_total && quad_next < quad_release) quad_presenting = 1'b1;
    quad_valid <= quad_presenting;
    if (quad_presenting) quad_data <= quad_mem[quad_next];
  endtask

  task automatic accept_quad(int quad);
    logic [279:0] entry;
    int dest;
    int slot;
    entry = quad_mem[quad];
    dest = entry[272:267];
    slot = entry[261:256];
    accept_edge[quad] = edge_count;
    quad_use[quad] = slot_use[slot];
    quiet_at_accept[quad] = outstanding == 0;
    plane_edge_at_accept[quad] = slot_plane_edge[slot];
    remaining[quad] = quad_results(entry);
    received[quad] = '0;
    for (int pixel = 0; pixel < pixel_count; pixel++) first_pixel_edge[quad][pixel] = -1;
    next_same[quad] = -1;
    if (entry[273]) slot_quad_edge[slot][entry[262]] = edge_count;
    if (remaining[quad] == 0) return;
    outstanding += remaining[quad];
    slot_due[slot] += remaining[quad];
    if (dest_tail[dest] >= 0) next_same[dest_tail[dest]] = quad;
    else dest_head[dest] = quad;
    dest_tail[dest] = quad;
  endtask


  // consecutive cycles with a quad offered and quad_ready low, while fewer quads than the table holds were
  // accepted since the block last drained, so that the table has a free entry
  task automatic watch_ready();
    if (!ready_watch || !quad_presenting || quad_next - ready_watch_first >= QUADS) begin
      ready_low_run = 0;
      return;
    end
    ready_watched++;
    if (quad_ready === 1'b0) ready_low_run++;
    else ready_low_run = 0;
    if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
  endtask

  task automatic watch_progress();
    if (credit_held != '0 || (outstanding == 0 && !plane_presenting && !quad_presenting)) begin
      stall_edges = 0;
      return;
    end
    stall_edges++;
    if (stall_edges > STALL_LIMIT) abort_run($sformatf("no transfer, result or slot credit for %0d cycles", STALL_LIMIT));
  endtask

  // apb

  // Every call starts HOLD_NS after a pclk edge, and the drives stay HOLD_NS after the edges, so they never meet
  // the edge that samples them. A gap of 0 opens the transfer back to back, with its setup phase in the cycle
  // after the edge that completed the previous one.
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] wdata, int gap);
    int waited;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_data = '0;
    apb_waits = -1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (gap) begin
      @(posedge pclk);
      #(HOLD_NS);
    end

    // setup phase
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_setup_time = $realtime - HOLD_NS;
    @(posedge pclk);
    #(HOLD_NS);

    // access phase
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        apb_data = apb_prdata;
        apb_error = apb_pslverr;
        apb_done = 1'b1;
        apb_done_time = $realtime;
        apb_waits = waited;
        if ((apb_pslverr === 1'b1 || write) && apb_prdata !== 32'h0)
          fail($sformatf("%s: %s of 0x%03h ended with PSLVERR %b and read data 0x%08h, not 0", apb_context,
                         write ? "write" : "read", address, apb_pslverr, apb_prdata));
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        apb_hung = 1'b1;
        fail($sformatf("%s: %s of 0x%03h has apb_pready low after %0d cycles of the access phase", apb_context,
                       write ? "write" : "read", address, APB_WAIT_LIMIT));
        break;
      end
    end
    #(HOLD_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // a transfer with both resets high: exactly three wait states at rest and four back to back
  task automatic apb_expect(logic write, logic [11:0] address, logic [31:0] data, int gap, string what);
    int waits;
    if (apb_hung) return;
    apb_context = what;
    apb_transfer(write, address, write ? data : 32'h0, gap);
    if (apb_hung) return;
    apb_count++;
    waits = gap == 0 ? 4 : 3;
    if (apb_error !== 1'b0)
      fail($sformatf("%s: %s of 0x%03h ended with PSLVERR", what, write ? "write" : "read", address));
    else if (!write && apb_data !== data)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, apb_data, data));
    if (apb_waits != waits)
      fail($sformatf("%s: %0d wait states, expected %0d %s", what, apb_waits, waits,
                     gap == 0 ? "back to back" : "at rest"));
  endtask

  // sequences

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_scrub();
    int waited;
    @(negedge clk);
    while (rst_n !== 1'b1 || edge_count - release_edge < SCRUB_CYCLES) @(negedge clk);
    waited = 0;
    while (plane_ready !== 1'b1 && waited < 4 * SCRUB_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (plane_ready !== 1'b1) abort_run("plane_ready did not rise after the scrub");
  endtask

  task automatic release_all();
    plane_release = plane_total;
    quad_release = quad_total;
  endtask

  function automatic logic links_done();
    return plane_next == plane_total && quad_next == quad_total && !plane_presenting && !quad_presenting;
  endfunction

  // every entry accepted, every result in and every credit back, within a bound
  task automatic wait_drained(string what, int limit);
    int waited;
    waited = 0;
    while (!(links_done() && outstanding == 0 && lane_owed[0] == 0 && lane_owed[1] == 0 && lane_owed[2] == 0 &&
             lane_owed[3] == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: traffic not drained after %0d cycles (planes %0d/%0d, quads %0d/%0d, %0d results missing)",
                     what, limit, plane_next, plane_total, quad_next, quad_total, outstanding));
  endtask

  task automatic wait_credit(int slot, int count, string what);
    int waited;
    waited = 0;
    while (slot_credits[slot] < count && waited < 4 * RETURN_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (slot_credits[slot] < count)
      fail($sformatf("%s: slot %0d returned %0d times, expected %0d", what, slot, slot_credits[slot], count));
  endtask

  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(negedge clk);
  endtask

  // slot return while the last quad of the slot waits behind a full table

  task automatic test_slot_return();
    localparam int SLOT_A = 4;
    localparam int SLOT_B = 24;
    localparam int SLOT_C = 46;
    int c_last;
    int waited;
    int ready;
    int reopened;

    // C resident and its view 0 last quad, then A loading, with A's last plane and B's plane held back
    add_plane(SLOT_C, 0, 2'b11, 1'b1, 1'b1, 46, 1, 2);
    add_plane(SLOT_A, 0, 2'b11, 1'b1, 1'b0, 4, 2, 1);
    add_plane(SLOT_A, 1, 2'b11, 1'b0, 1'b1, 5, 1, 1);
    add_plane(SLOT_B, 0, 2'b11, 1'b1, 1'b1, 24, 3, 1);
    add_quad(SLOT_C, 0, 4'b0000, 0, 1'b1, 1, 0);
    plane_release = 2;
    quad_release = quad_total;
    while (plane_next < plane_release || quad_next < quad_total) @(negedge clk);

    // 128 quads of A fill the table, a covered last quad of the free slot B waits for an entry, and C's view 1
    // last quad is accepted behind it
    for (int quad = 0; quad < QUADS; quad++) add_quad(SLOT_A, 0, 4'b1111, quad % DESTINATIONS, 1'b0, 1, quad % 7);
    add_quad(SLOT_B, 0, 4'b1111, 63, 1'b1, 1, 3);
    c_last = quad_total;
    add_quad(SLOT_C, 1, 4'b0000, 0, 1'b1, 1, 0);
    quad_release = quad_total;
    waited = 0;
    while (quad_next <= c_last && waited < 4 * QUADS * 4) begin
      @(negedge clk);
      waited++;
    end
    if (quad_next <= c_last) begin
      abort_run("slot_return: C's view 1 last quad was not accepted");
      wait_clk(1);
    end
    wait_clk(2);
    $display("slot_return: %0d quads accepted, C's view 1 last quad at edge %0d, quad_ready %b two cycles later",
             quad_next, accept_edge[c_last], quad_ready);

    // setup holds A's last plane until it has seen C's credit
    ready = slot_ready_edge(SLOT_C);
    while (slot_credits[SLOT_C] == 0 && edge_count <= ready + RETURN_BOUND + 1) @(negedge clk);
    if (slot_credits[SLOT_C] > 0)
      $display("slot_return: slot %0d returned at edge %0d, %0d cycles after its view 1 last quad", SLOT_C,
               slot_credit_edge[SLOT_C], slot_credit_edge[SLOT_C] - accept_edge[c_last]);
    else
      $display("slot_return: no credit for slot %0d by edge %0d, so A's last plane is sent without it", SLOT_C,
               edge_count);

    // then the rest of A and B, and everything must drain
    add_quad(SLOT_A, 0, 4'b0000, 0, 1'b1, 1, 0);
    add_quad(SLOT_A, 1, 4'b0000, 0, 1'b1, 1, 0);
    add_quad(SLOT_B, 1, 4'b0000, 0, 1'b1, 1, 0);
    reopened = edge_count;
    release_all();
    wait_drained("slot_return", 8000);
    reopened = quad_next == quad_total ? accept_edge[quad_total - 1] - reopened : -1;
    wait_credit(SLOT_A, 1, "slot_return");
    wait_credit(SLOT_B, 1, "slot_return");
    wait_credit(SLOT_C, 1, "slot_return");
    $display("slot_return: all %0d quads accepted %0d cycles after A's last plane was released, %0d results of %0d, slot credits A %0d B %0d C %0d",
             quad_next, reopened, results_seen, expect_total, slot_credits[SLOT_A], slot_credits[SLOT_B],
             slot_credits[SLOT_C]);
    if (results_seen != expect_total) fail($sformatf("slot_return: %0d results of %0d", results_seen, expect_total));
  endtask

  // first results of a quad followed by more quads at the link's rate

  task automatic load_resident(int slot, int seed);
    add_primitive(slot, 16, seed);
    plane_release = plane_total;
    while (plane_next < plane_total) @(negedge clk);
    wait_clk(64);
    wait_drained("load", 2000);
  endtask

  task automatic test_fragment_reads();
    localparam int SLOT = 63;
    localparam int STREAM = 100;
    int first;
    int latency;
    int worst;
    int checked;
    string text;
    logic [3:0] coverage;

    worst = 0;
    checked = 0;
    for (int after = 0; after <= 11; after++) begin
      load_resident(SLOT, 10 * after);

      // Q1, then the further full quads with destinations of their own, and a view 1 last quad without coverage
      first = quad_total;
      add_quad(SLOT, 0, 4'b1111, 0, after == 0, 0, 0);
      for (int later = 1; later <= after; later++) add_quad(SLOT, 0, 4'b1111, later, later == after, 0, later);
      add_quad(SLOT, 1, 4'b0000, 0, 1'b1, 0, 0);
      quad_release = quad_total;
      wait_drained($sformatf("fragment_reads, %0d quads after Q1", after), 4000);
      wait_credit(SLOT, after + 1, "fragment_reads");

      // Q1, and a later quad only when every earlier result had left at its acceptance
      text = "";
      for (int quad = first; quad < first + 1 + after; quad++) begin
        if (quad != first && !quiet_at_accept[quad]) continue;
        for (int pixel = 0; pixel < pixel_count; pixel++) begin
          latency = first_pixel_edge[quad][pixel] - accept_edge[quad];
          checked++;
          if (latency > worst) worst = latency;
          if (first_pixel_edge[quad][pixel] < 0 || latency > first_result_max)
            fail($sformatf("fragment_reads: %0d more quads, Q%0d pixel %0d gave its first result %0d cycles after its acceptance, above %0d",
                           after, quad - first + 1, pixel, latency, first_result_max));
        end
      end
      for (int pixel = 0; pixel < pixel_count; pixel++)
        text = {text, $sformatf(" t+%0d", first_pixel_edge[first][pixel] - accept_edge[first])};
      $display("fragment_reads: %0d more quads, accepted at t to t+%0d, first results of Q1's pixels at%s", after,
               accept_edge[quad_total - 1] - accept_edge[first], text);
    end
    $display("fragment_reads: %0d fragments checked, first result at most %0d cycles after acceptance", checked, worst);

    // a stream at the link's full rate, with a mix of coverage and component counts, shorter than the table so
    // that a quad_ready low is never a full table
    load_resident(SLOT, 700);
    for (int quad = 0; quad < STREAM; quad++) begin
      coverage = 4'(1 + pick(15));
      if (pick(2) == 0) coverage = 4'b1111;
      add_quad(SLOT, 0, coverage, quad % DESTINATIONS, quad == STREAM - 1, 1 + pick(4), quad % 5);
    end
    add_quad(SLOT, 1, 4'b0000, 0, 1'b1, 1, 0);
    ready_watch_first = quad_next;
    ready_watch = 1'b1;
    quad_release = quad_total;
    while (quad_next < quad_total) @(negedge clk);
    ready_watch = 1'b0;
    wait_drained("fragment_reads stream", 20000);
    wait_credit(SLOT, 13, "fragment_reads stream");
    $display("fragment_reads: stream of %0d quads, %0d cycles offered, longest run of quad_ready low with a free table entry %0d cycles",
             STREAM, ready_watched, ready_low_longest);
    $display("QUAD_READY_LOW_MAX %0d", ready_low_longest);
    if (ready_low_longest > ready_low_max)
      fail($sformatf("quad_ready stayed low for %0d cycles with a free quad table entry, above %0d", ready_low_longest,
                     ready_low_max));
    if (results_seen != expect_total) fail($sformatf("fragment_reads: %0d results of %0d", results_seen, expect_total));
  endtask

  // first results of a quad accepted one to four cycles after another, on slots whose reads share no bank

  task automatic read_conflicts(string what, output logic [31:0] value);
    apb_context = what;
    @(posedge pclk);
    #(HOLD_NS);
    apb_transfer(1'b0, ADDR_CONFLICTS, 32'h0, 1);
    value = apb_data;
    if (!apb_done || apb_error !== 1'b0) begin
      fail($sformatf("%s: the read of CONFLICTS ended with PSLVERR %b (done %b)", what, apb_error, apb_done));
      value = 'x;
    end
  endtask

  task automatic check_conflicts(string what, logic [31:0] earlier);
    logic [31:0] after;
    read_conflicts(what, after);
    if (after !== earlier)
      fail($sformatf("%s: CONFLICTS went from %0d to %0d, so a read lost arbitration and the case does not meet the conditions of the rule",
                     what, earlier, after));
    else
      $display("%s: CONFLICTS %0d before and after", what, after);
  endtask

  // edges of the first results of a quad's covered pixels relative to t, each checked against its own acceptance
  task automatic check_first_results(string what, string name, int quad, int t, inout int worst, inout string text);
    logic [3:0] coverage;
    int latency;
    coverage = quad_mem[quad][266:263];
    if (text != "") text = {text, ", "};
    text = {text, $sformatf("%s accepted at t+%0d, first results at", name, accept_edge[quad] - t)};
    for (int pixel = 0; pixel < pixel_count; pixel++) begin
      if (!coverage[pixel]) continue;
      latency = first_pixel_edge[quad][pixel] - accept_edge[quad];
      if (first_pixel_edge[quad][pixel] < 0) text = {text, " none"};
      else text = {text, $sformatf(" t+%0d", first_pixel_edge[quad][pixel] - t)};
      if (latency > worst) worst = latency;
      if (first_pixel_edge[quad][pixel] < 0 || latency > first_result_max)
        fail($sformatf("%s: %s pixel %0d gave its first result %0d cycles after its acceptance, above %0d", what, name,
                       pixel, latency, first_result_max));
    end
  endtask

  // both slots resident and the block idle, then the quads of the case, then the view 1 last quads
  task automatic following_case(int gap, logic [3:0] coverage, int seed, inout int worst);
    localparam int SLOT_A = 29;
    localparam int SLOT_B = 49;
    localparam int DEST_A = 58;
    localparam int DEST_B = 50;
    string what;
    string text;
    int quad_a;
    int quad_b;
    int t;
    int waited;
    int credits_a;
    int credits_b;
    logic [31:0] conflicts;

    what = $sformatf("following_quads, B %0d cycles after A, coverage %b", gap, coverage);
    if (gap == 1) what = $sformatf("following_quads, B 1 cycle after A, coverage %b", coverage);
    credits_a = slot_credits[SLOT_A];
    credits_b = slot_credits[SLOT_B];
    load_resident(SLOT_A, seed);
    load_resident(SLOT_B, seed + 50);
    read_conflicts(what, conflicts);

    // A at edge t, and B released so that it is offered from edge t + gap - 1
    quad_a = quad_total;
    add_quad(SLOT_A, 0, 4'b1111, DEST_A, 1'b1, 1, gap);
    quad_b = quad_total;
    add_quad(SLOT_B, 0, coverage, DEST_B, 1'b1, 2, gap + 1);
    quad_release = gap == 1 ? quad_total : quad_b;
    waited = 0;
    while (accept_edge[quad_a] < 0 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    t = accept_edge[quad_a];
    wait_edge(t + gap - 2);
    quad_release = quad_total;
    wait_drained(what, 2000);
    if (accept_edge[quad_a] < 0 || accept_edge[quad_b] - accept_edge[quad_a] != gap)
      fail($sformatf("%s: B accepted %0d cycles after A, so the case is not met", what,
                     accept_edge[quad_b] - accept_edge[quad_a]));
    check_conflicts(what, conflicts);

    text = "";
    check_first_results(what, "A", quad_a, t, worst, text);
    check_first_results(what, "B", quad_b, t, worst, text);
    $display("%s: %s", what, text);

    add_quad(SLOT_A, 1, 4'b0000, DEST_A, 1'b1, 1, 0);
    add_quad(SLOT_B, 1, 4'b0000, DEST_B, 1'b1, 2, 0);
    release_all();
    wait_drained(what, 2000);
    wait_credit(SLOT_A, credits_a + 1, what);
    wait_credit(SLOT_B, credits_b + 1, what);
  endtask

  task automatic test_following_quads();
    localparam int SLOT_A = 29;
    localparam int SLOT_B = 49;
    localparam int STREAM = 32;
    logic [3:0] coverage_a [4] = '{4'b1111, 4'b0111, 4'b1111, 4'b1001};
    logic [3:0] coverage_b [4] = '{4'b1100, 4'b1111, 4'b0011, 4'b1110};
    string what;
    string text;
    int worst;
    int first;
    int t;
    int credits_a;
    int credits_b;
    logic [31:0] conflicts;

    worst = 0;
    for (int gap = 1; gap <= 4; gap++) following_case(gap, 4'b1100, 10 * gap, worst);
    for (int gap = 1; gap <= 4; gap++) following_case(gap, 4'b1111, 10 * gap + 5, worst);

    // a stream at the link's full rate, alternating the two kinds of quad, each with a destination of its own,
    // and the last quads only at its end so that both slots stay resident
    what = "following_quads, stream";
    credits_a = slot_credits[SLOT_A];
    credits_b = slot_credits[SLOT_B];
    load_resident(SLOT_A, 300);
    load_resident(SLOT_B, 350);
    read_conflicts(what, conflicts);
    first = quad_total;
    for (int quad = 0; quad < STREAM; quad++) begin
      if (quad % 2 == 0) add_quad(SLOT_A, 0, coverage_a[(quad / 2) % 4], quad, 1'b0, 1, quad % 5);
      else add_quad(SLOT_B, 0, coverage_b[(quad / 2) % 4], quad, 1'b0, 2, quad % 5);
    end
    add_quad(SLOT_A, 0, 4'b0000, STREAM, 1'b1, 1, 0);
    add_quad(SLOT_B, 0, 4'b0000, STREAM + 1, 1'b1, 2, 0);
    add_quad(SLOT_A, 1, 4'b0000, STREAM + 2, 1'b1, 1, 0);
    add_quad(SLOT_B, 1, 4'b0000, STREAM + 3, 1'b1, 2, 0);
    release_all();
    wait_drained(what, 4000);
    check_conflicts(what, conflicts);
    t = accept_edge[first];
    for (int quad = first; quad < first + STREAM; quad++) begin
      text = "";
      check_first_results(what, $sformatf("Q%0d (slot %0d, coverage %b, count %0d)", quad - first + 1,
                                          quad_mem[quad][261:256], quad_mem[quad][266:263],
                                          quad_components(quad_mem[quad])), quad, t, worst, text);
      $display("%s: %s", what, text);
    end
    $display("%s: %0d quads accepted at t to t+%0d", what, STREAM, accept_edge[first + STREAM - 1] - t);
    wait_credit(SLOT_A, credits_a + 1, what);
    wait_credit(SLOT_B, credits_b + 1, what);

    $display("FIRST_RESULT_MAX %0d", worst);
    if (results_seen != expect_total) fail($sformatf("following_quads: %0d results of %0d", results_seen, expect_total));
  endtask

  // order of the fragments of one lane at its channel

  task automatic log_order(int lane, int quad, int pixel);
    if (order_count[lane] == ORDER_LOG) begin
      abort_run($sformatf("lane order: more than %0d results on channel %0d in one case", ORDER_LOG, lane));
      return;
    end
    order_quad[lane][order_count[lane]] = quad;
    order_pixel[lane][order_count[lane]] = pixel;
    order_edge[lane][order_count[lane]] = edge_count;
    order_count[lane]++;
    order_logged++;
  endtask

  function automatic string order_name(int quad, int first_quad);
    case (quad - first_quad)
      0: return "A1";
      1: return "A2";
      2: return "Z";
      default: return $sformatf("quad %0d", quad);
    endcase
  endfunction

  // the results on a channel as runs of one quad, such as "A1 x2 A2 x3 Z A2 x13 Z x2"
  function automatic string order_runs(int lane, int first_quad);
    string text;
    int run;
    text = "";
    run = 0;
    for (int k = 0; k < order_count[lane]; k++) begin
      run++;
      if (k + 1 < order_count[lane] && order_quad[lane][k + 1] == order_quad[lane][k]) continue;
      if (text != "") text = {text, " "};
      text = {text, order_name(order_quad[lane][k], first_quad)};
      if (run > 1) text = {text, $sformatf(" x%0d", run)};
      run = 0;
    end
    return text;
  endfunction

  // Between the first and the last result of a fragment, a channel may carry at most one result of a quad
  // accepted later. The logs of the case are cleared.
  task automatic check_order(string what, int first_quad);
    int quad;
    int pixel;
    int last;
    int later;
    logic seen;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int first = 0; first < order_count[lane]; first++) begin
        quad = order_quad[lane][first];
        pixel = order_pixel[lane][first];
        seen = 1'b0;
        for (int k = 0; k < first; k++) if (order_quad[lane][k] == quad && order_pixel[lane][k] == pixel) seen = 1'b1;
        if (seen) continue;
        last = first;
        for (int k = first + 1; k < order_count[lane]; k++)
          if (order_quad[lane][k] == quad && order_pixel[lane][k] == pixel) last = k;
        later = 0;
        for (int k = first + 1; k < last; k++)
          if (accept_edge[order_quad[lane][k]] > accept_edge[quad]) later++;
        order_fragments++;
        if (later > order_later_most) order_later_most = later;
        if (later > 1)
          fail($sformatf("%s: channel %0d carried %0d results of later quads between the first result of %s pixel %0d at edge %0d and its last at edge %0d",
                         what, lane, later, order_name(quad, first_quad), pixel, order_edge[lane][first],
                         order_edge[lane][last]));
      end
      order_count[lane] = 0;
    end
  endtask

  // A1 and A2 cover every pixel and take both fragment registers of every lane, A1 with two components and A2
  // with 16. A1's fragments end, and Z, one pixel with two or three components, arrives while A2 runs. Z's first
  // request goes ahead of A2's rest, and A2 must then run to its end before Z goes on.
  task automatic lane_case(int gap, int pixel, int count, int seed, output int channel, output logic met);
    localparam int SLOT = 17;
    localparam int DEST_A1 = 40;
    localparam int DEST_A2 = 41;
    localparam int DEST_Z = 42;
    string what;
    int quad_a1;
    int quad_z;
    int t;
    int waited;
    int credits;
    int first_z;
    logic before_z;
    logic after_z;

    what = $sformatf("lane_order, Z %0d after A2, pixel %0d, count %0d", gap, pixel, count);
    credits = slot_credits[SLOT];
    load_resident(SLOT, seed);

    // A1 and A2 at the link's rate from edge t, and Z released so that it is accepted at t + 1 + gap
    quad_a1 = quad_total;
    add_quad(SLOT, 0, 4'b1111, DEST_A1, 1'b0, 2, gap);
    add_quad(SLOT, 0, 4'b1111, DEST_A2, 1'b0, 0, gap + 1);
    quad_z = quad_total;
    add_quad(SLOT, 0, 4'b0001 << pixel, DEST_Z, 1'b1, count, gap + 2);
    quad_release = quad_z;
    waited = 0;
    while (accept_edge[quad_a1] < 0 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    t = accept_edge[quad_a1];
    wait_edge(t + gap - 1);
    quad_release = quad_total;
    wait_drained(what, 2000);

    // Z's channel carries A2's results on both sides of Z's first result
    channel = -1;
    for (int lane = 0; lane < lane_count; lane++)
      for (int k = 0; k < order_count[lane]; k++) if (order_quad[lane][k] == quad_z) channel = lane;
    before_z = 1'b0;
    after_z = 1'b0;
    if (channel >= 0) begin
      first_z = -1;
      for (int k = 0; k < order_count[channel]; k++) begin
        if (order_quad[channel][k] == quad_z && first_z < 0) first_z = k;
        if (order_quad[channel][k] == quad_a1 + 1) begin
          if (first_z < 0) before_z = 1'b1;
          else after_z = 1'b1;
        end
      end
    end
    met = t >= 0 && accept_edge[quad_a1 + 1] == t + 1 && accept_edge[quad_z] == t + 1 + gap && before_z && after_z;
    if (!met)
      fail($sformatf("%s: A2 accepted at t+%0d, Z at t+%0d on channel %0d, A2's results before and after Z's first %b%b, so the case is not met",
                     what, accept_edge[quad_a1 + 1] - t, accept_edge[quad_z] - t, channel, before_z, after_z));
    if (channel >= 0) $display("%s: Z on channel %0d, which carried %s", what, channel, order_runs(channel, quad_a1));
    check_order(what, quad_a1);

    add_quad(SLOT, 1, 4'b0000, DEST_Z, 1'b1, 1, 0);
    release_all();
    wait_drained(what, 2000);
    wait_credit(SLOT, credits + 1, what);
  endtask

  task automatic test_lane_order();
    int channel;
    int cases;
    int unmet;
    logic met;
    logic [LANES-1:0] reached;
    cases = 0;
    unmet = 0;
    reached = '0;
    order_watch = 1'b1;
    for (int gap = 4; gap <= 12; gap++) begin
      for (int pixel = 0; pixel < pixel_count; pixel++) begin
        lane_case(gap, pixel, 2 + cases % 2, 10 * cases, channel, met);
        cases++;
        if (!met) unmet++;
        if (channel >= 0) reached[channel] = 1'b1;
      end
    end
    order_watch = 1'b0;
    $display("lane_order: %0d cases, %0d not met, Z on channels %b, %0d fragments checked, the most results of later quads within one fragment %0d",
             cases, unmet, reached, order_fragments, order_later_most);
    $display("LANE_ORDER_LATER_MAX %0d", order_later_most);
    if (reached != '1) fail($sformatf("lane_order: Z reached channels %b only", reached));
    if (order_logged != results_seen)
      fail($sformatf("lane_order: %0d results logged for the order check of %0d", order_logged, results_seen));
    if (results_seen != expect_total) fail($sformatf("lane_order: %0d results of %0d", results_seen, expect_total));
  endtask

  // return checks that meet residency broadcasts

  // The return check visits the candidate slots in ascending order, one every four cycles. A credit seen at
  // edge E ends a check whose table lookup was in the cycle ending at E - 3, and the next check's lookup is in
  // the cycle ending at E + 1. A plane accepted at edge P into an idle plane link with no read in its bank
  // broadcasts residency in the cycle ending at P + 3. These figures aim the broadcasts only, and the checks
  // hold for any timing.
  task automatic test_return_check();
    localparam int SLOT_K = 0;
    localparam int SLOT_T = 15;
    localparam int SLOT_B1 = 62;
    localparam int SLOT_B2 = 63;
    int others;
    int first_return;
    int aim [2];
    int broadcast [2];
    int t_plane;
    int sent;
    int delivered;

    // channel 0 holds its credits, and two quads of K leave lane 0 with a fragment that it cannot finish
    credit_held = 4'b0001;
    add_primitive(SLOT_K, 16, 7);
    add_quad(SLOT_K, 0, 4'b1111, 0, 1'b0, 0, 0);
    add_quad(SLOT_K, 0, 4'b1111, 1, 1'b1, 0, 1);
    add_quad(SLOT_K, 1, 4'b0000, 0, 1'b1, 0, 0);
    release_all();
    wait_clk(200);
    sent = 0;
    for (int quad = 0; quad < 2; quad++) sent += quad_results(quad_mem[quad]) - remaining[quad];
    $display("return_check: the two covered quads of slot 0 gave %0d of %0d results with channel 0 held, %0d credits owed to it", sent,
             quad_results(quad_mem[0]) + quad_results(quad_mem[1]), lane_owed[0]);
    if (sent != 2 * 64 - 24 || lane_owed[0] != CREDITS)
      fail("return_check: lane 0 does not hold an unfinished fragment, so the stimulus does not reach its case");

    // every other slot but T and the two broadcasting slots resident, with a last quad held behind destination 0
    others = 1;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot inside {SLOT_K, SLOT_T, SLOT_B1, SLOT_B2}) continue;
      add_plane(slot, 0, 2'b11, 1'b1, 1'b1, 5 * slot, 1, 3);
      others++;
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot inside {SLOT_K, SLOT_T, SLOT_B1, SLOT_B2}) continue;
      add_quad(slot, 0, 4'b0001, 0, 1'b1, 1, slot % 5);
      add_quad(slot, 1, 4'b0000, 0, 1'b1, 1, 0);
    end

    // T's first primitive, returned on its own, gives the phase of the check
    add_plane(SLOT_T, 0, 2'b11, 1'b1, 1'b1, 15, 2, 1);
    add_quad(SLOT_T, 0, 4'b0001, 2, 1'b1, 1, 0);
    add_quad(SLOT_T, 1, 4'b0000, 2, 1'b1, 1, 0);
    release_all();
    wait_credit(SLOT_T, 1, "return_check, slot 15's first primitive");
    if (slot_credits[SLOT_T] == 0) begin
      abort_run("return_check: slot 15 was not returned");
      wait_clk(1);
    end

    // T's second primitive is returned after the other candidates, and a plane of B1 and of B2 broadcasts
    // residency in the lookup of T's first two checks
    first_return = slot_credit_edge[SLOT_T];
    aim[0] = first_return + 1 + 4 * others;
    aim[1] = aim[0] + 4 * (others + 1);
    t_plane = plane_total;
    add_plane(SLOT_T, 0, 2'b11, 1'b1, 1'b1, 115, 1, 1);
    add_quad(SLOT_T, 0, 4'b0001, 3, 1'b1, 1, 1);
    add_quad(SLOT_T, 1, 4'b0000, 3, 1'b1, 1, 0);
    add_plane(SLOT_B1, 0, 2'b11, 1'b1, 1'b1, 62, 1, 1);
    add_plane(SLOT_B2, 0, 2'b11, 1'b1, 1'b1, 63, 1, 1);
    plane_release = t_plane + 1;
    quad_release = quad_total;
    for (int shot = 0; shot < 2; shot++) begin
      if (edge_count > aim[shot] - 5) fail($sformatf("return_check: broadcast %0d aimed at edge %0d is too late", shot,
                                                     aim[shot]));
      wait_edge(aim[shot] - 5);
      plane_release = t_plane + 2 + shot;
    end
    wait_credit(SLOT_T, 2, "return_check, slot 15's second primitive");
    while (plane_next < plane_total) @(negedge clk);
    for (int shot = 0; shot < 2; shot++) broadcast[shot] = plane_accept_edge[t_plane + 1 + shot] + 3;
    $display("return_check: %0d other candidates, slot 15 first returned at edge %0d, broadcasts aimed at lookups ending at %0d and %0d, planes give %0d and %0d",
             others, first_return, aim[0], aim[1], broadcast[0], broadcast[1]);
    $display("return_check: slot 15's second primitive met the last of its conditions at edge %0d and was returned at edge %0d",
             slot_credit_ready[SLOT_T], slot_credit_edge[SLOT_T]);

    // channel 0 gets its credits back, the held quads drain, and B1 and B2 get their last quads
    wait_clk(200);
    credit_held = '0;
    add_quad(SLOT_B1, 0, 4'b0000, 0, 1'b1, 1, 0);
    add_quad(SLOT_B1, 1, 4'b0000, 0, 1'b1, 1, 0);
    add_quad(SLOT_B2, 0, 4'b0000, 0, 1'b1, 1, 0);
    add_quad(SLOT_B2, 1, 4'b0000, 0, 1'b1, 1, 0);
    release_all();
    wait_drained("return_check", 20000);
    for (int slot = 0; slot < slot_count; slot++) wait_credit(slot, slot == SLOT_T ? 2 : 1, "return_check");
    delivered = 0;
    for (int slot = 0; slot < slot_count; slot++) delivered += slot_credits[slot];
    $display("return_check: %0d slot credits, %0d results of %0d", delivered, results_seen, expect_total);
    if (results_seen != expect_total) fail($sformatf("return_check: %0d results of %0d", results_seen, expect_total));
  endtask

  // apb transfers back to back and one cycle apart, then a core reset in each cycle of a back-to-back write

  task automatic apb_sequence(string what);
    apb_expect(1'b0, ADDR_CTRL, 32'h1, 1, {what, ", CTRL"});
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 0, {what, ", ID"});
    apb_expect(1'b1, ADDR_CTRL, 32'h1, 0, {what, ", write of CTRL = 1"});
    apb_expect(1'b0, ADDR_STATUS, STATUS_IDLE, 0, {what, ", STATUS"});
    apb_expect(1'b0, ADDR_ERROR, 32'h0, 1, {what, ", ERROR"});
  endtask

  task automatic test_apb_back_to_back();
    int end_edge;
    int waits_seen;
    realtime fall_time;

    // a quad with a reserved bit and no coverage sets ERROR.QUAD
    add_quad(0, 0, 4'b0000, 0, 1'b0, 1, 0);
    quad_mem[quad_total - 1][278] = 1'b1;
    quad_release = quad_total;
    while (quad_next < quad_total) @(negedge clk);
    wait_clk(16);

    @(posedge pclk);
    #(HOLD_NS);
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1, "ID at rest");
    apb_expect(1'b0, ADDR_STATUS, STATUS_IDLE, 0, "STATUS back to back");
    apb_expect(1'b0, ADDR_ERROR, 32'h4, 0, "ERROR with QUAD set, back to back");
    apb_expect(1'b1, ADDR_ERROR, 32'h4, 0, "write of 1 to ERROR.QUAD back to back");
    apb_expect(1'b0, ADDR_ERROR, 32'h0, 0, "ERROR after the clear, back to back");
    apb_expect(1'b1, ADDR_CTRL, 32'h0, 0, "write of CTRL = 0 back to back");
    if (!apb_hung && quad_ready !== 1'b0)
      fail($sformatf("quad_ready is %b when the write of CTRL = 0 completes", quad_ready));
    apb_expect(1'b0, ADDR_CTRL, 32'h0, 0, "CTRL back to back");
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1, "ID one cycle apart");
    apb_expect(1'b0, ADDR_STATUS, STATUS_IDLE, 1, "STATUS one cycle apart");
    apb_expect(1'b1, ADDR_CTRL, 32'h1, 1, "write of CTRL = 1 one cycle apart");
    apb_expect(1'b0, ADDR_CTRL, 32'h1, 1, "CTRL one cycle apart");
    apb_expect(1'b1, ADDR_ERROR, 32'hF, 1, "write of ERROR one cycle apart");
    apb_expect(1'b0, ADDR_ERROR, 32'h0, 1, "ERROR one cycle apart");
    wait_clk(8);
    if (quad_ready !== 1'b1) fail($sformatf("quad_ready is %b after the write of CTRL = 1", quad_ready));

    // rst_n falls in the middle of cycle k of a write of CTRL = 0 opened back to back, k = 0 being its setup
    // phase, and the write must never be served
    for (int k = 0; k <= 5 && !apb_hung; k++) begin
      apb_expect(1'b0, ADDR_ID, ID_VALUE, 1, $sformatf("reset in cycle %0d, ID before", k));
      if (apb_hung) break;
      apb_context = $sformatf("reset in cycle %0d, write of CTRL = 0", k);
      fork
        apb_transfer(1'b1, ADDR_CTRL, 32'h0, 0);
        begin
          #(k * 2.0 * PCLK_HALF_NS + PCLK_HALF_NS - HOLD_NS);
          fall_time = $realtime;
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
          resets_done++;
        end
      join
      if (apb_hung) break;

      // the first pclk edge after the fall counts as 1
      end_edge = int'((apb_done_time - fall_time) / (2.0 * PCLK_HALF_NS) + 0.5);
      waits_seen = apb_waits;
      $display("apb_back_to_back: rst_n fell %0.2f ns into cycle %0d of the write, which ended at pclk edge %0d after the fall with %0d wait states and PSLVERR %b",
               fall_time - apb_setup_time - k * 2.0 * PCLK_HALF_NS, k, end_edge, waits_seen, apb_error);
      if (k == 0 && (apb_error !== 1'b1 || waits_seen != 0))
        fail($sformatf("%s: ended with PSLVERR %b and %0d wait states, not PSLVERR without a wait state",
                       apb_context, apb_error, waits_seen));
      if (k > 0 && end_edge > 2)
        fail($sformatf("%s: the waiting write ended at pclk edge %0d after the fall of rst_n, not by edge 2",
                       apb_context, end_edge));

      // the write was not served after the reset, and later transfers are normal
      wait (rst_n === 1'b1);
      wait_scrub();
      wait_clk(8);
      if (quad_ready !== 1'b1)
        fail($sformatf("reset in cycle %0d: quad_ready is %b after the core reset, CTRL.ENABLE is not 1", k, quad_ready));
      @(posedge pclk);
      #(HOLD_NS);
      apb_sequence($sformatf("after the reset in cycle %0d", k));
    end
    $display("apb_back_to_back: %0d transfers with their exact wait states, %0d resets", apb_count, resets_done);
    if (apb_count != 13 + 6 * 6)
      fail($sformatf("apb_back_to_back: %0d transfers completed normally, expected %0d", apb_count, 13 + 6 * 6));
  endtask

  // random traffic on a few destinations

  // Primitives of four components start on free slots of a pool, up to ACTIVE at a time. Each sends quads of
  // both views in random order and then its two last quads. Its planes go before, with or after its first
  // quads, so that many quads wait in the table for their slot and become ready together.
  task automatic test_random_traffic();
    localparam int POOL = 12;
    localparam int ACTIVE = 6;
    localparam int COMPONENTS = 4;
    localparam int DESTINATION_COUNT = 8;
    localparam int DESTINATION_STEP = 9;
    localparam int VIEW_QUADS = 24;
    localparam int PLANE_DELAY = 256;
    int slots [POOL];
    logic busy [POOL];
    int started [POOL];
    int quads_left [POOL][2];
    logic last_sent [POOL][2];
    int planes_due [POOL];
    int quads_from [POOL];
    int planes_after [POOL];
    int sent_quads [POOL];
    int eligible [POOL];
    int eligible_count;
    int sending;
    int appended;
    int primitives;
    int first;
    int index;
    int slot;
    int view;
    int quad;
    int gap;
    int base;
    int d1;
    int d2;
    int dest;
    int count;
    int offset;
    logic last;
    logic [3:0] coverage;
    logic done;
    int held;
    int writing;
    int resident;
    int held_most;
    int held_by [int];
    int key;
    int latency;
    int longest;
    int longest_quad;
    int longest_pixel;
    int credits;

    random_state = text_hash($sformatf("random_traffic %0d", seed)) | 32'h1;
    credit_random_state = text_hash($sformatf("random_traffic credits %0d", seed)) | 32'h1;
    credit_delay_max = 3;
    for (int k = 0; k < POOL; k++) begin
      slots[k] = (7 * k + 3) % SLOTS;
      busy[k] = 1'b0;
      started[k] = slot_credits[slots[k]];
    end
    first = quad_total;
    appended = 0;
    primitives = 0;

    forever begin
      // slots returned, and planes and residency of the busy ones
      sending = 0;
      done = appended >= quad_target && quad_release == quad_total;
      for (int k = 0; k < POOL; k++) begin
        if (!busy[k]) continue;
        slot = slots[k];
        if (slot_credits[slot] == started[k]) begin
          busy[k] = 1'b0;
          continue;
        end
        if (planes_due[k] >= 0 && (edge_count >= planes_due[k] || sent_quads[k] >= planes_after[k])) begin
          for (int component = 0; component < COMPONENTS; component++)
            queue_plane(slot, component, 2'b11, component == 0, component == COMPONENTS - 1,
                        plane_base[slot][component][0], plane_d1[slot][component][0], plane_d2[slot][component][0]);
          plane_release = plane_total;
          planes_due[k] = -1;
        end
        if (quads_from[k] < 0 && slot_plane_edge[slot] >= 0)
          quads_from[k] = slot_plane_edge[slot] + PLANE_WRITE_BOUND;
        if (!last_sent[k][0] || !last_sent[k][1]) sending++;
        if (!last_sent[k][0] || !last_sent[k][1] || planes_due[k] >= 0) done = 1'b0;
      end
      if (done) break;

      // a new primitive on a free slot, its quads sent once it is resident, with its planes, or before them
      index = pick(POOL);
      if (sending < ACTIVE && appended < quad_target && !busy[index]) begin
        slot = slots[index];
        busy[index] = 1'b1;
        started[index]++;
        primitives++;
        // one draw a statement, because simulators evaluate the arguments of a call in different orders
        for (int component = 0; component < COMPONENTS; component++) begin
          base = pick(2000) - 1000;
          d1 = 1 + pick(15);
          d2 = 1 + pick(15);
          note_plane(slot, component, 2'b11, component == 0, base, d1, d2);
        end
        for (int side = 0; side < 2; side++) begin
          quads_left[index][side] = pick(VIEW_QUADS);
          last_sent[index][side] = 1'b0;
        end
        sent_quads[index] = 0;
        planes_after[index] = 0;
        planes_due[index] = edge_count;
        quads_from[index] = edge_count;
        // Planes held back go after a random number of the primitive's quads, possibly all of them, or at a
        // random time within PLANE_DELAY cycles if that comes first, so that setup never waits for the quad link.
        case (pick(3))
          0: quads_from[index] = -1;
          1: ;
          default: begin
            planes_after[index] = 1 + pick(quads_left[index][0] + quads_left[index][1] + 2);
            planes_due[index] = edge_count + 16 + pick(PLANE_DELAY - 16);
          end
        endcase
      end

      // the next quad, chosen while the one before it is offered
      if (quad_total == quad_release && quad_total <= quad_next + 1) begin
        eligible_count = 0;
        for (int k = 0; k < POOL; k++) begin
          if (busy[k] && (!last_sent[k][0] || !last_sent[k][1]) && quads_from[k] >= 0 &&
              edge_count >= quads_from[k]) begin
            eligible[eligible_count] = k;
            eligible_count++;
          end
        end
        if (eligible_count > 0) begin
          index = eligible[pick(eligible_count)];
          view = pick(2);
          if (last_sent[index][view]) view = 1 - view;
          last = quads_left[index][view] == 0;
          if (last) begin
            coverage = pick(2) == 0 ? 4'b0000 : 4'(pick(16));
            last_sent[index][view] = 1'b1;
          end else begin
            coverage = 4'(1 + pick(15));
            quads_left[index][view]--;
          end
          gap_before[quad_total] = pick(4) == 0 ? 1 + pick(3) : 0;
          dest = DESTINATION_STEP * pick(DESTINATION_COUNT);
          count = 1 + pick(COMPONENTS);
          offset = pick(32);
          add_quad(slots[index], view, coverage, dest, last, count, offset);
          sent_quads[index]++;
          appended++;
        end
      end

      // released at once for a gap of 0, else that many idle cycles after the acceptance of the quad before it
      if (quad_release < quad_total) begin
        quad = quad_release;
        gap = gap_before[quad];
        if (gap == 0 || quad == first || accept_edge[quad - 1] >= 0 && edge_count >= accept_edge[quad - 1] + gap - 1)
          quad_release++;
      end
      @(negedge clk);
    end

    wait_drained("random_traffic", 20000);
    credits = 0;
    for (int k = 0; k < POOL; k++) begin
      wait_credit(slots[k], started[k], "random_traffic");
      credits += slot_credits[slots[k]];
    end

    // quads by the state of their slot at acceptance, and the first result of each pixel
    held = 0;
    writing = 0;
    resident = 0;
    held_most = 0;
    longest = -1;
    longest_quad = -1;
    longest_pixel = -1;
    for (quad = first; quad < quad_total; quad++) begin
      if (plane_edge_at_accept[quad] < 0) begin
        held++;
        key = 64 * quad_use[quad] + int'(quad_mem[quad][261:256]);
        held_by[key] = held_by.exists(key) ? held_by[key] + 1 : 1;
        if (held_by[key] > held_most) held_most = held_by[key];
      end else if (accept_edge[quad] < plane_edge_at_accept[quad] + PLANE_WRITE_BOUND) begin
        writing++;
      end else begin
        resident++;
      end
      for (int pixel = 0; pixel < pixel_count; pixel++) begin
        latency = first_pixel_edge[quad][pixel] - accept_edge[quad];
        if (first_pixel_edge[quad][pixel] >= 0 && latency > longest) begin
          longest = latency;
          longest_quad = quad;
          longest_pixel = pixel;
        end
      end
    end
    $display("random_traffic: seed %0d, %0d primitives on %0d slots, %0d quads accepted from edge %0d to %0d",
             seed, primitives, POOL, quad_total - first, accept_edge[first], accept_edge[quad_total - 1]);
    $display("random_traffic: %0d quads accepted before the last plane of their slot (up to %0d of one primitive), %0d within %0d cycles after it, %0d with the slot resident",
             held, held_most, writing, PLANE_WRITE_BOUND, resident);
    $display("random_traffic: %0d results of %0d, %0d slot credits, longest first result %0d cycles after acceptance (quad %0d pixel %0d)",
             results_seen, expect_total, credits, longest, longest_quad - first, longest_pixel);
    $display("QUADS %0d", quad_total - first);
    $display("RESULTS %0d", results_seen);
    $display("SLOT_CREDITS %0d", credits);
    $display("FIRST_RESULT_LONGEST %0d", longest);
    if (results_seen != expect_total) fail($sformatf("random_traffic: %0d results of %0d", results_seen, expect_total));
  endtask

  // run

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    plane_valid = 1'b0;
    plane_data = '0;
    quad_valid = 1'b0;
    quad_data = '0;
    res_credit = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_hung = 1'b0;
    apb_context = "transfer";
    fail_count = 0;
    fail_shown = 40;
    edge_count = 0;
    reset_low_edges = 0;
    release_edge = 0;
    core_armed = 1'b0;
    plane_total = 0;
    plane_next = 0;
    plane_release = 0;
    plane_presenting = 1'b0;
    quad_total = 0;
    quad_next = 0;
    quad_release = 0;
    quad_presenting = 1'b0;
    expect_total = 0;
    results_seen = 0;
    credit_held = '0;
    credit_interval = 0;
    credit_turn = 0;
    credit_delay_max = 0;
    return_gap_max = -1;
    return_gap_slot = -1;
    returns_measured = 0;
    ready_watch = 1'b0;
    ready_watch_first = 0;
    order_watch = 1'b0;
    order_logged = 0;
    order_fragments = 0;
    order_later_most = 0;
    for (int lane = 0; lane < lane_count; lane++) order_count[lane] = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_watched = 0;
    apb_count = 0;
    resets_done = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      slot_use[slot] = 0;
      slot_credits[slot] = 0;
      slot_credit_edge[slot] = -1;
      slot_credit_ready[slot] = -1;
      plane_have[slot][0] = '0;
      plane_have[slot][1] = '0;
    end
    clear_core_state();

    if (!$value$plusargs("test=%s", test_name)) test_name = "slot_return";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.625;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 200.0;
    if (!$value$plusargs("ready_low_max=%d", ready_low_max)) ready_low_max = 6;
    if (!$value$plusargs("first_result_max=%d", first_result_max)) first_result_max = FIRST_RESULT_BOUND;
    if (!$value$plusargs("seed=%d", seed)) seed = RANDOM_SEED;
    if (!$value$plusargs("quads=%d", quad_target)) quad_target = RANDOM_QUADS;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) pclk_phase_ns = 2.1;
    random_state = text_hash(test_name) | 32'h1;
    $display("run %s: clk %0.3f ns, pclk 5 ns starting %0.3f ns late", test_name, period_ns, pclk_phase_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
      end
      begin
        #(limit_us * 1000.0);
        abort_run($sformatf("watchdog: run still going after %0.1f us", limit_us));
      end
    join_none

    #(30.0);
    rst_n = 1'b1;
    #(7.3);
    presetn = 1'b1;
    wait_scrub();

    case (test_name)
      "slot_return": test_slot_return();
      "fragment_reads": test_fragment_reads();
      "following_quads": test_following_quads();
      "lane_order": test_lane_order();
      "return_check": test_return_check();
      "random_traffic": test_random_traffic();
      "apb_back_to_back": test_apb_back_to_back();
      default: fail({"unknown test ", test_name});
    endcase
    end_run();
  end

  task automatic end_run();
    if (returns_measured > 0) begin
      $display("returns: %0d slot credits measured, the latest %0d cycles after the latest of its conditions (slot %0d, bound %0d)",
               returns_measured, return_gap_max, return_gap_slot, RETURN_BOUND);
      $display("RETURN_GAP_MAX %0d", return_gap_max);
    end
    $display("run %s: %0d clk cycles", test_name, edge_count);
    if (fail_count != 0) begin
      $display("BENCH FAIL %0d checks failed", fail_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
