`timescale 1ns/1ps

module gating_tb;

  localparam int LANES = 4;
  localparam int CREDITS = 8;
  localparam int SLOTS = 64;
  localparam int QUADS = 128;
  localparam int QUEUE_DEPTH = 12;
  localparam int PLANE_ROOM = 40;
  localparam int QUAD_ROOM = 16;
  localparam int STALL_LIMIT = 6000;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int GROUPS = 14;
  localparam real PCLK_HALF_NS = 2.5;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam real HOLD_NS = 0.05;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_RESULTS = 12'h010;
  localparam logic [11:0] ADDR_FRAGMENTS = 12'h014;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h018;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_HOLD = 2;

  // clocks
  // The functional and shift clocks are separate sources, switched only while all of them are low.
  logic core_clock;
  logic apb_clock;
  logic shift_clock;
  logic shift_mode;
  logic functional_clocks;
  logic core_parked;
  logic apb_parked;
  wire  clk = shift_mode ? shift_clock : core_clock;
  wire  pclk = shift_mode ? shift_clock : apb_clock;

  // inputs, the same for every instance except the clean copy's reset
  logic rst_n;
  logic presetn;
  logic clean_rst_n;
  logic clean_held;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic plane_valid;
  logic [109:0] plane_data;
  logic quad_valid;
  logic [279:0] quad_data;
  logic [LANES-1:0] res_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  clean_pin = clean_held ? clean_rst_n : rst_n;

  // outputs of the design under test
  wire [15:0] dut_scan_out;
  wire dut_plane_ready;
  wire dut_quad_ready;
  wire [LANES-1:0] dut_res_valid;
  wire [44*LANES-1:0] dut_res_data;
  wire dut_slot_credit_valid;
  wire [5:0] dut_slot_credit_id;
  wire [31:0] dut_apb_prdata;
  wire dut_apb_pready;
  wire dut_apb_pslverr;

  // outputs of release 2.0
  wire [15:0] reference_scan_out;
  wire reference_plane_ready;
  wire reference_quad_ready;
  wire [LANES-1:0] reference_res_valid;
  wire [44*LANES-1:0] reference_res_data;
  wire reference_slot_credit_valid;
  wire [5:0] reference_slot_credit_id;
  wire [31:0] reference_apb_prdata;
  wire reference_apb_pready;
  wire reference_apb_pslverr;

  // outputs of the copy that is reset from idle
  wire [15:0] clean_scan_out;
  wire clean_plane_ready;
  wire clean_quad_ready;
  wire [LANES-1:0] clean_res_valid;
  wire [44*LANES-1:0] clean_res_data;
  wire clean_slot_credit_valid;
  wire [5:0] clean_slot_credit_id;
  wire [31:0] clean_apb_prdata;
  wire clean_apb_pready;
  wire clean_apb_pslverr;

  mvi dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out),
    .plane_valid(plane_valid),
    .plane_ready(dut_plane_ready),
    .plane_data(plane_data),
    .quad_valid(quad_valid),
    .quad_ready(dut_quad_ready),
    .quad_data(quad_data),
    .res_valid(dut_res_valid),
    .res_data(dut_res_data),
    .res_credit(res_credit),
    .slot_credit_valid(dut_slot_credit_valid),
    .slot_credit_id(dut_slot_credit_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(dut_apb_prdata),
    .apb_pready(dut_apb_pready),
    .apb_pslverr(dut_apb_pslverr)
  );

  release_mvi reference (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(reference_scan_out),
    .plane_valid(plane_valid),
    .plane_ready(reference_plane_ready),
    .plane_data(plane_data),
    .quad_valid(quad_valid),
    .quad_ready(reference_quad_ready),
    .quad_data(quad_data),
    .res_valid(reference_res_valid),
    .res_data(reference_res_data),
    .res_credit(res_credit),
    .slot_credit_valid(reference_slot_credit_valid),
    .slot_credit_id(reference_slot_credit_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(reference_apb_prdata),
    .apb_pready(reference_apb_pready),
    .apb_pslverr(reference_apb_pslverr)
  );

  mvi clean (
    .clk(clk),
    .pclk(pclk),
    .rst_n(clean_pin),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(clean_scan_out),
    .plane_valid(plane_valid),
    .plane_ready(clean_plane_ready),
    .plane_data(plane_data),
    .quad_valid(quad_valid),
    .quad_ready(clean_quad_ready),
    .quad_data(quad_data),
    .res_valid(clean_res_valid),
    .res_data(clean_res_data),
    .res_credit(res_credit),
    .slot_credit_valid(clean_slot_credit_valid),
    .slot_credit_id(clean_slot_credit_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(clean_apb_prdata),
    .apb_pready(clean_apb_pready),
    .apb_pslverr(clean_apb_pslverr)
  );

  // release 2.0's own signals, for the figures that show each run reached its case
  wire probe_rst = reference.rst;
  wire probe_enable = reference.enable;
  wire [QUADS-1:0] probe_free = reference.u_quad_in.free;
  wire probe_quad_head = reference.u_quad_in.head_valid;
  wire probe_quad_skid = reference.u_quad_in.skid_valid;
  wire probe_plane_skid = reference.u_plane_in.skid_valid;
  wire probe_plane_busy = reference.u_plane_in.head_valid || reference.u_plane_in.request_valid;
  wire [6:0] probe_slots = reference.slots_in_use;
  wire [LANES-1:0] probe_send;
  wire [LANES-1:0] probe_push;
  wire [LANES-1:0] probe_fragment = reference.fragment_valid;
  wire [LANES-1:0] probe_read;
  wire [LANES-1:0] probe_advance;
  wire [LANES-1:0] probe_queue_full;
  wire [LANES-1:0] probe_no_credit;
  wire [LANES-1:0] probe_reserved;

  for (genvar lane = 0; lane < LANES; lane++) begin : probe_lane
    assign probe_send[lane] = reference.lane_slice[lane].u_lane.send;
    assign probe_push[lane] = reference.lane_slice[lane].u_lane.push;
    assign probe_read[lane] = reference.lane_slice[lane].u_lane.read_valid;
    assign probe_advance[lane] = reference.lane_slice[lane].u_lane.advance;
    assign probe_queue_full[lane] = int'(reference.lane_slice[lane].u_lane.queue_count) == QUEUE_DEPTH;
    assign probe_no_credit[lane] = reference.lane_slice[lane].u_lane.credits == 0;
    assign probe_reserved[lane] = reference.lane_slice[lane].u_lane.reserved != 0;
  end

  // load enables of the release 2.1 groups, by the release 2.0 terms that they take
  wire [GROUPS-1:0] probe_groups = {
    reference.u_issue.dispatch,
    reference.u_plane_store.scrubbing || reference.u_plane_in.write_valid,
    !reference.u_plane_in.skid_valid || reference.u_plane_in.head_free,
    reference.u_plane_in.pop,
    reference.u_scoreboard.plane_valid || reference.u_scoreboard.quad_marker || reference.u_scoreboard.returning,
    |probe_send,
    |probe_advance,
    |probe_read,
    |probe_fragment,
    |probe_push,
    !reference.u_quad_in.skid_valid || reference.u_quad_in.head_free,
    reference.u_quad_in.chain_follow || reference.u_quad_in.chain_drain,
    reference.u_quad_in.second_half,
    reference.u_quad_in.allocate
  };
  string group_names [GROUPS] = '{"Q1", "Q3", "Q2/Q4", "Q5/Q6", "L1", "L2", "L3", "L4", "L5", "S1", "P1", "P2",
                                  "P3", "I1"};

  // run settings
  string test_name;
  real period_ns;
  real pclk_phase_ns;
  real limit_us;
  int unsigned random_state;
  int fail_count;
  int fail_shown;
  string abort_reason;
  event abort_event;

  // generator: each busy slot holds the planes and quads of one primitive
  logic slot_busy [SLOTS];
  logic [109:0] plane_list [SLOTS][PLANE_ROOM];
  int plane_count [SLOTS];
  int plane_sent [SLOTS];
  logic [279:0] quad_list [SLOTS][QUAD_ROOM];
  int quad_count [SLOTS];
  int quad_sent [SLOTS];
  int busy_slots;
  int busy_target;
  int destination_spread;
  int plane_gap_limit;
  int quad_gap_limit;
  int plane_gap;
  int quad_gap;
  int plane_slot;
  int quad_slot;
  logic plane_presenting;
  logic quad_presenting;
  logic traffic_on;
  logic present_in_reset;

  // core domain state since the last reset
  int edge_count;
  logic in_reset;
  int reset_edges;
  longint results_due;
  longint results_seen;
  int lane_owed [LANES];
  int credit_mode;
  logic [LANES-1:0] credit_held;
  int idle_edges;
  int primitives;
  int planes_taken;
  int quads_taken;
  int slot_credits;

  // comparison
  logic compare_on;
  logic clean_following;
  longint compared_edges;
  longint clean_edges;

  // figures of each run
  logic probe_rst_before;
  logic probe_enable_before;
  int reset_rises;
  int reset_falls;
  int reset_pulses;
  int rises_high_phase;
  int rise_groups [GROUPS];
  int fall_groups [GROUPS];
  int fall_offered;
  int disables;
  int disables_with_quad;
  int allocations_disabled;
  int enables_with_quad;
  int shifts;

  // apb
  logic apb_request;
  logic apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_data;
  logic apb_error;
  logic apb_done;
  logic apb_quiet;

  // helpers

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash = 32'd2166136261;
    for (int k = 0; k < text.len(); k++) hash = (hash ^ 32'(text[k])) * 32'd16777619;
    return hash;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % range);
  endfunction

  function automatic logic [31:0] random_float();
    logic [31:0] bits;
    int kind;
    bits = next_random();
    kind = pick(32);
    case (kind)
      0: return {bits[31], 31'h0};
      1: return {bits[31], 8'h00, bits[22:0]};
      2: return {bits[31], 8'hFF, 23'h0};
      3: return {1'b0, 8'hFF, bits[22:1], 1'b1};
      default: return {bits[31], 8'(112 + pick(32)), bits[22:0]};
    endcase
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic int quad_results(logic [279:0] quad);
    return popcount4(quad[266:263]) * (quad[277:274] == 4'd0 ? 16 : int'(quad[277:274]));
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
    $display("state: edge %0d, %0d busy slots, results %0d of %0d, planes %0d, quads %0d, slot credits %0d",
             edge_count, busy_slots, results_seen, results_due, planes_taken, quads_taken, slot_credits);
    $display("BENCH FAIL %0d checks failed, run stopped: %s", fail_count + gate_check_pkg::failures, abort_reason);
    $fatal(1, "BENCH FAIL");
  end

  // primitives

  task automatic add_plane(int slot, int component, logic [1:0] mask);
    if (plane_count[slot] >= PLANE_ROOM) return;
    plane_list[slot][plane_count[slot]] = {2'b00, mask, component[3:0], slot[5:0], random_float(), random_float(),
                                           random_float()};
    plane_count[slot]++;
  endtask

  task automatic add_quad(int slot, int view, logic last, logic [3:0] coverage, int components);
    logic [279:0] quad;
    for (int pixel = 0; pixel < 4; pixel++) quad[64*pixel +: 64] = {random_float(), random_float()};
    quad[261:256] = slot[5:0];
    quad[262] = view[0];
    quad[266:263] = coverage;
    quad[272:267] = 6'(pick(destination_spread));
    quad[273] = last;
    quad[277:274] = pick(8) == 0 ? 4'(pick(16)) : 4'(components);
    quad[279:278] = pick(64) == 0 ? 2'(1 + pick(3)) : 2'b00;
    quad_list[slot][quad_count[slot]] = quad;
    quad_count[slot]++;
  endtask

  // components in both views, view-dependent pairs, single views and left-out ones, in a shuffled order
  task automatic start_primitive(int slot);
    int components;
    int kind;
    int other;
    int quads [2];
    int placed [2];
    logic [109:0] swap;
    logic [279:0] view_quads [2][QUAD_ROOM];
    slot_busy[slot] = 1'b1;
    busy_slots++;
    primitives++;
    plane_count[slot] = 0;
    plane_sent[slot] = 0;
    quad_count[slot] = 0;
    quad_sent[slot] = 0;

    components = 1 + pick(16);
    for (int component = 0; component < components; component++) begin
      kind = pick(20);
      if (kind < 9) add_plane(slot, component, 2'b11);
      else if (kind < 15) begin
        add_plane(slot, component, 2'b01);
        add_plane(slot, component, 2'b10);
      end
      else if (kind < 17) add_plane(slot, component, 2'b01);
      else if (kind < 19) add_plane(slot, component, 2'b10);
    end
    if (pick(4) == 0) add_plane(slot, pick(16), 2'(1 + pick(3)));
    for (int k = plane_count[slot] - 1; k > 0; k--) begin
      other = pick(k + 1);
      swap = plane_list[slot][k];
      plane_list[slot][k] = plane_list[slot][other];
      plane_list[slot][other] = swap;
    end
    // a dropped plane (mask 00) opens a primitive only as its single plane, and may close one
    if (plane_count[slot] == 0 || pick(12) == 0) add_plane(slot, pick(16), 2'b00);
    plane_list[slot][0][108] = 1'b1;
    plane_list[slot][plane_count[slot] - 1][109] = 1'b1;

    // quads of each view in order, the last one carrying last, then the two views merged at random
    for (int view = 0; view < 2; view++) begin
      quads[view] = 1 + pick(QUAD_ROOM / 2 - 1);
      quad_count[slot] = 0;
      for (int quad = 0; quad < quads[view]; quad++) begin
        if (quad == quads[view] - 1) add_quad(slot, view, 1'b1, pick(4) == 0 ? 4'h0 : 4'(pick(16)), components);
        else add_quad(slot, view, 1'b0, 4'(1 + pick(15)), components);
        view_quads[view][quad] = quad_list[slot][quad];
      end
    end
    quad_count[slot] = 0;
    placed = '{0, 0};
    while (placed[0] < quads[0] || placed[1] < quads[1]) begin
      kind = placed[0] == quads[0] ? 1 : placed[1] == quads[1] ? 0 : pick(2);
      quad_list[slot][quad_count[slot]] = view_quads[kind][placed[kind]];
      quad_count[slot]++;
      placed[kind]++;
    end
  endtask

  task automatic clear_traffic();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
      plane_count[slot] = 0;
      plane_sent[slot] = 0;
      quad_count[slot] = 0;
      quad_sent[slot] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) lane_owed[lane] = 0;
    busy_slots = 0;
    plane_presenting = 1'b0;
    quad_presenting = 1'b0;
    plane_gap = 0;
    quad_gap = 0;
    results_due = 0;
    results_seen = 0;
    idle_edges = 0;
  endtask

  // core domain, one call per rising clk edge

  always @(posedge clk) core_edge();

  task automatic core_edge();
    edge_count++;
    if (shift_mode) begin
      shift_edge();
      return;
    end
    watch_hazards();
    if (rst_n !== 1'b1) begin
      reset_edge();
      return;
    end
    in_reset = 1'b0;
    take_slot_credit();
    take_results();
    if (plane_presenting && reference_plane_ready === 1'b1) begin
      plane_sent[plane_slot]++;
      planes_taken++;
      plane_presenting = 1'b0;
      idle_edges = 0;
    end
    if (quad_presenting && reference_quad_ready === 1'b1) begin
      results_due += longint'(quad_results(quad_list[quad_slot][quad_sent[quad_slot]]));
      quad_sent[quad_slot]++;
      quads_taken++;
      quad_presenting = 1'b0;
      idle_edges = 0;
    end
    generate_traffic();
    give_credits();
    watch_progress();
  endtask

  // scan shift: the links idle, their data and the chain inputs random
  task automatic shift_edge();
    logic [279:0] pixels;
    for (int word = 0; word < 9; word++) pixels[32*word +: 32] = random_float();
    plane_presenting = 1'b0;
    quad_presenting = 1'b0;
    plane_valid <= 1'b0;
    quad_valid <= 1'b0;
    res_credit <= '0;
    scan_in <= 16'(next_random());
    plane_data <= pixels[109:0];
    quad_data <= pixels;
  endtask

  // The first edge with rst_n low drops the traffic, as setup and the rasterizer are reset with the core.
  task automatic reset_edge();
    if (!in_reset) begin
      clear_traffic();
      in_reset = 1'b1;
      reset_edges = 0;
    end
    reset_edges++;
    res_credit <= '0;
    if (present_in_reset && reset_edges >= 2) begin
      generate_traffic();
    end else begin
      plane_presenting = 1'b0;
      quad_presenting = 1'b0;
      plane_valid <= 1'b0;
      quad_valid <= 1'b0;
    end
  endtask

  task automatic generate_traffic();
    int slot;
    int start;
    if (traffic_on && busy_slots < busy_target && pick(4) == 0) begin
      start = pick(SLOTS);
      for (int step = 0; step < SLOTS; step++) begin
        slot = (start + step) % SLOTS;
        if (!slot_busy[slot]) begin
          start_primitive(slot);
          break;
        end
      end
    end

    // planes of one slot mostly follow each other, and slots interleave
    if (!plane_presenting) begin
      if (plane_gap > 0) plane_gap--;
      else begin
        if (!(slot_busy[plane_slot] && plane_sent[plane_slot] < plane_count[plane_slot] && pick(4) != 0)) begin
          start = pick(SLOTS);
          plane_slot = -1;
          for (int step = 0; step < SLOTS; step++) begin
            slot = (start + step) % SLOTS;
            if (slot_busy[slot] && plane_sent[slot] < plane_count[slot]) begin
              plane_slot = slot;
              break;
            end
          end
          if (plane_slot < 0) plane_slot = 0;
        end
        if (slot_busy[plane_slot] && plane_sent[plane_slot] < plane_count[plane_slot]) begin
          plane_presenting = 1'b1;
          plane_gap = pick(plane_gap_limit + 1);
        end
      end
    end

    if (!quad_presenting) begin
      if (quad_gap > 0) quad_gap--;
      else begin
        start = pick(SLOTS);
        quad_slot = -1;
        for (int step = 0; step < SLOTS; step++) begin
          slot = (start + step) % SLOTS;
          if (slot_busy[slot] && quad_sent[slot] < quad_count[slot]) begin
            quad_slot = slot;
            break;
          end
        end
        if (quad_slot >= 0) begin
          quad_presenting = 1'b1;
          quad_gap = pick(quad_gap_limit + 1);
        end else begin
          quad_slot = 0;
        end
      end
    end

    plane_valid <= plane_presenting;
    if (plane_presenting) plane_data <= plane_list[plane_slot][plane_sent[plane_slot]];
    quad_valid <= quad_presenting;
    if (quad_presenting) quad_data <= quad_list[quad_slot][quad_sent[quad_slot]];
  endtask

  task automatic take_slot_credit();
    int slot;
    if (reference_slot_credit_valid !== 1'b1) return;
    slot = int'(reference_slot_credit_id);
    idle_edges = 0;
    slot_credits++;
    if (!slot_busy[slot] || plane_sent[slot] != plane_count[slot] || quad_sent[slot] != quad_count[slot]) begin
      fail($sformatf("slot credit for slot %0d, which has %0d of %0d planes and %0d of %0d quads sent (busy %b)",
                     slot, plane_sent[slot], plane_count[slot], quad_sent[slot], quad_count[slot], slot_busy[slot]));
      return;
    end
    slot_busy[slot] = 1'b0;
    busy_slots--;
  endtask

  task automatic take_results();
    for (int lane = 0; lane < LANES; lane++) begin
      if (reference_res_valid[lane] !== 1'b1) continue;
      lane_owed[lane]++;
      results_seen++;
      idle_edges = 0;
      if (lane_owed[lane] > CREDITS) fail($sformatf("lane %0d sent a result without a credit", lane));
    end
  endtask

  task automatic give_credits();
    logic [LANES-1:0] give;
    give = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (credit_held[lane]) continue;
      if (lane_owed[lane] == 0) continue;
      case (credit_mode)
        CREDIT_PROMPT: give[lane] = 1'b1;
        CREDIT_RANDOM: give[lane] = pick(3) == 0;
        default: give[lane] = 1'b0;
      endcase
      if (give[lane]) lane_owed[lane]--;
    end
    res_credit <= give;
  endtask

  task automatic watch_progress();
    logic waiting;
    waiting = plane_presenting || quad_presenting || results_seen != results_due || busy_slots != 0;
    if (!waiting || credit_mode == CREDIT_HOLD || credit_held != '0 || probe_enable !== 1'b1) begin
      idle_edges = 0;
      return;
    end
    idle_edges++;
    if (idle_edges > STALL_LIMIT)
      abort_run($sformatf("no transfer, result or slot credit for %0d cycles with traffic waiting", STALL_LIMIT));
  endtask

  // figures, from release 2.0's signals before the edge acts
  task automatic watch_hazards();
    if (probe_rst === 1'b1 && probe_rst_before !== 1'b1) begin
      reset_rises++;
      for (int group = 0; group < GROUPS; group++) if (probe_groups[group] === 1'b1) rise_groups[group]++;
    end
    if (probe_rst === 1'b0 && probe_rst_before === 1'b1) begin
      reset_falls++;
      for (int group = 0; group < GROUPS; group++) if (probe_groups[group] === 1'b1) fall_groups[group]++;
      if (plane_valid && quad_valid) fall_offered++;
    end
    if (probe_rst === 1'b0 && probe_enable === 1'b0 && probe_enable_before === 1'b1) begin
      disables++;
      if (probe_quad_head === 1'b1 || probe_quad_skid === 1'b1) disables_with_quad++;
    end
    if (probe_rst === 1'b0 && probe_enable === 1'b1 && probe_enable_before === 1'b0 && quad_valid) enables_with_quad++;
    if (probe_rst === 1'b0 && probe_enable === 1'b0 && reference.u_quad_in.allocate === 1'b1) allocations_disabled++;
    probe_rst_before = probe_rst;
    probe_enable_before = probe_enable;
  endtask

  // lockstep comparison, in the middle of each cycle

  function automatic string core_difference(logic [LANES-1:0] valid_a, logic [44*LANES-1:0] data_a, logic plane_a,
                                            logic quad_a, logic credit_a, logic [5:0] id_a, logic [15:0] scan_a,
                                            logic [LANES-1:0] valid_b, logic [44*LANES-1:0] data_b, logic plane_b,
                                            logic quad_b, logic credit_b, logic [5:0] id_b, logic [15:0] scan_b);
    string text;
    text = "";
    if (plane_a !== plane_b) text = {text, $sformatf(" plane_ready %b/%b", plane_a, plane_b)};
    if (quad_a !== quad_b) text = {text, $sformatf(" quad_ready %b/%b", quad_a, quad_b)};
    if (valid_a !== valid_b) text = {text, $sformatf(" res_valid %b/%b", valid_a, valid_b)};
    for (int lane = 0; lane < LANES; lane++)
      if (data_a[44*lane +: 44] !== data_b[44*lane +: 44])
        text = {text, $sformatf(" res_data[%0d] %h/%h", lane, data_a[44*lane +: 44], data_b[44*lane +: 44])};
    if (credit_a !== credit_b) text = {text, $sformatf(" slot_credit_valid %b/%b", credit_a, credit_b)};
    if (id_a !== id_b) text = {text, $sformatf(" slot_credit_id %0d/%0d", id_a, id_b)};
    if (scan_a !== scan_b) text = {text, $sformatf(" scan_out %h/%h", scan_a, scan_b)};
    return text;
  endfunction

  always @(negedge clk) begin
    string text;
    if (compare_on && !shift_mode) begin
      compared_edges++;
      text = core_difference(dut_res_valid, dut_res_data, dut_plane_ready, dut_quad_ready, dut_slot_credit_valid,
                             dut_slot_credit_id, dut_scan_out,
                             reference_res_valid, reference_res_data, reference_plane_ready, reference_quad_ready,
                             reference_slot_credit_valid, reference_slot_credit_id, reference_scan_out);
      if (text != "") abort_run({"design under test against release 2.0 (dut/release):", text});
      if ($isunknown({reference_plane_ready, reference_quad_ready, reference_res_valid, reference_slot_credit_valid}))
        abort_run("release 2.0 drives an unknown ready or valid output");
    end
    if (clean_following && !shift_mode) begin
      clean_edges++;
      text = core_difference(dut_res_valid, dut_res_data, dut_plane_ready, dut_quad_ready, dut_slot_credit_valid,
                             dut_slot_credit_id, dut_scan_out,
                             clean_res_valid, clean_res_data, clean_plane_ready, clean_quad_ready,
                             clean_slot_credit_valid, clean_slot_credit_id, clean_scan_out);
      if (text != "") abort_run({"design under test against its copy reset from idle (dut/clean):", text});
    end
  end

  always @(negedge pclk) begin
    if (compare_on && !shift_mode &&
        {dut_apb_prdata, dut_apb_pready, dut_apb_pslverr} !== {reference_apb_prdata, reference_apb_pready, reference_apb_pslverr})
      abort_run($sformatf("APB outputs differ from release 2.0: prdata %h/%h pready %b/%b pslverr %b/%b",
                          dut_apb_prdata, reference_apb_prdata, dut_apb_pready, reference_apb_pready,
                          dut_apb_pslverr, reference_apb_pslverr));
    // the clean copy's bridge kept the response of its last transfer, so only a completing transfer is compared
    if (clean_following && !shift_mode &&
        (dut_apb_pready !== clean_apb_pready ||
         dut_apb_pready === 1'b1 && {dut_apb_prdata, dut_apb_pslverr} !== {clean_apb_prdata, clean_apb_pslverr}))
      abort_run($sformatf("APB outputs differ from the copy reset from idle: prdata %h/%h pready %b/%b pslverr %b/%b",
                          dut_apb_prdata, clean_apb_prdata, dut_apb_pready, clean_apb_pready,
                          dut_apb_pslverr, clean_apb_pslverr));
  end

  // apb

  // The drives wait HOLD_NS after the edge, so they never meet the edge that samples them.
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata);
    int waited;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_data = '0;
    @(posedge pclk);
    if (!presetn) return;
    #(HOLD_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    if (presetn) begin
      #(HOLD_NS);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (reference_apb_pready === 1'b1) begin
          apb_data = reference_apb_prdata;
          apb_error = reference_apb_pslverr;
          apb_done = 1'b1;
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) abort_run($sformatf("APB transfer to 0x%03h without apb_pready", address));
      end
    end
    #(HOLD_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    apb_request = 1'b0;
    forever begin
      wait (apb_request === 1'b1);
      apb_access(apb_request_write, apb_request_address, apb_request_data);
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    wait (apb_request === 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_request === 1'b0);
  endtask

  task automatic apb_read(logic [11:0] address);
    apb_transfer(1'b0, address, 32'h0);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data);
  endtask

  // reads and error clears in the background, held off while apb_quiet is set
  initial begin
    logic [11:0] addresses [6];
    addresses = '{ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, ADDR_RESULTS, ADDR_FRAGMENTS, ADDR_CONFLICTS};
    wait (apb_quiet === 1'b0);
    forever begin
      repeat (1 + pick(40)) @(negedge pclk);
      if (apb_quiet || shift_mode || !rst_n || !presetn) continue;
      if (pick(6) == 0) apb_write(ADDR_ERROR, 32'(pick(16)));
      else apb_read(addresses[pick(6)]);
    end
  end

  // sequences

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(string what);
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(ADDR_STATUS);
      if (apb_done && !apb_error && apb_data[0] === 1'b1 && apb_data[14:8] == 7'd0) return;
      wait_clk(16);
    end
    abort_run({what, ": STATUS did not read idle with no slot in use"});
  endtask

  // no new primitive, every credit returned at once, until every slot has come back and the block is idle
  task automatic drain(string what);
    int waited;
    traffic_on = 1'b0;
    credit_mode = CREDIT_PROMPT;
    credit_held = '0;
    waited = 0;
    while (busy_slots != 0 || plane_presenting || quad_presenting || results_seen != results_due) begin
      wait_clk(1);
      waited++;
      if (waited > 40000) abort_run($sformatf("%s: traffic did not drain (%0d busy slots, results %0d of %0d)",
                                              what, busy_slots, results_seen, results_due));
    end
    wait_idle(what);
  endtask

  task automatic quiet_apb();
    apb_quiet = 1'b1;
    wait (apb_request === 1'b0);
    repeat (2) @(negedge pclk);
  endtask

  // rst_n falls at a point of the clk cycle drawn at random, never within 10 ps of an edge
  task automatic reset_pulse(real length_ns, logic both);
    @(posedge clk);
    #(0.01 + (period_ns - 0.02) * real'(pick(1000)) / 1000.0);
    reset_pulses++;
    if (clk === 1'b1) rises_high_phase++;
    rst_n = 1'b0;
    if (both) presetn = 1'b0;
    #(length_ns);
    @(posedge clk);
    #(0.01 + (period_ns - 0.02) * real'(pick(1000)) / 1000.0);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic run_traffic(int cycles, int mode);
    credit_mode = mode;
    traffic_on = 1'b1;
    wait_clk(cycles);
  endtask

  // rst_n in heavy traffic, then the same traffic as a copy that was reset from idle
  task automatic test_reset();
    int held;
    int lanes_full;
    int planes_flowing;
    planes_flowing = 0;
    busy_target = 48;
    run_traffic(2000, CREDIT_RANDOM);
    for (int round = 0; round < 6; round++) begin
      quiet_apb();
      if (round > 0) begin
        drain($sformatf("round %0d", round));
        wait_clk(40);
        clean_rst_n = 1'b0;
        clean_held = 1'b1;
        clean_following = 1'b0;
      end

      // credits withheld on every lane, on some, or returned slowly, and planes at full rate or still arriving
      busy_target = SLOTS;
      destination_spread = round % 2 == 0 ? 64 : 6;
      quad_gap_limit = 0;
      plane_gap_limit = round % 2 == 0 ? 0 : 8;
      credit_held = round % 3 == 0 ? '1 : round % 3 == 1 ? 4'(1 + pick(14)) : '0;
      run_traffic(2500 + pick(1000), CREDIT_RANDOM);
      for (int waited = 0; waited < 3000; waited++) begin
        if (probe_reserved != '0 && (round % 2 == 0 || probe_plane_busy === 1'b1 || plane_presenting)) break;
        wait_clk(1);
      end

      held = QUADS - $countones(probe_free);
      lanes_full = $countones(probe_queue_full & probe_no_credit);
      if (probe_plane_busy === 1'b1 || plane_presenting) planes_flowing++;
      $display("reset: round %0d, rst_n falls with %0d quads held, quad skid %b, plane offered %b, plane in the link %b, plane skid %b, %0d slots in use, %0d lanes full without credits, lanes with results in flight %b",
               round, held, probe_quad_skid, plane_presenting, probe_plane_busy, probe_plane_skid, probe_slots, lanes_full,
               probe_reserved);
      if (held == 0 || probe_reserved == '0) fail($sformatf("round %0d: rst_n fell without quads or results in flight", round));
      if (round == 0 && (held != QUADS || lanes_full != LANES))
        fail($sformatf("round 0: rst_n fell with %0d quads held and %0d lanes full, not a full block", held, lanes_full));

      reset_pulse(RESET_NS + real'(pick(40)), 1'b0);
      clean_rst_n = 1'b1;
      clean_following = 1'b1;
      clean_held = 1'b0;
      credit_held = '0;
      busy_target = 40;
      plane_gap_limit = 2;
      apb_quiet = 1'b0;
      run_traffic(3000, round % 2 == 0 ? CREDIT_PROMPT : CREDIT_RANDOM);
    end
    if (planes_flowing == 0) fail("rst_n never fell with a plane in flight");
    drain("end");
  endtask

  // resets while the load enables are busy, with traffic offered through them
  task automatic test_reset_edge();
    busy_target = 40;
    quad_gap_limit = 0;
    plane_gap_limit = 1;
    for (int round = 0; round < 48; round++) begin
      destination_spread = round % 2 == 0 ? 64 : 6;
      run_traffic(700 + pick(800), round % 3 == 2 ? CREDIT_RANDOM : CREDIT_PROMPT);
      present_in_reset = round % 4 != 3;
      reset_pulse(RESET_NS + real'(pick(12)), round % 6 == 5);
    end
    run_traffic(1500, CREDIT_PROMPT);
    drain("end");
  endtask

  // CTRL.ENABLE written to 0 and back in traffic, and a core reset while it is 0
  task automatic test_enable();
    busy_target = 40;
    quad_gap_limit = 0;
    plane_gap_limit = 2;
    run_traffic(1500, CREDIT_PROMPT);
    for (int round = 0; round < 30; round++) begin
      destination_spread = round % 3 == 0 ? 6 : 64;
      run_traffic(200 + pick(1200), round % 2 == 0 ? CREDIT_PROMPT : CREDIT_RANDOM);
      apb_write(ADDR_CTRL, 32'h0);
      if (!apb_done || apb_error) fail("CTRL write of 0 did not complete");
      wait_clk(1);
      if (reference_quad_ready !== 1'b0) fail("quad_ready still high after the CTRL write of 0 completed");
      if (round % 10 == 9) begin
        wait_clk(pick(300));
        reset_pulse(RESET_NS, 1'b0);
        wait_clk(64);
        apb_read(ADDR_CTRL);
        if (apb_data !== 32'h1) fail($sformatf("CTRL reads %h after a core reset, not its reset value", apb_data));
      end else begin
        wait_clk(round % 5 == 0 ? 2000 : pick(600));
        apb_write(ADDR_CTRL, 32'h1);
      end
    end
    run_traffic(1500, CREDIT_PROMPT);
    drain("end");
  endtask

  // clocks parked low, then shift pulses of clk and pclk in phase
  task automatic park_clocks();
    functional_clocks = 1'b0;
    wait (core_parked === 1'b1 && apb_parked === 1'b1);
    #(SHIFT_HALF_NS);
  endtask

  task automatic shift_pulses(int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      #(SHIFT_HALF_NS) shift_clock = 1'b1;
      #(SHIFT_HALF_NS) shift_clock = 1'b0;
    end
  endtask

  // scan shift with every gate open, then a reset and traffic again
  task automatic test_shift();
    busy_target = 40;
    quad_gap_limit = 0;
    plane_gap_limit = 2;
    run_traffic(1500, CREDIT_PROMPT);
    for (int round = 0; round < 3; round++) begin
      // from idle with rst_n high, in traffic with rst_n low, and from idle with a capture phase after the shift
      if (round != 1) drain($sformatf("shift %0d", round));
      else run_traffic(1000, CREDIT_RANDOM);
      quiet_apb();
      wait_clk(20);
      compare_on = 1'b0;
      clean_following = 1'b0;
      clean_held = 1'b1;
      clean_rst_n = 1'b0;
      traffic_on = 1'b0;
      wait_clk(2);
      park_clocks();
      shift_mode = 1'b1;
      scan_mode = 1'b1;
      if (round == 1) rst_n = 1'b0;
      #(SHIFT_HALF_NS);
      scan_en = 1'b1;
      gate_check_pkg::scan_enable = 1'b1;
      shift_pulses(200);
      #(SHIFT_HALF_NS);
      scan_en = 1'b0;
      gate_check_pkg::scan_enable = 1'b0;
      if (round == 2) shift_pulses(20);
      #(SHIFT_HALF_NS);
      scan_mode = 1'b0;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(SHIFT_HALF_NS);
      shift_mode = 1'b0;
      functional_clocks = 1'b1;
      shifts++;

      // both designs held in reset from here, so they compare again from the second edge
      wait_clk(2);
      compare_on = 1'b1;
      #(RESET_NS);
      @(posedge clk);
      #(0.01 + (period_ns - 0.02) * real'(pick(1000)) / 1000.0);
      rst_n = 1'b1;
      clean_rst_n = 1'b1;
      clean_held = 1'b0;
      clean_following = 1'b1;
      presetn = 1'b1;
      apb_quiet = 1'b0;
      run_traffic(2500, round == 1 ? CREDIT_RANDOM : CREDIT_PROMPT);
    end
    drain("end");
  endtask

  // clocks

  initial begin
    core_clock = 1'b0;
    core_parked = 1'b0;
    forever begin
      if (!functional_clocks) begin
        core_parked = 1'b1;
        wait (functional_clocks === 1'b1);
        core_parked = 1'b0;
      end
      #(period_ns / 2.0) core_clock = 1'b1;
      #(period_ns / 2.0) core_clock = 1'b0;
    end
  end

  initial begin
    apb_clock = 1'b0;
    apb_parked = 1'b0;
    #(pclk_phase_ns);
    forever begin
      if (!functional_clocks) begin
        apb_parked = 1'b1;
        wait (functional_clocks === 1'b1);
        apb_parked = 1'b0;
      end
      #(PCLK_HALF_NS) apb_clock = 1'b1;
      #(PCLK_HALF_NS) apb_clock = 1'b0;
    end
  end

  // run

  initial begin
    shift_clock = 1'b0;
    shift_mode = 1'b0;
    functional_clocks = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    clean_rst_n = 1'b0;
    clean_held = 1'b0;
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
    apb_quiet = 1'b1;
    fail_count = 0;
    fail_shown = 20;
    edge_count = 0;
    in_reset = 1'b0;
    reset_edges = 0;
    traffic_on = 1'b0;
    present_in_reset = 1'b0;
    credit_mode = CREDIT_PROMPT;
    credit_held = '0;
    busy_target = 32;
    destination_spread = 64;
    plane_gap_limit = 2;
    quad_gap_limit = 1;
    plane_slot = 0;
    quad_slot = 0;
    primitives = 0;
    planes_taken = 0;
    quads_taken = 0;
    slot_credits = 0;
    compare_on = 1'b0;
    clean_following = 1'b0;
    compared_edges = 0;
    clean_edges = 0;
    probe_rst_before = 1'b1;
    probe_enable_before = 1'b1;
    reset_rises = 0;
    reset_falls = 0;
    reset_pulses = 0;
    rises_high_phase = 0;
    fall_offered = 0;
    disables = 0;
    disables_with_quad = 0;
    allocations_disabled = 0;
    enables_with_quad = 0;
    shifts = 0;
    for (int group = 0; group < GROUPS; group++) begin
      rise_groups[group] = 0;
      fall_groups[group] = 0;
    end
    clear_traffic();

    if (!$value$plusargs("test=%s", test_name)) test_name = "reset";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.625;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 200.0;
    if (!$value$plusargs("seed=%d", random_state)) random_state = text_hash(test_name);
    random_state = random_state | 32'h1;
    pclk_phase_ns = real'(next_random() % 5000) / 1000.0;
    $display("run %s: clk %0.3f ns, pclk 5 ns starting %0.3f ns late, seed %0d", test_name, period_ns,
             pclk_phase_ns, random_state);

    fork
      begin
        #(limit_us * 1000.0);
        abort_run($sformatf("watchdog: run still going after %0.1f us", limit_us));
      end
    join_none

    // the reset run keeps its clean copy in reset until the first reset in traffic ends, and only it and the shift run compare it
    clean_held = test_name == "reset";

    // outputs are judged once the reset has acted
    #(2.0 * period_ns + 0.01);
    gate_check_pkg::armed = 1'b1;
    compare_on = 1'b1;
    clean_following = test_name == "shift";
    #(30.0);
    rst_n = 1'b1;
    #(7.3);
    presetn = 1'b1;
    wait_clk(300);
    apb_quiet = 1'b0;

    if (test_name == "reset") test_reset();
    else if (test_name == "reset_edge") test_reset_edge();
    else if (test_name == "enable") test_enable();
    else if (test_name == "shift") test_shift();
    else fail({"unknown test ", test_name});
    end_run();
  end

  task automatic show_groups(string edge_name, int count, int counts [GROUPS]);
    string text;
    text = "";
    for (int group = 0; group < GROUPS; group++) text = {text, $sformatf(" %s %0d", group_names[group], counts[group])};
    $display("%s of %0d internal resets (power-on included), enables active:%s", edge_name, count, text);
  endtask

  task automatic end_run();
    apb_quiet = 1'b1;
    $display("traffic: %0d primitives, %0d planes, %0d quads, %0d slot credits; %0d cycles compared with release 2.0, %0d with the copy reset from idle",
             primitives, planes_taken, quads_taken, slot_credits, compared_edges, clean_edges);
    show_groups("rise", reset_rises, rise_groups);
    show_groups("fall", reset_falls, fall_groups);
    $display("resets: %0d rst_n pulses, %0d falling in the high phase of clk, %0d internal releases with both links offered",
             reset_pulses, rises_high_phase, fall_offered);
    $display("enable: %0d disables, %0d with a quad in the link buffer, %0d quads allocated while disabled, %0d enables with a quad offered",
             disables, disables_with_quad, allocations_disabled, enables_with_quad);
    $display("gates: %0d checked, %0d of them with test_enable high, %0d gated clock pulses, %0d of %0d cycles with test_enable latched gave a pulse, %0d shifts",
             gate_check_pkg::gates, gate_check_pkg::tested, gate_check_pkg::pulses, gate_check_pkg::test_pulses,
             gate_check_pkg::test_cycles, shifts);

    // each run must have reached its hazard
    if (gate_check_pkg::gates == 0) fail("no clock gate was checked");
    if (test_name == "reset_edge") begin
      for (int group = 0; group < GROUPS; group++)
        if (group_names[group] inside {"Q1", "L1", "L2", "L5", "S1", "P1", "I1"} && rise_groups[group] == 0)
          fail($sformatf("no internal reset rose while the %s enable was active", group_names[group]));
      if (rises_high_phase == 0 || rises_high_phase == reset_pulses)
        fail("rst_n did not fall in both phases of clk");
      if (fall_offered == 0) fail("no internal reset ended with both links offered");
    end
    if (test_name == "enable" && (allocations_disabled == 0 || enables_with_quad == 0))
      fail("no quad was allocated while CTRL.ENABLE was 0, or none waited for the enable");
    if (test_name == "shift" && (shifts != 3 || gate_check_pkg::tested != gate_check_pkg::gates))
      fail($sformatf("%0d of %0d clock gates were checked with test_enable high", gate_check_pkg::tested,
                     gate_check_pkg::gates));

    $display("FIGURE cycles %0d", edge_count);
    if (fail_count + gate_check_pkg::failures != 0) begin
      $display("BENCH FAIL %0d checks failed", fail_count + gate_check_pkg::failures);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
