`timescale 1ns/1ps

module mvi_tb;

  localparam int LANES = 4;
  localparam int CREDITS = 8;
  localparam int SLOTS = 64;
  localparam int DESTINATIONS = 64;
  localparam int SCRUB_CYCLES = 256;
  localparam int MAX_PLANES = 16384;
  localparam int MAX_QUADS = 16384;
  localparam int MAX_RESULTS = 262144;
  localparam int STALL_LIMIT = 8000;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int CONFLICTS_MINIMUM = 4000;
  localparam int OVERTAKE_BOUND = 127 + 17 * (LANES + 1);
  localparam int ISSUE_ALLOWANCE = 64;
  localparam real PCLK_HALF_NS = 2.5;
  localparam real RESET_NS = 20.0;
  localparam real HOLD_NS = 0.05;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_RESULTS = 12'h010;
  localparam logic [11:0] ADDR_FRAGMENTS = 12'h014;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4D56_0000 + LANES;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam logic [3:0] ERROR_TAG = 4'b0001;
  localparam logic [3:0] ERROR_PLANE = 4'b0010;
  localparam logic [3:0] ERROR_QUAD = 4'b0100;
  localparam logic [3:0] ERROR_CREDIT = 4'b1000;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_UNEVEN = 1;
  localparam int CREDIT_HOLD = 2;
  localparam int CREDIT_LOCKSTEP = 3;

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
  string case_dir;
  real period_ns;
  real pclk_phase_ns;
  real limit_us;
  int unsigned random_state;
  int fail_count;
  int fail_shown;
  string abort_reason;
  event abort_event;

  // case and program data
  logic [135:0] plane_mem [MAX_PLANES];
  logic [303:0] quad_mem [MAX_QUADS];
  logic [43:0] expect_mem [MAX_RESULTS];
  logic [31:0] count_mem [5];
  logic [31:0] slot_mem [SLOTS];
  int expect_base [MAX_QUADS];
  int plane_total;
  int quad_total;
  int expect_total;
  logic program_from_case;
  logic [3:0] error_expected;

  // drivers
  logic traffic_on;
  int plane_release;
  int quad_release;
  int plane_next;
  int quad_next;
  int plane_idle;
  int quad_idle;
  logic plane_loaded;
  logic quad_loaded;
  logic plane_presenting;
  logic quad_presenting;
  int program_credits [SLOTS];

  // core domain state since the last core reset
  int edge_count;
  int reset_low_edges;
  int release_edge;
  int scrub_seen_edges;
  logic core_armed;
  logic slot_busy [SLOTS];
  logic slot_resident [SLOTS];
  logic slot_marker [SLOTS][2];
  logic [15:0] slot_written [SLOTS];
  int planes_accepted;
  int quads_accepted;
  int fragments_accepted;
  int results_seen;
  int slot_credits_seen;
  int stall_edges;
  logic quads_closed;
  logic replay_after_reset;
  logic bench_ready;

  // outstanding quads, in acceptance order per destination
  int accept_edge [MAX_QUADS];
  int first_result_edge [MAX_QUADS];
  int remaining [MAX_QUADS];
  logic [63:0] received [MAX_QUADS];
  int next_same [MAX_QUADS];
  int dest_head [DESTINATIONS];
  int dest_tail [DESTINATIONS];
  int outstanding;
  int program_results;
  int first_accept_edge;
  int last_result_edge;

  // issue fairness
  int older_same [MAX_QUADS];
  int final_result_edge [MAX_QUADS];
  int plane_edge [MAX_QUADS];
  int plane_waiting_next [MAX_QUADS];
  int slot_plane_edge [SLOTS];
  int slot_plane_waiting [SLOTS];
  int credit_late_edge;
  int fairness_checked;
  int fairness_worst;

  // result channels
  int lane_credits [LANES];
  int lane_owed [LANES];
  int lane_results [LANES];
  int lane_held [LANES];
  int lane_quiet [LANES];
  int lane_burst [LANES];
  int lane_wait [LANES];
  logic [31:0] lane_delay [LANES];
  int credit_mode;
  logic [LANES-1:0] credit_extra;
  logic lockstep_burst;

  // apb domain
  int apb_low_edges;
  logic apb_armed;
  logic [31:0] apb_data;
  logic apb_error;
  logic apb_done;
  realtime apb_done_time;
  realtime core_reset_fall;
  realtime ready_after_fall;
  logic apb_request;
  logic apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;

  // stale-row cases, alone or after a case run
  logic stale_after;
  logic case_finished;
  logic count_plane_waits;
  int plane_waits;

  // loop bounds held in variables, so the simulator does not unroll these loops at every call
  int slot_count = SLOTS;
  int pixel_count = 4;
  int sweep_steps = 64;
  int reset_phases = 6;

  // synthetic traffic values
  int synth_base [SLOTS][16][2];
  int synth_d1 [SLOTS][16][2];
  int synth_d2 [SLOTS][16][2];
  logic [15:0] synth_have [SLOTS][2];

  // helpers

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash = 32'd2166136261;
    for (int k = 0; k < text.len(); k++) hash = (hash ^ text[k]) * 32'd16777619;
    return hash;
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic int quad_components(logic [303:0] entry);
    return entry[277:274] == 4'd0 ? 16 : int'(entry[277:274]);
  endfunction

  function automatic int quad_results(logic [303:0] entry);
    return popcount4(entry[266:263]) * quad_components(entry);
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

  task automatic dump_state();
    logic [303:0] entry;
    int quad;
    int slot;
    $display("state: edge %0d planes %0d/%0d (release %0d, presenting %0b) quads %0d/%0d (release %0d, presenting %0b)",
             edge_count, plane_next, plane_total, plane_release, plane_presenting,
             quad_next, quad_total, quad_release, quad_presenting);
    $display("state: outstanding results %0d, results %0d, slot credits %0d", outstanding, results_seen, slot_credits_seen);
    for (int lane = 0; lane < LANES; lane++)
      $display("state: lane %0d credits %0d owed %0d results %0d", lane, lane_credits[lane], lane_owed[lane], lane_results[lane]);
    for (int dest = 0; dest < slot_count; dest++) begin
      if (dest_head[dest] < 0) continue;
      quad = dest_head[dest];
      entry = quad_mem[quad];
      slot = entry[261:256];
      $display("state: destination %0d waits on quad %0d of slot %0d view %0d (%0d results missing, slot resident %b)",
               dest, quad, slot, entry[262], remaining[quad], slot_resident[slot]);
    end
  endtask

  // the dump is large, so it is kept in one process rather than expanded at every call
  task automatic abort_run(string why);
    abort_reason = why;
    ->abort_event;
  endtask

  initial begin
    @(abort_event);
    fail(abort_reason);
    dump_state();
    $display("BENCH FAIL %0d checks failed, run stopped: %s", fail_count, abort_reason);
    $fatal(1, "BENCH FAIL");
  end

  // program set-up

  task automatic program_clear();
    if (plane_presenting || quad_presenting || outstanding != 0) fail("program replaced while traffic was still in flight");
    plane_total = 0;
    quad_total = 0;
    expect_total = 0;
    plane_release = MAX_PLANES;
    quad_release = MAX_QUADS;
    program_from_case = 1'b0;
    program_restart();
  endtask

  task automatic program_restart();
    plane_next = 0;
    quad_next = 0;
    plane_loaded = 1'b0;
    quad_loaded = 1'b0;
    program_results = 0;
    first_accept_edge = -1;
    last_result_edge = -1;
    for (int slot = 0; slot < slot_count; slot++) begin
      program_credits[slot] = 0;
      slot_plane_waiting[slot] = -1;
    end
  endtask

  task automatic load_case(string name);
    string path;
    int results;
    path = {case_dir, "/", name, "/"};
    program_clear();
    foreach (count_mem[k]) count_mem[k] = '1;
    foreach (slot_mem[k]) slot_mem[k] = '1;
    $readmemh({path, "counts.hex"}, count_mem);
    $readmemh({path, "slots.hex"}, slot_mem);
    if (count_mem[0] === '1 || $isunknown(count_mem[4]) || count_mem[4] === '1)
      abort_run({"case files missing or short: ", path, "counts.hex"});
    if (slot_mem[SLOTS-1] === '1 || $isunknown(slot_mem[SLOTS-1]))
      abort_run({"case files missing or short: ", path, "slots.hex"});
    if (count_mem[0] >= MAX_PLANES || count_mem[1] >= MAX_QUADS || count_mem[2] >= MAX_RESULTS)
      abort_run($sformatf("case %s is larger than the bench holds (%0d planes, %0d quads, %0d results)",
                          name, count_mem[0], count_mem[1], count_mem[2]));
    plane_total = count_mem[0];
    quad_total = count_mem[1];
    expect_total = count_mem[2];
    for (int k = 0; k <= plane_total; k++) plane_mem[k] = '1;
    for (int k = 0; k <= quad_total; k++) quad_mem[k] = '1;
    for (int k = 0; k <= expect_total; k++) expect_mem[k] = '1;
    $readmemh({path, "planes.hex"}, plane_mem);
    $readmemh({path, "quads.hex"}, quad_mem);
    $readmemh({path, "expect.hex"}, expect_mem);
    if ((plane_total > 0 && plane_mem[plane_total-1] === '1) || plane_mem[plane_total] !== '1)
      fail({"planes.hex does not hold exactly the planes that counts.hex gives: ", path});
    if ((quad_total > 0 && quad_mem[quad_total-1] === '1) || quad_mem[quad_total] !== '1)
      fail({"quads.hex does not hold exactly the quads that counts.hex gives: ", path});
    if ((expect_total > 0 && expect_mem[expect_total-1] === '1) || expect_mem[expect_total] !== '1)
      fail({"expect.hex does not hold exactly the results that counts.hex gives: ", path});
    results = 0;
    for (int q = 0; q < quad_total; q++) begin
      expect_base[q] = results;
      results += quad_results(quad_mem[q]);
    end
    if (results != expect_total)
      fail($sformatf("quads.hex asks for %0d results, expect.hex holds %0d", results, expect_total));
    error_expected = count_mem[4][3:0];
    program_from_case = 1'b1;
    $display("case %s: %0d planes, %0d quads, %0d results, %0d slot credits, ERROR 0x%0h expected",
             name, plane_total, quad_total, expect_total, count_mem[3], error_expected);
  endtask

  // synthetic traffic, with integer plane values so the sums are exact

  task automatic add_plane(int slot, int component, logic [1:0] mask, logic first, logic last,
                           int base, int d1, int d2, int idle, int slot_use);
    logic [135:0] entry;
    entry = '0;
    entry[31:0] = int_to_float(base);
    entry[63:32] = int_to_float(d1);
    entry[95:64] = int_to_float(d2);
    entry[101:96] = slot[5:0];
    entry[105:102] = component[3:0];
    entry[107:106] = mask;
    entry[108] = first;
    entry[109] = last;
    entry[127:112] = idle[15:0];
    entry[135:128] = slot_use[7:0];
    plane_mem[plane_total] = entry;
    plane_total++;
    if (first) begin
      synth_have[slot][0] = '0;
      synth_have[slot][1] = '0;
    end
    for (int view = 0; view < 2; view++) begin
      if (!mask[view]) continue;
      synth_have[slot][view][component] = 1'b1;
      synth_base[slot][component][view] = base;
      synth_d1[slot][component][view] = d1;
      synth_d2[slot][component][view] = d2;
    end
  endtask

  // pixel p has i = p + 1 + offset and j = 2 * p + 1
  task automatic add_quad(int slot, int view, logic [3:0] coverage, int dest, logic last, int components,
                          int offset, int idle, int slot_use, logic [1:0] reserved);
    logic [303:0] entry;
    int value;
    entry = '0;
    for (int pixel = 0; pixel < pixel_count; pixel++) begin
      entry[64*pixel +: 32] = int_to_float(pixel + 1 + offset);
      entry[64*pixel+32 +: 32] = int_to_float(2 * pixel + 1);
    end
    entry[261:256] = slot[5:0];
    entry[262] = view[0];
    entry[266:263] = coverage;
    entry[272:267] = dest[5:0];
    entry[273] = last;
    entry[277:274] = components[3:0];
    entry[279:278] = reserved;
    entry[295:280] = idle[15:0];
    entry[303:296] = slot_use[7:0];
    quad_mem[quad_total] = entry;
    expect_base[quad_total] = expect_total;
    quad_total++;
    for (int pixel = 0; pixel < pixel_count; pixel++) begin
      if (!coverage[pixel]) continue;
      for (int component = 0; component < (components == 0 ? 16 : components); component++) begin
        if (synth_have[slot][view][component]) begin
          value = synth_base[slot][component][view] + (pixel + 1 + offset) * synth_d1[slot][component][view]
                  + (2 * pixel + 1) * synth_d2[slot][component][view];
          expect_mem[expect_total] = {dest[5:0], pixel[1:0], component[3:0], int_to_float(value)};
        end else begin
          expect_mem[expect_total] = {dest[5:0], pixel[1:0], component[3:0], CANONICAL_NAN};
        end
        expect_total++;
      end
    end
  endtask

  // a complete primitive on one slot: components 0..count-1 in both views
  task automatic add_primitive(int slot, int count, int seed, int idle, int slot_use);
    for (int component = 0; component < count; component++)
      add_plane(slot, component, 2'b11, component == 0, component == count - 1,
                seed + 3 * component, component + 1, 2 - component, component == 0 ? idle : 0, slot_use);
  endtask

  // every component view-dependent: a plane per view, view 1 offset by 1000
  task automatic add_split_primitive(int slot, int count, int seed, int slot_use);
    for (int component = 0; component < count; component++) begin
      add_plane(slot, component, 2'b01, component == 0, 1'b0, seed + 3 * component, component + 1, 2 - component, 0, slot_use);
      add_plane(slot, component, 2'b10, 1'b0, component == count - 1, seed + 1000 - component, 3, component, 0, slot_use);
    end
  endtask

  // core domain, one call per rising clk edge

  always @(posedge clk) core_edge();

  task automatic core_edge();
    edge_count++;
    if (!rst_n) begin
      core_reset_edge();
      return;
    end
    if (reset_low_edges > 0) begin
      release_edge = edge_count;
      scrub_seen_edges = -1;
      reset_low_edges = 0;
    end
    if (!core_armed) return;
    check_core_outputs();
    take_slot_credit();
    take_results();
    return_credits();
    drive_planes();
    drive_quads();
    watch_progress();
  endtask

  task automatic core_reset_edge();
    if (plane_ready !== 1'b0 || quad_ready !== 1'b0)
      fail($sformatf("ready high at a clk edge with rst_n low (plane_ready %b, quad_ready %b)", plane_ready, quad_ready));
    if (reset_low_edges >= 1 && core_armed && (res_valid !== '0 || slot_credit_valid !== 1'b0))
      fail($sformatf("res_valid %b or slot_credit_valid %b still high in core reset", res_valid, slot_credit_valid));
    reset_low_edges++;
    if (reset_low_edges >= 2) core_armed = 1'b1;
    plane_valid <= 1'b0;
    quad_valid <= 1'b0;
    res_credit <= '0;
    plane_presenting = 1'b0;
    quad_presenting = 1'b0;
    clear_core_state();
    program_restart();
    if (!replay_after_reset) traffic_on = 1'b0;
  endtask

  task automatic clear_core_state();
    for (int slot = 0; slot < slot_count; slot++) begin
      slot_busy[slot] = 1'b0;
      slot_resident[slot] = 1'b0;
      slot_marker[slot][0] = 1'b0;
      slot_marker[slot][1] = 1'b0;
      slot_written[slot] = '0;
    end
    for (int dest = 0; dest < slot_count; dest++) begin
      dest_head[dest] = -1;
      dest_tail[dest] = -1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credits[lane] = CREDITS;
      lane_owed[lane] = 0;
      lane_results[lane] = 0;
      lane_quiet[lane] = 0;
      lane_burst[lane] = 0;
      lane_wait[lane] = 0;
      lane_delay[lane] = '0;
    end
    credit_extra = '0;
    lockstep_burst = 1'b0;
    outstanding = 0;
    planes_accepted = 0;
    quads_accepted = 0;
    fragments_accepted = 0;
    results_seen = 0;
    slot_credits_seen = 0;
    stall_edges = 0;
    error_expected = program_from_case ? count_mem[4][3:0] : 4'b0;
  endtask

  task automatic check_core_outputs();
    if ($isunknown({plane_ready, quad_ready, res_valid, slot_credit_valid}))
      fail($sformatf("control output unknown: plane_ready %b quad_ready %b res_valid %b slot_credit_valid %b",
                     plane_ready, quad_ready, res_valid, slot_credit_valid));
    if (plane_ready === 1'b1 && scrub_seen_edges < 0) begin
      scrub_seen_edges = edge_count - release_edge;
      if (scrub_seen_edges < SCRUB_CYCLES)
        fail($sformatf("plane_ready rose %0d cycles after rst_n released, before the %0d-cycle scrub",
                       scrub_seen_edges, SCRUB_CYCLES));
    end
    if (quads_closed && quad_ready !== 1'b0) fail("quad_ready high with CTRL.ENABLE = 0");
  endtask

  task automatic take_slot_credit();
    int slot;
    if (slot_credit_valid !== 1'b1) return;
    if ($isunknown(slot_credit_id)) begin
      fail("slot_credit_id unknown");
      return;
    end
    slot = slot_credit_id;
    stall_edges = 0;
    if (!slot_resident[slot] || !slot_marker[slot][0] || !slot_marker[slot][1])
      fail($sformatf("slot credit for slot %0d, which is not resident with both last-quad markers (resident %b, markers %b%b)",
                     slot, slot_resident[slot], slot_marker[slot][1], slot_marker[slot][0]));
    slot_busy[slot] = 1'b0;
    slot_resident[slot] = 1'b0;
    slot_marker[slot][0] = 1'b0;
    slot_marker[slot][1] = 1'b0;
    program_credits[slot]++;
    slot_credits_seen++;
  endtask

  task automatic take_results();
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane] === 1'b1) begin
        lane_quiet[lane] = 0;
        stall_edges = 0;
        if (lane_credits[lane] == 0) fail($sformatf("res_valid[%0d] with no credit left", lane));
        else lane_credits[lane]--;
        lane_owed[lane]++;
        lane_results[lane]++;
        results_seen++;
        check_result(lane, res_data[44*lane +: 44]);
      end else begin
        lane_quiet[lane]++;
      end
      if (res_credit[lane]) begin
        if (lane_credits[lane] >= CREDITS) error_expected |= ERROR_CREDIT;
        else lane_credits[lane]++;
      end
    end
  endtask

  task automatic check_result(int lane, logic [43:0] word);
    logic [5:0] dest;
    logic [1:0] pixel;
    logic [3:0] component;
    logic [3:0] coverage;
    int quad;
    int later;
    int components;
    int index;
    if ($isunknown(word)) begin
      fail($sformatf("lane %0d result unknown: %h", lane, word));
      return;
    end
    {dest, pixel, component} = word[43:32];
    quad = dest_head[dest];
    if (quad < 0) begin
      fail($sformatf("lane %0d result %h: no quad for destination %0d expects a result", lane, word, dest));
      return;
    end
    coverage = quad_mem[quad][266:263];
    components = quad_components(quad_mem[quad]);
    if (!coverage[pixel] || component >= components || received[quad][16*pixel+component]) begin
      later = find_later(quad, word);
      if (later >= 0)
        fail($sformatf("lane %0d result %h belongs to quad %0d, but quad %0d of destination %0d still misses %0d results",
                       lane, word, later, quad, dest, remaining[quad]));
      else if (received[quad][16*pixel+component] && coverage[pixel] && component < components)
        fail($sformatf("lane %0d result %h repeats pixel %0d component %0d of quad %0d", lane, word, pixel, component, quad));
      else
        fail($sformatf("lane %0d result %h is not expected from quad %0d (coverage %b, %0d components)",
                       lane, word, quad, coverage, components));
      return;
    end
    index = expect_base[quad] + popcount4(coverage & ((4'b1 << pixel) - 4'b1)) * components + component;
    if (expect_mem[index] !== word) begin
      later = find_later(quad, word);
      if (later >= 0)
        fail($sformatf("lane %0d result %h belongs to quad %0d, but quad %0d of destination %0d still misses %0d results",
                       lane, word, later, quad, dest, remaining[quad]));
      else
        fail($sformatf("lane %0d quad %0d pixel %0d component %0d: value %h, expected %h",
                       lane, quad, pixel, component, word[31:0], expect_mem[index][31:0]));
    end
    received[quad][16*pixel+component] = 1'b1;
    if (first_result_edge[quad] < 0) begin
      first_result_edge[quad] = edge_count;
      check_fairness(quad);
    end
    last_result_edge = edge_count;
    program_results++;
    outstanding--;
    remaining[quad]--;
    if (remaining[quad] == 0) begin
      final_result_edge[quad] = edge_count;
      dest_head[dest] = next_same[quad];
      if (dest_head[dest] < 0) dest_tail[dest] = -1;
    end
  endtask

  function automatic int find_later(int quad, logic [43:0] word);
    int later;
    int components;
    logic [3:0] coverage;
    logic [1:0] pixel;
    logic [3:0] component;
    pixel = word[37:36];
    component = word[35:32];
    later = next_same[quad];
    while (later >= 0) begin
      coverage = quad_mem[later][266:263];
      components = quad_components(quad_mem[later]);
      if (coverage[pixel] && component < components &&
          expect_mem[expect_base[later] + popcount4(coverage & ((4'b1 << pixel) - 4'b1)) * components + component] === word)
        return later;
      later = next_same[later];
    end
    return -1;
  endfunction

  // quads accepted after this one could issue that gave a result before its first
  // The quad is taken to be able to issue ISSUE_ALLOWANCE cycles after the latest of its acceptance, its
  // slot's last plane and the last result of the older quad with its destination, to give the block time
  // to see these events. The allowance exceeds the 18-cycle first-result latency of an idle block plus the
  // bank waits of the last plane's write and of the planes still queued ahead of it.
  task automatic check_fairness(int quad);
    int ready;
    int overtaken;
    int older;

    // the bound holds only while credits come back at once
    if (credit_late_edge >= accept_edge[quad]) return;

    ready = accept_edge[quad];
    if (plane_edge[quad] < 0) ready = edge_count;
    else if (plane_edge[quad] > ready) ready = plane_edge[quad];
    older = older_same[quad];
    if (older >= 0) begin
      if (final_result_edge[older] < 0) ready = edge_count;
      else if (final_result_edge[older] > ready) ready = final_result_edge[older];
    end
    ready += ISSUE_ALLOWANCE;

    overtaken = 0;
    for (int later = quad_next - 1; later > quad && accept_edge[later] > ready; later--)
      if (first_result_edge[later] >= 0 && first_result_edge[later] < edge_count) overtaken++;
    fairness_checked++;
    if (overtaken > fairness_worst) fairness_worst = overtaken;
    if (overtaken > OVERTAKE_BOUND)
      fail($sformatf("quad %0d (accepted at edge %0d) gave its first result after %0d quads accepted after edge %0d, above %0d",
                     quad, accept_edge[quad], overtaken, ready, OVERTAKE_BOUND));
  endtask

  task automatic return_credits();
    logic [LANES-1:0] give;
    logic spent;
    give = '0;
    if (credit_mode != CREDIT_PROMPT) credit_late_edge = edge_count;

    // lockstep: no channel gets credits back until every busy channel has spent all of its own
    if (credit_mode == CREDIT_LOCKSTEP && !lockstep_burst) begin
      spent = 1'b0;
      lockstep_burst = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_owed[lane] > 0) spent = 1'b1;
        if (lane_owed[lane] < CREDITS && lane_quiet[lane] <= 24) lockstep_burst = 1'b0;
      end
      lockstep_burst = lockstep_burst && spent;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (credit_extra[lane]) begin
        give[lane] = 1'b1;
        credit_extra[lane] = 1'b0;
        continue;
      end
      lane_delay[lane] = {lane_delay[lane][30:0], res_valid[lane] === 1'b1};
      if (lane_owed[lane] == 0) continue;
      case (credit_mode)
        CREDIT_PROMPT: give[lane] = 1'b1;
        CREDIT_HOLD: give[lane] = 1'b0;
        CREDIT_LOCKSTEP: give[lane] = lockstep_burst;
        default: give[lane] = uneven_credit(lane);
      endcase
      if (give[lane]) lane_owed[lane]--;
    end
    if (lockstep_burst) begin
      lockstep_burst = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (lane_owed[lane] > 0) lockstep_burst = 1'b1;
    end
    res_credit <= give;
  endtask

  // each channel returns its credits in its own pattern
  function automatic logic uneven_credit(int lane);
    case (lane % 4)
      0: begin
        if (lane_burst[lane] == 0 && (lane_owed[lane] >= CREDITS || lane_quiet[lane] > 40)) lane_burst[lane] = lane_owed[lane];
        if (lane_burst[lane] > 0) begin
          lane_burst[lane]--;
          return 1'b1;
        end
        return 1'b0;
      end
      1: return lane_delay[lane][23] || lane_quiet[lane] > 64;
      2: begin
        if ((edge_count % 512) < 120) return 1'b0;
        return (next_random() % 3) == 0;
      end
      default: begin
        if (lane_burst[lane] == 0 && lane_wait[lane] == 0 && (lane_owed[lane] >= 4 || lane_quiet[lane] > 40))
          lane_wait[lane] = 1 + next_random() % 16;
        if (lane_wait[lane] > 0) begin
          lane_wait[lane]--;
          if (lane_wait[lane] == 0) lane_burst[lane] = lane_owed[lane];
        end
        if (lane_burst[lane] > 0) begin
          lane_burst[lane]--;
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  task automatic drive_planes();
    logic [135:0] entry;
    int slot;
    if (count_plane_waits && plane_presenting && plane_ready !== 1'b1) plane_waits++;
    if (plane_presenting && plane_ready === 1'b1) begin
      accept_plane(plane_mem[plane_next]);
      plane_next++;
      plane_loaded = 1'b0;
      plane_presenting = 1'b0;
    end
    if (!plane_presenting && traffic_on && plane_next < plane_total && plane_next < plane_release) begin
      entry = plane_mem[plane_next];
      slot = entry[101:96];
      if (!plane_loaded) begin
        plane_idle = entry[127:112];
        plane_loaded = 1'b1;
      end
      if (program_credits[slot] >= int'(entry[135:128])) begin
        if (plane_idle > 0) plane_idle--;
        else plane_presenting = 1'b1;
      end
    end
    plane_valid <= plane_presenting;
    if (plane_presenting) plane_data <= plane_mem[plane_next][109:0];
  endtask

  task automatic accept_plane(logic [135:0] entry);
    int slot;
    int component;
    slot = entry[101:96];
    component = entry[105:102];
    stall_edges = 0;
    planes_accepted++;
    if (slot_resident[slot]) return;
    slot_busy[slot] = 1'b1;
    if (entry[107:106] != 2'b00) slot_written[slot][component] = 1'b1;
    if (!entry[109]) return;
    slot_resident[slot] = 1'b1;
    slot_plane_edge[slot] = edge_count;
    for (int quad = slot_plane_waiting[slot]; quad >= 0; quad = plane_waiting_next[quad]) plane_edge[quad] = edge_count;
    slot_plane_waiting[slot] = -1;
  endtask

  task automatic drive_quads();
    logic [303:0] entry;
    int slot;
    if (quad_presenting && quad_ready === 1'b1) begin
      accept_quad(quad_next);
      quad_next++;
      quad_loaded = 1'b0;
      quad_presenting = 1'b0;
    end
    if (!quad_presenting && traffic_on && quad_next < quad_total && quad_next < quad_release) begin
      entry = quad_mem[quad_next];
      slot = entry[261:256];
      if (!quad_loaded) begin
        quad_idle = entry[295:280];
        quad_loaded = 1'b1;
      end
      if (program_credits[slot] >= int'(entry[303:296])) begin
        if (quad_idle > 0) quad_idle--;
        else quad_presenting = 1'b1;
      end
    end
    quad_valid <= quad_presenting;
    if (quad_presenting) quad_data <= quad_mem[quad_next][279:0];
  endtask

  task automatic accept_quad(int quad);
    logic [303:0] entry;
    int dest;
    int slot;
    entry = quad_mem[quad];
    dest = entry[272:267];
    slot = entry[261:256];
    stall_edges = 0;
    quads_accepted++;
    fragments_accepted += popcount4(entry[266:263]);
    if (first_accept_edge < 0) first_accept_edge = edge_count;
    accept_edge[quad] = edge_count;
    first_result_edge[quad] = -1;
    received[quad] = '0;
    remaining[quad] = quad_results(entry);
    next_same[quad] = -1;
    if (entry[273]) slot_marker[entry[261:256]][entry[262]] = 1'b1;
    if (remaining[quad] == 0) return;
    outstanding += remaining[quad];
    older_same[quad] = dest_tail[dest];
    final_result_edge[quad] = -1;
    if (slot_resident[slot]) begin
      plane_edge[quad] = slot_plane_edge[slot];
    end else begin
      plane_edge[quad] = -1;
      plane_waiting_next[quad] = slot_plane_waiting[slot];
      slot_plane_waiting[slot] = quad;
    end
    if (dest_tail[dest] >= 0) next_same[dest_tail[dest]] = quad;
    else dest_head[dest] = quad;
    dest_tail[dest] = quad;
  endtask

  task automatic watch_progress();
    logic waiting;
    waiting = outstanding > 0 || plane_presenting || quad_presenting;
    for (int lane = 0; lane < LANES; lane++) if (lane_owed[lane] > 0 && credit_mode != CREDIT_HOLD) waiting = 1'b1;
    if (!waiting) begin
      stall_edges = 0;
      return;
    end
    stall_edges++;
    if (stall_edges > STALL_LIMIT) abort_run($sformatf("no transfer, result or slot credit for %0d cycles", STALL_LIMIT));
  endtask

  // apb domain

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= 2) apb_armed = 1'b1;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b at a pclk edge with presetn low", apb_pready));
    end else begin
      apb_low_edges = 0;
      if (apb_armed && $isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
    end
  end

  // returns with apb_done low when presetn cut the transfer short
  // The drives wait HOLD_NS after the edge. The simulator runs nonblocking assignments of this
  // process as blocking ones, so a drive at the edge itself could reach the bridge at that edge.
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata);
    int waited;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_data = '0;
    @(posedge pclk);
    if (!presetn) return;
    #(HOLD_NS);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (presetn) begin
      #(HOLD_NS);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready === 1'b1) begin
          apb_data = apb_prdata;
          apb_error = apb_pslverr;
          apb_done = 1'b1;
          apb_done_time = $realtime;
          if ((apb_pslverr === 1'b1 || write) && apb_prdata !== 32'h0)
            fail($sformatf("%s of 0x%03h ended with PSLVERR %b and read data 0x%08h, not 0",
                           write ? "write" : "read", address, apb_pslverr, apb_prdata));
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) abort_run($sformatf("APB transfer to 0x%03h without apb_pready", address));
      end
    end
    #(HOLD_NS);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // one process drives the APB, the sequences queue their transfers to it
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

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    apb_read(address);
    if (!apb_done || apb_error)
      fail($sformatf("%s: read of 0x%03h ended with PSLVERR %b (done %b)", what, address, apb_error, apb_done));
    else if ((apb_data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, apb_data, expected, mask));
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic error, string what);
    apb_write(address, data);
    if (!apb_done || apb_error !== error)
      fail($sformatf("%s: write to 0x%03h gave PSLVERR %b, expected %b", what, address, apb_error, error));
  endtask

  task automatic wait_idle(string what);
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(ADDR_STATUS);
      if (apb_done && !apb_error && apb_data[0] === 1'b1) return;
    end
    fail({what, ": STATUS.IDLE did not rise"});
  endtask

  task automatic check_counters(string what);
    int busy;
    busy = 0;
    for (int slot = 0; slot < slot_count; slot++) busy += int'(slot_busy[slot]);
    wait_idle(what);
    read_expect(ADDR_STATUS, {17'b0, 7'(busy), 7'b0, 1'b1}, 32'h0000_7F01, {what, ", STATUS"});
    read_expect(ADDR_RESULTS, results_seen, '1, {what, ", RESULTS"});
    read_expect(ADDR_FRAGMENTS, fragments_accepted, '1, {what, ", FRAGMENTS"});
    read_expect(ADDR_ERROR, {28'b0, error_expected}, '1, {what, ", ERROR"});
  endtask

  // sequences

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic core_reset(real length_ns);
    core_reset_fall = $realtime;
    ready_after_fall = -1.0;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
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
    if (plane_ready !== 1'b1) fail("plane_ready did not rise after the scrub");
  endtask

  task automatic start_traffic();
    @(negedge clk);
    program_restart();
    traffic_on = 1'b1;
  endtask

  task automatic wait_traffic(string what);
    @(negedge clk);
    while (plane_next < plane_total || quad_next < quad_total || plane_presenting || quad_presenting || outstanding > 0)
      @(negedge clk);
    wait_clk(64);
    if (program_results != expect_total)
      fail($sformatf("%s: %0d results of %0d arrived", what, program_results, expect_total));
  endtask

  function automatic logic credits_settled();
    for (int slot = 0; slot < slot_count; slot++) if (program_credits[slot] != int'(slot_mem[slot])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_case(string what);
    int credits;

    // The return check takes one slot every four cycles, so a case that ends with many slots waiting for
    // their return can still owe credits after the last result.
    for (int waited = 0; waited < 8 * SLOTS && !credits_settled(); waited++) @(negedge clk);

    credits = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      credits += program_credits[slot];
      if (program_credits[slot] != int'(slot_mem[slot]))
        fail($sformatf("%s: slot %0d returned %0d times, expected %0d", what, slot, program_credits[slot], slot_mem[slot]));
    end
    if (credits != int'(count_mem[3])) fail($sformatf("%s: %0d slot credits, expected %0d", what, credits, count_mem[3]));
  endtask

  task automatic run_case(string name, int mode);
    load_case(name);
    credit_mode = mode;
    start_traffic();
    wait_traffic(name);
    check_case(name);
    check_counters(name);
  endtask

  // a result seen at edge E was driven by the edge before, so the latency counts to E - 1
  task automatic report_latency(int limit);
    int worst;
    int quad;
    worst = -1;
    quad = -1;
    for (int q = 0; q < quad_total; q++)
      if (quad_results(quad_mem[q]) > 0 && first_result_edge[q] - 1 - accept_edge[q] > worst) begin
        worst = first_result_edge[q] - 1 - accept_edge[q];
        quad = q;
      end
    $display("FIGURE first_result_cycles %0d", worst);
    if (worst < 0) fail("no quad of the latency case gave a result");
    else if (worst > limit)
      fail($sformatf("first result of quad %0d came %0d cycles after its acceptance, above %0d", quad, worst, limit));
  endtask

  task automatic report_rate(real minimum);
    real rate;
    rate = 0.0;
    if (last_result_edge > first_accept_edge && first_accept_edge >= 0)
      rate = real'(program_results) / real'(last_result_edge - first_accept_edge);
    $display("workload: %0d results in %0d cycles from the first accepted quad", program_results,
             last_result_edge - first_accept_edge);
    $display("FIGURE results_per_cycle %0.2f", rate);
    if (rate < minimum) fail($sformatf("results_per_cycle %0.2f is below %0.2f", rate, minimum));
  endtask

  // first access on the APB after a core reset: PSLVERR or data, then data
  task automatic apb_after_core_reset(string what);
    apb_read(ADDR_ID);
    if (apb_done && !apb_error && apb_data !== ID_VALUE)
      fail($sformatf("%s: first ID read after rst_n reads 0x%08h without PSLVERR", what, apb_data));
    wait_pclk(4);
    read_expect(ADDR_ID, ID_VALUE, '1, {what, ", ID after rst_n"});
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [9];
    logic outcome [64];
    int transitions;
    int count_before;
    string pattern;

    // reset values and read-only registers
    read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL reset value");
    read_expect(ADDR_ERROR, 32'h0, '1, "ERROR reset value");
    read_expect(ADDR_RESULTS, 32'h0, '1, "RESULTS reset value");
    read_expect(ADDR_FRAGMENTS, 32'h0, '1, "FRAGMENTS reset value");
    read_expect(ADDR_CONFLICTS, 32'h0, '1, "CONFLICTS reset value");
    wait_idle("after reset");
    read_expect(ADDR_STATUS, 32'h1, 32'h0000_7F01, "STATUS after reset");
    write_expect(ADDR_ID, 32'h0, 1'b0, "write to ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "write to STATUS");
    write_expect(ADDR_RESULTS, 32'hFFFF_FFFF, 1'b0, "write to RESULTS");
    write_expect(ADDR_FRAGMENTS, 32'h1234_5678, 1'b0, "write to FRAGMENTS");
    write_expect(ADDR_CONFLICTS, 32'hFFFF_FFFF, 1'b0, "write to CONFLICTS");
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after write");
    read_expect(ADDR_STATUS, 32'h1, 32'h0000_7F01, "STATUS after write");
    read_expect(ADDR_RESULTS, 32'h0, '1, "RESULTS after write");
    read_expect(ADDR_FRAGMENTS, 32'h0, '1, "FRAGMENTS after write");
    read_expect(ADDR_CONFLICTS, 32'h0, '1, "CONFLICTS after write");

    // unmapped offsets
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h03C, 12'h100, 12'h404, 12'h7FC, 12'h80C, 12'hFFC};
    foreach (unmapped[k]) begin
      apb_read(unmapped[k]);
      if (!apb_done || apb_error !== 1'b1 || apb_data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gave data 0x%08h PSLVERR %b", unmapped[k], apb_data, apb_error));
      write_expect(unmapped[k], 32'h0, 1'b1, "write to an unmapped offset");
    end
    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL after unmapped writes");

    // enable bit
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL write 0");
    read_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL after write 0");
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL write 1");
    read_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after write 1");

    // plain traffic, counters against the bench
    @(negedge clk);
    program_clear();
    add_split_primitive(3, 16, 10, 0);
    add_quad(3, 0, 4'b1111, 1, 1'b0, 0, 0, 0, 0, 2'b00);
    add_quad(3, 0, 4'b0110, 2, 1'b1, 0, 1, 0, 0, 2'b00);
    add_quad(3, 1, 4'b1011, 1, 1'b0, 0, 2, 0, 0, 2'b00);
    add_quad(3, 1, 4'b0000, 3, 1'b1, 4, 0, 0, 0, 2'b00);
    credit_mode = CREDIT_PROMPT;
    start_traffic();
    wait_traffic("apb counters");
    if (program_credits[3] != 1) fail("apb counters: slot 3 was not returned");
    check_counters("apb counters");

    // ENABLE = 0 while quads wait for planes still arriving
    @(negedge clk);
    program_clear();
    add_primitive(13, 2, 40, 0, 0);
    for (int component = 0; component < 2 * pixel_count; component++)
      add_plane(45, component, 2'b11, component == 0, component == 7, 100 + component, 1, 1,
                component == 0 ? 400 : 25, 0);
    add_quad(45, 0, 4'b1111, 4, 1'b0, 8, 0, 0, 0, 2'b00);
    add_quad(45, 1, 4'b1111, 5, 1'b1, 8, 1, 0, 0, 2'b00);
    add_quad(45, 0, 4'b0011, 6, 1'b1, 8, 2, 0, 0, 2'b00);
    add_quad(13, 0, 4'b1111, 7, 1'b1, 2, 0, 300, 0, 2'b00);
    add_quad(13, 1, 4'b0001, 7, 1'b1, 2, 0, 0, 0, 2'b00);
    start_traffic();
    wait (quad_next >= 3);
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable in traffic");
    @(negedge clk);
    quads_closed = 1'b1;
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.IDLE with quads parked");
    count_before = planes_accepted;
    wait_idle("ENABLE = 0 with parked quads");
    if (planes_accepted == count_before) fail("no plane was accepted while CTRL.ENABLE = 0");
    if (quad_next != 3) fail($sformatf("%0d quads accepted with CTRL.ENABLE = 0", quad_next - 3));
    if (outstanding != 0) fail("STATUS.IDLE rose while results were still missing");
    quads_closed = 1'b0;
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL enable");
    wait_traffic("apb enable");
    if (program_credits[45] != 1 || program_credits[13] != 1) fail("apb enable: slots 45 and 13 were not returned");
    check_counters("apb enable");

    // protocol errors and their clear
    @(negedge clk);
    program_clear();
    add_plane(9, 0, 2'b11, 1'b1, 1'b0, 7, 1, 1, 0, 0);
    add_plane(9, 1, 2'b00, 1'b0, 1'b1, 9, 1, 1, 0, 0);
    add_plane(9, 2, 2'b11, 1'b1, 1'b1, 11, 1, 1, 0, 0);
    synth_have[9][0] = 16'h0001;
    synth_have[9][1] = 16'h0001;
    add_quad(9, 0, 4'b0001, 8, 1'b1, 3, 0, 60, 0, 2'b00);
    add_quad(9, 1, 4'b1000, 9, 1'b1, 3, 0, 0, 0, 2'b00);
    start_traffic();
    wait_traffic("plane errors");
    error_expected = ERROR_PLANE | ERROR_TAG;
    if (program_credits[9] != 1) fail("plane errors: slot 9 was not returned");
    check_counters("plane errors");
    write_expect(ADDR_ERROR, {28'b0, ERROR_PLANE}, 1'b0, "clear ERROR.PLANE");
    error_expected = ERROR_TAG;
    read_expect(ADDR_ERROR, {28'b0, ERROR_TAG}, '1, "ERROR after clearing PLANE");
    write_expect(ADDR_ERROR, 32'hFFFF_FFF0, 1'b0, "clear no ERROR bit");
    read_expect(ADDR_ERROR, {28'b0, ERROR_TAG}, '1, "ERROR after writing zeros to its bits");
    write_expect(ADDR_ERROR, {28'b0, ERROR_TAG}, 1'b0, "clear ERROR.TAG");
    error_expected = 4'b0;
    read_expect(ADDR_ERROR, 32'h0, '1, "ERROR after clearing TAG");

    @(negedge clk);
    program_clear();
    add_primitive(10, 3, 20, 0, 0);
    add_quad(10, 0, 4'b0101, 10, 1'b1, 3, 0, 0, 0, 2'b10);
    add_quad(10, 1, 4'b1010, 10, 1'b1, 3, 1, 0, 0, 2'b00);
    start_traffic();
    wait_traffic("quad error");
    error_expected = ERROR_QUAD;
    check_counters("quad error");
    write_expect(ADDR_ERROR, {28'b0, ERROR_QUAD}, 1'b0, "clear ERROR.QUAD");
    error_expected = 4'b0;
    read_expect(ADDR_ERROR, 32'h0, '1, "ERROR after clearing QUAD");

    // a surplus credit is dropped, so every channel still stops after eight results
    @(negedge clk);
    credit_extra[2] = 1'b1;
    wait_clk(8);
    read_expect(ADDR_ERROR, {28'b0, ERROR_CREDIT}, '1, "ERROR after a surplus credit");
    write_expect(ADDR_ERROR, {28'b0, ERROR_CREDIT}, 1'b0, "clear ERROR.CREDIT");
    error_expected = 4'b0;
    read_expect(ADDR_ERROR, 32'h0, '1, "ERROR after clearing CREDIT");
    // all four quads on one destination, so the lanes drain it in the same cycles once credits return
    @(negedge clk);
    program_clear();
    add_primitive(11, 16, 50, 0, 0);
    for (int quad = 0; quad < pixel_count; quad++) add_quad(11, quad % 2, 4'b1111, 20, quad >= 2, 0, quad, 0, 0, 2'b00);
    credit_mode = CREDIT_HOLD;
    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = lane_results[lane];
    start_traffic();
    count_before = 0;
    while (count_before < 200) begin
      @(negedge clk);
      count_before = (res_valid !== '0) ? 0 : count_before + 1;
    end
    $display("apb: results per lane with no credit returned: %0d %0d %0d %0d",
             lane_results[0] - lane_held[0], lane_results[1] - lane_held[1],
             lane_results[2] - lane_held[2], lane_results[3] - lane_held[3]);
    if (program_results < CREDITS) fail("credit hold: fewer results than one channel's credits");
    credit_mode = CREDIT_PROMPT;
    wait_traffic("credit hold");
    check_counters("credit hold");

    // TAG set in the cycle of its clear: the quad is released at every clk offset around the write
    @(negedge clk);
    program_clear();
    add_plane(12, 0, 2'b11, 1'b1, 1'b1, 30, 1, 1, 0, 0);
    synth_have[12][0] = 16'h0001;
    synth_have[12][1] = 16'h0001;
    if (slot_written[12][1]) fail("slot 12 component 1 already holds a plane, the TAG sweep would not fail");
    for (int step = 0; step < sweep_steps; step++) add_quad(12, 0, 4'b0001, 30 + step % 8, 1'b0, 2, step % 5, 0, 0, 2'b00);
    add_quad(12, 0, 4'b0000, 40, 1'b1, 2, 0, 0, 0, 2'b00);
    add_quad(12, 1, 4'b0000, 40, 1'b1, 2, 0, 0, 0, 2'b00);
    quad_release = 0;
    start_traffic();
    wait (plane_next == 1);
    wait_clk(8);
    for (int step = 0; step < sweep_steps; step++) begin
      fork
        begin
          wait_pclk(1);
          wait_pclk(4);
          apb_write(ADDR_ERROR, {28'b0, ERROR_TAG});
        end
        begin
          wait_pclk(1);
          wait_clk(step);
          quad_release = step + 1;
        end
      join
      while (outstanding > 0 || quad_next <= step) @(negedge clk);
      wait_clk(16);
      apb_read(ADDR_ERROR);
      outcome[step] = apb_data[0];
    end
    transitions = 0;
    pattern = "";
    for (int step = 0; step < sweep_steps; step++) begin
      pattern = {pattern, outcome[step] ? "1" : "0"};
      if (step > 0 && outcome[step] != outcome[step-1]) transitions++;
    end
    $display("apb: ERROR.TAG after a clear racing a tag error, by quad offset: %s", pattern);
    if (outcome[0] !== 1'b0 || outcome[63] !== 1'b1 || transitions > 3)
      fail({"ERROR.TAG does not follow the order of error and clear: ", pattern});
    quad_release = MAX_QUADS;
    wait_traffic("tag sweep");
    error_expected = ERROR_TAG;
    check_counters("tag sweep");
    write_expect(ADDR_ERROR, 32'hF, 1'b0, "clear ERROR");
    error_expected = 4'b0;
    read_expect(ADDR_ERROR, 32'h0, '1, "ERROR at the end");
    apb_read(ADDR_CONFLICTS);
    $display("apb: CONFLICTS reads %0d", apb_data);

    // scan_mode takes the synchronized resets from their pins
    @(negedge clk);
    scan_mode = 1'b1;
    read_expect(ADDR_ID, ID_VALUE, '1, "ID with scan_mode high");
    small_program(33, 4);
    start_traffic();
    wait_traffic("scan_mode traffic");
    check_counters("scan_mode traffic");
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  // every row of the plane store holds a plane, and every destination drains through lanes in step
  task automatic test_credits(string name);
    int busy;
    run_case(name, CREDIT_UNEVEN);

    @(negedge clk);
    program_clear();
    for (int slot = 0; slot < slot_count; slot++) add_split_primitive(slot, 16, 20 * slot + 5, 0);
    for (int slot = 0; slot < slot_count; slot++) begin
      add_quad(slot, 0, 4'b1111, slot, 1'b1, 0, slot % 3, 0, 0, 2'b00);
      add_quad(slot, 1, 4'b1111, slot, 1'b1, 0, slot % 5, 0, 0, 2'b00);
    end
    quad_release = 0;
    credit_mode = CREDIT_LOCKSTEP;
    start_traffic();
    while (plane_next < plane_total) @(negedge clk);
    wait_clk(8);
    busy = 0;
    for (int slot = 0; slot < slot_count; slot++) busy += int'(slot_resident[slot]);
    if (busy != SLOTS) fail($sformatf("%0d of 64 slots resident after the full store was sent", busy));
    read_expect(ADDR_STATUS, {17'b0, 7'd64, 7'b0, 1'b1}, 32'h0000_7F01, "STATUS with every slot in use");
    @(negedge clk);
    quad_release = MAX_QUADS;
    wait_traffic("full plane store");
    for (int slot = 0; slot < slot_count; slot++)
      if (program_credits[slot] != 1) fail($sformatf("full plane store: slot %0d returned %0d times", slot, program_credits[slot]));
    check_counters("full plane store");

    // every destination leaves all four lanes in the same cycle
    // Each quad fills the lanes with credits held, and the credits return to all channels at once,
    // so the last results of its four fragments are sent together.
    @(negedge clk);
    program_clear();
    add_primitive(60, 16, 15, 0, 0);
    for (int dest = 0; dest < DESTINATIONS; dest++)
      add_quad(60, dest % 2, 4'b1111, dest, dest >= DESTINATIONS - 2, 16, dest % 3, 0, 0, 2'b00);
    quad_release = 0;
    start_traffic();
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      credit_mode = CREDIT_HOLD;
      quad_release = dest + 1;
      wait_spent(dest);
      wait_clk(24);
      credit_mode = CREDIT_PROMPT;
      wait (outstanding == 0 && lane_owed[0] == 0 && lane_owed[1] == 0 && lane_owed[2] == 0 && lane_owed[3] == 0);
    end
    wait_traffic("lanes in step on every destination");
    check_counters("lanes in step on every destination");

    // every slot again without component 0, whose row still holds the last use's plane
    // The quads also follow the lockstep drain on every destination, which hangs if a drain was miscounted.
    @(negedge clk);
    program_clear();
    for (int slot = 0; slot < slot_count; slot++) begin
      add_plane(slot, 1, 2'b11, 1'b1, 1'b1, 3 * slot, 2, 1, 0, 0);
      add_quad(slot, 0, 4'b0001 << (slot % 4), slot, 1'b1, 2, slot % 7, 0, 0, 2'b00);
      add_quad(slot, 1, 4'b0000, slot, 1'b1, 2, 0, 0, 0, 2'b00);
    end
    credit_mode = CREDIT_PROMPT;
    start_traffic();
    wait_traffic("stale rows of every slot");
    for (int waited = 0; waited < 8 * SLOTS && !all_returned(); waited++) @(negedge clk);
    for (int slot = 0; slot < slot_count; slot++)
      if (program_credits[slot] != 1) fail($sformatf("stale rows: slot %0d returned %0d times", slot, program_credits[slot]));
    error_expected = ERROR_TAG;
    check_counters("stale rows of every slot");
  endtask

  task automatic wait_spent(int dest);
    int waited;
    logic spent;
    waited = 0;
    spent = 1'b0;
    while (!spent && waited < 400) begin
      @(negedge clk);
      waited++;
      spent = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (lane_owed[lane] != CREDITS) spent = 1'b0;
    end
    if (!spent) fail($sformatf("destination %0d: not every channel spent its credits", dest));
  endtask

  function automatic logic all_returned();
    for (int slot = 0; slot < slot_count; slot++) if (program_credits[slot] == 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic small_program(int slot, int seed);
    @(negedge clk);
    program_clear();
    add_primitive(slot, 3, seed, 0, 0);
    add_quad(slot, 0, 4'b1111, slot, 1'b1, 3, seed % 4, 0, 0, 2'b00);
    add_quad(slot, 1, 4'b0110, slot + 1, 1'b1, 3, 1, 0, 0, 2'b00);
  endtask

  // rst_n falls when the named condition is seen in the middle of a clk cycle
  task automatic reset_on(string what, int kind, logic check_apb);
    int waited;
    logic seen;
    waited = 0;
    seen = 1'b0;
    while (!seen && waited < 4000) begin
      @(negedge clk);
      waited++;
      case (kind)
        0: seen = plane_valid && plane_ready === 1'b1;
        1: seen = plane_valid && plane_ready !== 1'b1;
        2: seen = quad_valid && quad_ready === 1'b1;
        3: seen = quad_valid && quad_ready !== 1'b1;
        4: seen = res_valid !== '0;
        5: seen = res_credit != '0;
        default: seen = 1'b1;
      endcase
    end
    if (!seen) begin
      fail({"core reset: never saw ", what});
      dump_state();
      return;
    end
    #(period_ns * real'(next_random() % 40) / 100.0);
    $display("core_reset: rst_n falls in %s at edge %0d", what, edge_count);
    core_reset(RESET_NS);
    if (check_apb) apb_after_core_reset(what);
  endtask

  // rst_n falls just after the clk edge that completed the named transfer
  task automatic reset_after(string what, int kind, logic check_apb);
    int waited;
    logic seen;
    waited = 0;
    seen = 1'b0;
    while (!seen && waited < 4000) begin
      @(negedge clk);
      waited++;
      case (kind)
        0: seen = plane_valid && plane_ready === 1'b1;
        1: seen = quad_valid && quad_ready === 1'b1;
        default: seen = res_valid !== '0;
      endcase
    end
    if (!seen) begin
      fail({"core reset: never saw ", what});
      dump_state();
      return;
    end
    @(posedge clk);
    #(HOLD_NS);
    $display("core_reset: rst_n falls just after %s at edge %0d", what, edge_count);
    core_reset(RESET_NS);
    if (check_apb) apb_after_core_reset(what);
  endtask

  task automatic test_core_reset(string name);
    load_case(name);
    replay_after_reset = 1'b1;
    credit_mode = CREDIT_PROMPT;
    start_traffic();

    // the quads of the replayed case are taken in the first cycles after a release, so these follow at once
    reset_on("a plane transfer cycle", 0, 1'b0);
    reset_on("a quad waiting on quad_ready", 3, 1'b0);
    reset_on("a quad transfer cycle", 2, 1'b0);
    reset_after("a completed quad transfer", 1, 1'b1);
    reset_on("a plane waiting on plane_ready", 1, 1'b1);
    reset_after("a completed plane transfer", 0, 1'b1);
    wait_scrub();
    reset_on("a result cycle", 4, 1'b1);
    wait_scrub();
    reset_on("a credit return cycle", 5, 1'b1);
    wait_scrub();
    reset_after("a result edge", 2, 1'b1);

    // a long reset: the APB answers with PSLVERR, then works again
    wait_scrub();
    wait_clk(50);
    fork
      core_reset(400.0);
      begin
        wait_pclk(1);
        for (int k = 0; k < reset_phases; k++) begin
          apb_read(ADDR_ID);
          if (!apb_done || apb_error !== 1'b1)
            fail($sformatf("ID read with the core in reset gave PSLVERR %b, data 0x%08h", apb_error, apb_data));
        end
        write_expect(ADDR_CTRL, 32'h0, 1'b1, "CTRL write with the core in reset");
      end
    join
    apb_after_core_reset("a long reset");
    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL after a long reset");
    read_expect(ADDR_ERROR, 32'h0, '1, "ERROR after a long reset");

    // the whole case again from the last reset, with full checking
    wait_traffic(name);
    check_case(name);
    check_counters(name);

    // rows written before a core reset read as missing after it, in every bank and both view rows
    replay_after_reset = 1'b0;
    @(negedge clk);
    program_clear();
    add_primitive(50, 16, 60, 0, 0);
    add_split_primitive(51, 16, 70, 0);
    start_traffic();
    while (plane_next < plane_total) @(negedge clk);
    wait_clk(20);
    core_reset(RESET_NS);
    wait_scrub();
    @(negedge clk);
    program_clear();
    add_plane(50, 0, 2'b11, 1'b1, 1'b1, 80, 1, 1, 0, 0);
    for (int component = 0; component < 16; component++)
      add_plane(51, component, 2'b01, component == 0, component == 15, 90 + component, 2, 1, 0, 0);
    add_quad(50, 0, 4'b1111, 50, 1'b1, 0, 0, 0, 0, 2'b00);
    add_quad(50, 1, 4'b1001, 51, 1'b1, 0, 1, 0, 0, 2'b00);
    add_quad(51, 0, 4'b1111, 52, 1'b1, 0, 2, 0, 0, 2'b00);
    add_quad(51, 1, 4'b0110, 53, 1'b1, 0, 3, 0, 0, 2'b00);
    start_traffic();
    wait_traffic("planes left from before rst_n");
    error_expected = ERROR_TAG;
    if (program_credits[50] != 1 || program_credits[51] != 1) fail("slots 50 and 51 were not returned after rst_n");
    check_counters("planes left from before rst_n");
  endtask

  // the first rise of apb_pready after rst_n falls, timed at the pin rather than at the driver's samples
  always @(posedge apb_pready) if (ready_after_fall < 0.0 && rst_n === 1'b0) ready_after_fall = $realtime;

  // a transfer still waiting when rst_n falls gets apb_pready at the next pclk edge
  task automatic check_reset_response(string what);
    realtime late;
    late = ready_after_fall - core_reset_fall;
    if (apb_done && apb_done_time > core_reset_fall && ready_after_fall >= 0.0 && late > 2.0 * PCLK_HALF_NS)
      fail($sformatf("%s: apb_pready rose %0.2f ns after rst_n fell, later than the next pclk edge", what, late));
  endtask

  task automatic test_apb_reset(string name);
    int count_before;
    int shown;
    logic [31:0] held;

    // presetn alone in each pclk cycle of a read and a write, with traffic running
    load_case(name);
    credit_mode = CREDIT_PROMPT;
    start_traffic();
    wait (results_seen > 0);
    shown = 0;
    for (int write = 0; write < 2; write++) begin
      for (int cycle = 0; cycle < reset_phases; cycle++) begin
        count_before = results_seen;
        fork
          apb_transfer(write[0], write ? ADDR_CTRL : ADDR_ID, 32'h1);
          begin
            @(posedge pclk);
            repeat (cycle) @(posedge pclk);
            #(0.4 + real'(next_random() % 30) / 10.0);
            apb_reset(RESET_NS);
          end
        join
        wait (presetn === 1'b1);
        read_expect(ADDR_ID, ID_VALUE, '1, $sformatf("first access after presetn (pclk cycle %0d)", cycle));
        read_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after presetn");
        if (results_seen > count_before) shown++;
      end
    end
    $display("apb_reset: results kept coming during %0d of 12 presetn pulses", shown);
    if (shown == 0) fail("no result left the core while the APB was in reset");
    wait_traffic(name);
    check_case(name);
    check_counters(name);

    // rst_n alone in each pclk cycle of a read: served data or PSLVERR, never cleared data
    for (int cycle = 0; cycle < reset_phases; cycle++) begin
      small_program(20 + cycle, 5 + cycle);
      start_traffic();
      wait_traffic("rst_n in a read");
      wait_clk(8);
      held = results_seen;
      if (held == 0) fail("RESULTS would read 0 count_before the reset");
      fork
        apb_read(ADDR_RESULTS);
        begin
          @(posedge pclk);
          repeat (cycle) @(posedge pclk);
          #(0.4 + real'(next_random() % 30) / 10.0);
          core_reset(RESET_NS);
        end
      join
      if (!apb_done) fail("read cut short by rst_n");
      else if (!apb_error && apb_data !== held)
        fail($sformatf("rst_n in pclk cycle %0d of a read: RESULTS read 0x%08h without PSLVERR, served value 0x%08h",
                       cycle, apb_data, held));
      check_reset_response($sformatf("rst_n in pclk cycle %0d of a read", cycle));
      wait (rst_n === 1'b1);
      apb_after_core_reset("rst_n in a read");
      wait_scrub();
    end

    // rst_n in each pclk cycle of a write: CTRL keeps its reset value afterwards
    for (int cycle = 0; cycle < reset_phases; cycle++) begin
      fork
        apb_write(ADDR_CTRL, 32'h0);
        begin
          @(posedge pclk);
          repeat (cycle) @(posedge pclk);
          #(0.4 + real'(next_random() % 30) / 10.0);
          core_reset(RESET_NS);
        end
      join
      check_reset_response($sformatf("rst_n in pclk cycle %0d of a write", cycle));
      wait (rst_n === 1'b1);
      apb_after_core_reset("rst_n in a write");
      read_expect(ADDR_CTRL, 32'h1, '1, $sformatf("CTRL after rst_n in pclk cycle %0d of a write", cycle));
    end
    wait_scrub();
    small_program(30, 3);
    start_traffic();
    wait_traffic("after rst_n in writes");
    check_counters("after rst_n in writes");
  endtask

  task automatic test_both_reset(string name);
    load_case(name);
    replay_after_reset = 1'b1;
    credit_mode = CREDIT_PROMPT;
    start_traffic();
    wait_clk(SCRUB_CYCLES + 200 + next_random() % 200);
    fork
      core_reset(RESET_NS);
      apb_reset(RESET_NS);
    join
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after both resets");
    wait_traffic(name);
    check_case(name);
    check_counters(name);
  endtask

  // stale rows: reads of rows that the slot's current primitive did not write

  task automatic run_stale_case(string name);
    int failed_before;
    int start_edge;
    failed_before = fail_count;
    fail_shown = fail_count + 12;
    write_expect(ADDR_ERROR, 32'hF, 1'b0, {name, ": clear ERROR"});
    read_expect(ADDR_ERROR, 32'h0, '1, {name, ": ERROR before the case"});
    start_edge = edge_count;
    run_case(name, CREDIT_PROMPT);
    $display("stale: case %s, %0d checks failed, %0d cycles", name, fail_count - failed_before,
             edge_count - start_edge);
  endtask

  task automatic test_stale();
    int failed_before;
    int conflicts_before;

    run_stale_case("missing");
    run_stale_case("halfpair");
    run_stale_case("viewmasks");
    run_stale_case("quickreuse");
    apb_read(ADDR_CONFLICTS);
    conflicts_before = apb_data;
    plane_waits = 0;
    count_plane_waits = 1'b1;
    run_stale_case("writeconflict");
    count_plane_waits = 1'b0;
    apb_read(ADDR_CONFLICTS);
    $display("stale: writeconflict added %0d to CONFLICTS, a plane waited on plane_ready in %0d cycles",
             apb_data - conflicts_before, plane_waits);
    run_stale_case("scenarios");
    run_stale_case("allslots");

    // rst_n in the middle of the planes of slot 37
    // The plane after the fourth waits 400 cycles, so the reset falls while the slot is loading.
    failed_before = fail_count;
    fail_shown = fail_count + 12;
    @(negedge clk);
    program_clear();
    add_plane(37, 0, 2'b11, 1'b1, 1'b0, 11, 1, 2, 0, 0);
    add_plane(37, 1, 2'b01, 1'b0, 1'b0, 12, 2, 1, 0, 0);
    add_plane(37, 1, 2'b10, 1'b0, 1'b0, 13, 1, 3, 0, 0);
    add_plane(37, 2, 2'b10, 1'b0, 1'b0, 14, 3, 1, 0, 0);
    add_plane(37, 3, 2'b11, 1'b0, 1'b1, 15, 1, 1, 400, 0);
    start_traffic();
    while (plane_next < 4) @(negedge clk);
    wait_clk(12);
    if (slot_resident[37] || plane_presenting) fail("stale reset: slot 37 is not loading when rst_n falls");
    core_reset(RESET_NS);
    wait_scrub();

    // the next primitive leaves out 0 and 1 and sends 2 with mask 11, which view 1 must read at view-select 0
    @(negedge clk);
    program_clear();
    add_plane(37, 2, 2'b11, 1'b1, 1'b0, 22, 2, 2, 0, 0);
    add_plane(37, 3, 2'b11, 1'b0, 1'b1, 23, 1, 4, 0, 0);
    add_quad(37, 0, 4'b1111, 20, 1'b1, 4, 0, 0, 0, 2'b00);
    add_quad(37, 1, 4'b0110, 21, 1'b1, 4, 1, 0, 0, 2'b00);

    // two more uses leave out 2 and 3, so the third reads rows of the first after the reset
    add_plane(37, 0, 2'b11, 1'b1, 1'b1, 31, 1, 1, 0, 1);
    add_quad(37, 0, 4'b0011, 22, 1'b1, 4, 2, 0, 1, 2'b00);
    add_quad(37, 1, 4'b1100, 23, 1'b1, 4, 3, 0, 1, 2'b00);
    add_plane(37, 0, 2'b11, 1'b1, 1'b0, 41, 2, 1, 0, 2);
    add_plane(37, 1, 2'b10, 1'b0, 1'b1, 42, 1, 2, 0, 2);
    add_quad(37, 0, 4'b1001, 24, 1'b1, 4, 4, 0, 2, 2'b00);
    add_quad(37, 1, 4'b0101, 25, 1'b1, 4, 5, 0, 2, 2'b00);
    start_traffic();
    wait_traffic("stale reset");
    if (program_credits[37] != 3) fail($sformatf("stale reset: slot 37 returned %0d times, expected 3", program_credits[37]));
    error_expected = ERROR_TAG;
    check_counters("stale reset");
    $display("stale: reset in the middle of a primitive, %0d checks failed", fail_count - failed_before);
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
    apb_data = '0;
    apb_error = 1'b0;
    apb_done = 1'b0;
    fail_count = 0;
    fail_shown = 40;
    edge_count = 0;
    reset_low_edges = 0;
    release_edge = 0;
    scrub_seen_edges = 0;
    core_armed = 1'b0;
    apb_low_edges = 0;
    apb_armed = 1'b0;
    traffic_on = 1'b0;
    quads_closed = 1'b0;
    replay_after_reset = 1'b0;
    bench_ready = 1'b0;
    credit_mode = CREDIT_PROMPT;
    plane_presenting = 1'b0;
    quad_presenting = 1'b0;
    plane_idle = 0;
    quad_idle = 0;
    count_mem[4] = '0;
    program_from_case = 1'b0;
    outstanding = 0;
    credit_late_edge = -1;
    fairness_checked = 0;
    fairness_worst = 0;
    program_clear();
    clear_core_state();
    for (int slot = 0; slot < slot_count; slot++) begin
      synth_have[slot][0] = '0;
      synth_have[slot][1] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    stale_after = $test$plusargs("stale");
    case_finished = 1'b0;
    count_plane_waits = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 400.0;
    random_state = text_hash(test_name) | 32'h1;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns))
      pclk_phase_ns = real'(text_hash({test_name, "pclk"}) % 5000) / 1000.0;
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

    // both_reset holds both resets for exactly the minimum length from the state the simulator starts in
    if (test_name == "both_reset") begin
      #(RESET_NS);
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      #(30.0);
      rst_n = 1'b1;
      #(7.3);
      presetn = 1'b1;
    end
    apb_after_core_reset("start");
    wait_scrub();

    bench_ready = 1'b1;
    if (!(test_name inside {"smoke", "workload", "latency", "conflicts", "fpcorner", "reuse", "destorder", "credits",
                            "apb", "core_reset", "apb_reset", "both_reset", "stale"})) begin
      fail({"unknown test ", test_name});
      end_run();
    end
  end

  // each run in its own process, which keeps the simulator's generated code small

  initial begin
    wait (bench_ready === 1'b1);
    if (test_name inside {"smoke", "workload", "latency", "conflicts", "fpcorner", "reuse", "destorder"}) begin
      run_case(plusarg_case(test_name), CREDIT_PROMPT);
      if (test_name == "workload") report_rate(3.2);
      if (test_name == "latency") report_latency(18);
      if (test_name == "conflicts") begin
        apb_read(ADDR_CONFLICTS);
        $display("conflicts: CONFLICTS reads %0d", apb_data);
        if (apb_data < CONFLICTS_MINIMUM)
          fail($sformatf("the conflicts case left CONFLICTS at %0d, below %0d", apb_data, CONFLICTS_MINIMUM));
      end
      if (stale_after) case_finished = 1'b1;
      else end_run();
    end
  end

  // Sign-off takes at most twelve runs, so the stale-row cases also follow a case run given +stale.
  initial begin
    wait (bench_ready === 1'b1);
    if (test_name == "stale" || (stale_after && test_name inside {"smoke", "workload", "latency", "conflicts",
                                                                  "fpcorner", "reuse", "destorder"})) begin
      if (test_name != "stale") wait (case_finished === 1'b1);
      test_stale();
      end_run();
    end
  end

  initial begin
    wait (bench_ready === 1'b1);
    if (test_name == "credits") begin
      test_credits(plusarg_case("workload"));
      end_run();
    end
  end

  initial begin
    wait (bench_ready === 1'b1);
    if (test_name == "apb") begin
      test_apb();
      end_run();
    end
  end

  initial begin
    wait (bench_ready === 1'b1);
    if (test_name == "core_reset") begin
      test_core_reset(plusarg_case("smoke"));
      end_run();
    end
  end

  initial begin
    wait (bench_ready === 1'b1);
    if (test_name == "apb_reset") begin
      test_apb_reset(plusarg_case("workload"));
      end_run();
    end
  end

  initial begin
    wait (bench_ready === 1'b1);
    if (test_name == "both_reset") begin
      test_both_reset(plusarg_case("smoke"));
      end_run();
    end
  end

  task automatic end_run();
    if (fairness_checked == 0)
      $display("fairness: no quad checked, since credits were not returned at once");
    else
      $display("fairness: %0d quads checked, at most %0d accepted after one could issue gave a result first (bound %0d)",
               fairness_checked, fairness_worst, OVERTAKE_BOUND);
    $display("FIGURE cycles %0d", edge_count);
    if (fail_count != 0) begin
      $display("BENCH FAIL %0d checks failed", fail_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic string plusarg_case(string fallback);
    string name;
    if (!$value$plusargs("case=%s", name)) name = fallback;
    return name;
  endfunction

endmodule
