`timescale 1ps/1ps

module apb_tb;

  localparam int  LANES = 4;
  localparam time CLK_PERIOD = 714;
  localparam time PCLK_PERIOD = 5000;
  localparam int  TIMEOUT_CYCLES = 64;
  localparam time DRIVE_DELAY = 50;

  localparam logic [11:0] ID_ADDR        = 12'h000;
  localparam logic [11:0] CTRL_ADDR      = 12'h004;
  localparam logic [11:0] STATUS_ADDR    = 12'h008;
  localparam logic [11:0] ERROR_ADDR     = 12'h00C;
  localparam logic [11:0] RESULTS_ADDR   = 12'h010;
  localparam logic [11:0] FRAGMENTS_ADDR = 12'h014;
  localparam logic [11:0] CONFLICTS_ADDR = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4D56_0000 + LANES;

  // pseudo-random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic time random_time(time limit);
    return time'(random32()) % limit;
  endfunction

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ps: FAIL %s", $time, what);
      if (failed > 20) $fatal(1, "too many failures");
    end
  endfunction

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  time  clk_phase = 2;

  // the first edge waits for the phase that the seed picks at time 0
  initial begin
    #1;
    #(clk_phase - 1);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD - CLK_PERIOD / 2);
    end
  end

  initial begin
    #1;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // Moves a bench event off the edges of both clocks, where its order against
  // the registers and the APB master would be left to the simulator.
  function automatic bit near_edge(time at, time first_edge, time half_period, time margin);
    time offset;
    if (at + margin < first_edge) return 1'b0;
    offset = (at + margin - first_edge) % half_period;
    return offset <= 2 * margin;
  endfunction

  function automatic time off_edges(time at);
    while (near_edge(at, clk_phase, CLK_PERIOD / 2, 2) ||
           near_edge(at, 1, PCLK_PERIOD / 2, DRIVE_DELAY + 10)) at += 7;
    return at;
  endfunction

  // resets and scan
  logic rst_n_pin = 1'b0;
  logic presetn_pin = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // bridge to core
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // core side
  logic       enable;
  logic       status_idle = 1'b0;
  logic [6:0] status_slots_in_use = '0;
  logic [3:0] error_pulse = '0;
  logic [2:0] count_results = '0;
  logic [2:0] count_fragments = '0;
  logic       count_conflict = 1'b0;

  mvi_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n_pin),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  mvi_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn_pin),
    .scan_mode   (scan_mode),
    .rst_n_sync  (apb_rst_n)
  );

  mvi_reset_sync u_core_reset_apb (
    .clk         (pclk),
    .rst_n_async (rst_n_pin),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n_apb)
  );

  mvi_apb_bridge u_bridge (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .rst_n_async   (presetn_pin),
    .core_in_reset (!core_rst_n_apb),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  mvi_regs #(.LANES(LANES)) u_regs (
    .clk                 (clk),
    .rst                 (!core_rst_n),
    .req                 (req),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .ack_rdata           (ack_rdata),
    .ack_error           (ack_error),
    .enable              (enable),
    .status_idle         (status_idle),
    .status_slots_in_use (status_slots_in_use),
    .error_tag           (error_pulse[0]),
    .error_plane         (error_pulse[1]),
    .error_quad          (error_pulse[2]),
    .error_credit        (error_pulse[3]),
    .count_results       (count_results),
    .count_fragments     (count_fragments),
    .count_conflict      (count_conflict)
  );

  // open transfer, as the bench sees it
  bit          transfer_open = 1'b0;
  bit          transfer_write;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_wdata;
  int          transfer_serves;
  int          transfer_edges;
  bit          transfer_core_reset;
  bit          transfer_refused;
  bit          transfer_behind_ack;
  int          core_sweep = -1;
  int          sweep_refused[2] = '{0, 0};
  int          sweep_waiting[2] = '{0, 0};
  bit          serve_allowed = 1'b0;
  bit          presetn_fell = 1'b0;
  int          latency_kind;
  logic [31:0] served_data;
  bit          served_error;

  // register model, updated on the edges of clk from what the core served
  bit          model_enable;
  logic [3:0]  model_error;
  logic [31:0] model_results;
  logic [31:0] model_fragments;
  logic [31:0] model_conflicts;
  logic [2:0]  model_results_step;
  logic [2:0]  model_fragments_step;
  logic        model_conflicts_step;
  bit          model_idle;
  logic [6:0]  model_slots;
  logic [31:0] previous_ack_rdata;
  logic        previous_ack_error;
  bit          ack_watch_started = 1'b0;
  bit          served_last_edge = 1'b0;
  int          serves_total = 0;
  bit          request_in_core_reset = 1'b0;
  bit          request_in_apb_reset = 1'b0;
  int          core_reset_requests = 0;
  int          apb_reset_requests = 0;
  int          apb_reset_requests_served = 0;

  // A request may rise at the first pclk edge after the fall of either reset pin,
  // because the bridge takes the reset only at that edge.
  always @(posedge req) begin
    request_in_core_reset = !rst_n_pin || core_rst_n !== 1'b1;
    request_in_apb_reset = !presetn_pin;
    if (request_in_core_reset) core_reset_requests++;
    if (request_in_apb_reset) apb_reset_requests++;
  end

  function automatic logic [31:0] model_read(logic [11:2] word, output bit error);
    error = 1'b0;
    case (word)
      10'h000: return ID_VALUE;
      10'h001: return {31'b0, model_enable};
      10'h002: return {17'b0, model_slots, 7'b0, model_idle};
      10'h003: return {28'b0, model_error};
      10'h004: return model_results;
      10'h005: return model_fragments;
      10'h006: return model_conflicts;
      default: begin
        error = 1'b1;
        return '0;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    logic [3:0] clear;
    bit         error;
    clear = '0;

    // the response registers move only on the edge after a serve
    if (ack_watch_started && !served_last_edge) begin
      check(ack_rdata === previous_ack_rdata && ack_error === previous_ack_error,
            "ack_rdata or ack_error changed without a served request");
    end
    ack_watch_started = 1'b1;
    previous_ack_rdata = ack_rdata;
    previous_ack_error = ack_error;
    served_last_edge = 1'b0;

    if (core_rst_n !== 1'b1) begin
      model_enable = 1'b1;
      model_error = '0;
      model_results = '0;
      model_fragments = '0;
      model_conflicts = '0;
      model_results_step = '0;
      model_fragments_step = '0;
      model_conflicts_step = 1'b0;
      model_idle = 1'b0;
      model_slots = '0;
    end else begin
      check(enable === model_enable, "CTRL.ENABLE output differs from the model");

      if (u_regs.serve) begin
        serves_total++;
        served_last_edge = 1'b1;
        check(serve_allowed, "the core served a request outside an open transfer");
        check(!request_in_core_reset, "the core served a request raised while it was in reset");
        if (request_in_apb_reset) apb_reset_requests_served++;
        check(transfer_serves == 0, "the core served one transfer twice");
        check(req_write === transfer_write && req_addr === transfer_addr[11:2] &&
              (!transfer_write || req_wdata === transfer_wdata),
              "request fields differ from the transfer when served");
        transfer_serves++;
        served_data = model_read(req_addr, error);
        served_error = error;
        if (transfer_write) served_data = '0;
        if (transfer_write && req_addr == 10'h001) model_enable = req_wdata[0];
        if (transfer_write && req_addr == 10'h003) clear = req_wdata[3:0];
      end

      model_error = (model_error & ~clear) | error_pulse;
      model_results += 32'(model_results_step);
      model_fragments += 32'(model_fragments_step);
      model_conflicts += 32'(model_conflicts_step);
      model_results_step = count_results;
      model_fragments_step = count_fragments;
      model_conflicts_step = count_conflict;
      model_idle = status_idle;
      model_slots = status_slots_in_use;
    end
  end

  // core-side stimulus, driven between the edges of clk
  bit counting = 1'b0;
  bit status_moving = 1'b0;
  bit error_noise = 1'b0;
  logic [3:0] error_force = '0;
  int set_wins_bit = -1;
  int set_wins_hits = 0;

  always @(negedge clk) begin
    count_results = counting ? 3'(random_below(LANES + 1)) : '0;
    count_fragments = counting ? 3'(random_below(LANES + 1)) : '0;
    count_conflict = counting ? random_below(3) == 0 : 1'b0;
    if (status_moving && random_below(8) == 0) begin
      status_idle = random_below(2) == 1;
      status_slots_in_use = 7'(random_below(65));
    end
    error_pulse = error_force;
    if (error_noise && random_below(16) == 0) error_pulse[random_below(4)] = 1'b1;

    // a set in exactly the cycle that serves a write of 1 to the same bit
    if (set_wins_bit >= 0 && u_regs.serve && u_regs.req_write && u_regs.req_addr == 10'h003) begin
      error_pulse[set_wins_bit] = 1'b1;
      set_wins_hits++;
    end
  end

  // bridge checks on the edges of pclk
  bit          previous_req = 1'b0;
  bit          previous_ack_sync = 1'b0;
  bit          previous_psel = 1'b0;
  bit          previous_req_valid = 1'b0;
  bit [2:0]    ack_history = '0;
  logic        previous_req_write;
  logic [11:2] previous_req_addr;
  logic [31:0] previous_req_wdata;
  bit          withdraw_due = 1'b0;

  // Each reset as the bridge must see it, counted in pclk edges from the pins.
  // The bridge takes a reset at the first edge after the pin falls and leaves
  // it at the third edge after the pin rises, so it is held at the edges in
  // between. The pins are kept clear of the edges, so the one edge more that
  // a metastable synchronizer stage may add never applies here.
  localparam int EDGES_SATURATE = 1000;
  int          rst_n_high_edges = 0;
  int          rst_n_low_edges = 0;
  int          presetn_high_edges = 0;
  bit          core_held = 1'b1;
  bit          apb_held = 1'b1;
  bit          previous_core_held = 1'b1;
  bit          previous_core_quiet = 1'b0;
  bit          previous_apb_held = 1'b1;
  bit          previous_apb_leaving = 1'b0;

  function automatic int count_edge(bit pin, int edges);
    return pin ? (edges < EDGES_SATURATE ? edges + 1 : edges) : 0;
  endfunction

  always @(posedge pclk) begin
    int core_edges_before;
    int apb_edges_before;
    core_edges_before = rst_n_high_edges;
    rst_n_high_edges = count_edge(rst_n_pin, rst_n_high_edges);
    rst_n_low_edges = count_edge(!rst_n_pin, rst_n_low_edges);
    core_held = core_edges_before == 0 || rst_n_high_edges inside {[1:3]};
    apb_edges_before = presetn_high_edges;
    presetn_high_edges = count_edge(presetn_pin, presetn_high_edges);
    apb_held = apb_edges_before == 0 || presetn_high_edges inside {[1:3]};

    check(!(pready && !presetn_pin), "PREADY while presetn is low");
    check(!(pslverr && !presetn_pin), "PSLVERR while presetn is low");
    check(!(pready && !(psel && penable)), "PREADY outside an access phase");

    // the request as the bridge set it at the previous edge
    if (withdraw_due) check(!req, "request raised in a core reset not withdrawn at the next pclk edge");
    withdraw_due = 1'b0;
    if (req && !previous_req) begin
      check(!previous_ack_sync && !previous_core_held,
            "request raised before the acknowledge read 0 or after the bridge took a core reset");
      check(!previous_apb_held, "request raised while the bridge was held in an APB reset");
      withdraw_due = request_in_core_reset;
    end else if (previous_req_valid) begin
      check(req_write === previous_req_write && req_addr === previous_req_addr &&
            req_wdata === previous_req_wdata, "request fields moved other than as req rose");
    end
    if (previous_apb_leaving && previous_psel && !previous_req && !previous_ack_sync && previous_core_quiet) begin
      check(req, "request not raised at the fourth pclk edge after presetn rose");
    end

    // A transfer that meets a core reset at its setup phase gets PSLVERR at
    // once, and one that waits at the fall ends by the second edge after it.
    if (transfer_open && transfer_edges == 0) begin
      transfer_refused = rst_n_high_edges <= 3 && !apb_held;
      transfer_behind_ack = u_bridge.ack_sync === 1'b1;
      if (apb_held) latency_kind = 2;
    end
    if (transfer_open && rst_n_low_edges == 2 && transfer_edges > 0 && presetn_pin && !presetn_fell) begin
      check(pready, "transfer waiting at the fall of rst_n not ended by the second pclk edge");
      if (core_sweep >= 0) sweep_waiting[core_sweep]++;
    end
    if (transfer_open && rst_n_high_edges <= 3) transfer_core_reset = 1'b1;
    if (transfer_open) transfer_edges++;

    // a served answer waits for ack through both synchronizer stages
    if (pready && transfer_open && !transfer_core_reset) begin
      check(ack_history[1] && ack_history[2], "PREADY before the acknowledge was synchronized");
    end
    ack_history = {ack_history[1:0], ack === 1'b1};

    previous_req_valid = 1'b1;
    previous_req = req;
    previous_ack_sync = u_bridge.ack_sync;
    previous_psel = psel;
    previous_core_held = core_held;
    previous_core_quiet = !core_held && rst_n_pin;
    previous_apb_held = apb_held;
    previous_apb_leaving = presetn_high_edges == 4;
    previous_req_write = req_write;
    previous_req_addr = req_addr;
    previous_req_wdata = req_wdata;
  end

  always @(negedge presetn_pin) begin
    #1 check(!pready && !pslverr, "PREADY or PSLVERR still high just after presetn fell");
  end

  always @(negedge rst_n_pin) begin
    if (transfer_open) transfer_core_reset = 1'b1;
    serve_allowed = 1'b0;
    #1 check(scan_mode || core_rst_n === 1'b0, "core reset not asserted at once");
  end

  // reset synchronizer release
  int clk_edges_after_release = 0;

  always @(posedge clk) begin
    if (!rst_n_pin) clk_edges_after_release = 0;
    else if (!core_rst_n) clk_edges_after_release++;
  end

  always @(posedge core_rst_n) begin
    check(scan_mode || clk_edges_after_release == 2, "core reset released after other than two clk edges");
  end

  // latency record, apart for transfers that start while the previous
  // handshake settles and for those whose setup phase ends while the bridge
  // is held in an APB reset
  int latency_min[3] = '{1000, 1000, 1000};
  int latency_max[3] = '{0, 0, 0};
  int latency_count[3] = '{0, 0, 0};

  task automatic note_latency(int cycles);
    latency_count[latency_kind]++;
    if (cycles < latency_min[latency_kind]) latency_min[latency_kind] = cycles;
    if (cycles > latency_max[latency_kind]) latency_max[latency_kind] = cycles;
  endtask

  // APB master. It drives DRIVE_DELAY after a rising edge of pclk and samples
  // DRIVE_DELAY before one, so no order within a time step matters. The setup
  // phase starts at the next edge, or at once after start_now (back to back,
  // or right at the edge that ends a reset). The cycle count runs from the
  // setup phase to the edge that completes the transfer.
  bit start_now = 1'b0;

  // presetn resets the master too, however short the pulse
  always @(negedge presetn_pin) presetn_fell = 1'b1;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int cycles,
                              output bit abandoned);
    bit completed = 1'b0;
    abandoned = 1'b0;

    if (start_now) begin
      #1;
    end else begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    start_now = 1'b0;

    transfer_open = 1'b1;
    transfer_write = write;
    transfer_addr = addr;
    transfer_wdata = wdata;
    transfer_serves = 0;
    transfer_edges = 0;
    transfer_core_reset = !core_rst_n_apb || !rst_n_pin;
    transfer_refused = 1'b0;
    transfer_behind_ack = 1'b0;
    serve_allowed = rst_n_pin;

    presetn_fell = 1'b0;
    latency_kind = !req && !ack && !u_bridge.u_ack_sync.sync_stage[0].value && !u_bridge.ack_sync ? 0 : 1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    cycles = 1;

    forever begin
      bit presetn_seen;
      bit pready_seen;
      @(negedge pclk);
      #(PCLK_PERIOD / 2 - DRIVE_DELAY);
      presetn_seen = presetn_pin && !presetn_fell;
      pready_seen = pready;
      rdata = prdata;
      error = pslverr;
      @(posedge pclk);
      #(DRIVE_DELAY);
      if (!presetn_seen) begin
        abandoned = 1'b1;
        break;
      end
      if (pready_seen) begin
        completed = 1'b1;
        break;
      end
      penable = 1'b1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        check(1'b0, $sformatf("transfer to 0x%03x never completed", addr));
        break;
      end
    end

    if (!completed) begin
      rdata = '0;
      error = 1'b0;
    end
    psel = 1'b0;
    penable = 1'b0;
    transfer_open = 1'b0;
  endtask

  // one transfer, checked against what the core served
  int okay_count = 0;
  int error_count = 0;
  bit last_abandoned;
  int answered_at_once = 0;
  int answered_behind_ack = 0;

  task automatic transfer_checked(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output bit error);
    int cycles;
    bit abandoned;
    bit core_reset;
    apb_transfer(write, addr, wdata, rdata, error, cycles, abandoned);
    last_abandoned = abandoned;
    core_reset = transfer_core_reset;
    if (abandoned) begin
      check(transfer_serves <= 1, "abandoned transfer served more than once");
      return;
    end
    if (transfer_refused) begin
      check(error && cycles == 2, "transfer that met a core reset at its setup phase did not end with PSLVERR at once");
      answered_at_once++;
      if (transfer_behind_ack) answered_behind_ack++;
      if (core_sweep >= 0) sweep_refused[core_sweep]++;
    end
    if (!error) begin
      okay_count++;
      check(transfer_serves == 1, $sformatf("OKAY for 0x%03x without exactly one served request", addr));
      check(!served_error, $sformatf("OKAY for 0x%03x that the core answered with an error", addr));
      if (!write) check(rdata === served_data,
                        $sformatf("read of 0x%03x gave %08x, the core served %08x", addr, rdata, served_data));
      if (!core_reset) note_latency(cycles);
    end else begin
      error_count++;
      if (!core_reset) begin
        check(transfer_serves == 1 && served_error, $sformatf("PSLVERR for 0x%03x, a mapped offset", addr));
        if (!write) check(rdata === 32'h0, "unmapped read did not return 0");
        note_latency(cycles);
      end else begin
        check(transfer_serves <= 1, "core reset transfer served more than once");
      end
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    transfer_checked(1'b0, addr, '0, rdata, error);
    check(!error && rdata === expected,
          $sformatf("read 0x%03x: got %08x err %0d, expected %08x", addr, rdata, error, expected));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    transfer_checked(1'b1, addr, data, rdata, error);
    check(error == expect_error, $sformatf("write 0x%03x: PSLVERR %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic read_model(input logic [11:0] addr);
    logic [31:0] rdata;
    bit error;
    transfer_checked(1'b0, addr, '0, rdata, error);
    check(!error, $sformatf("read 0x%03x: unexpected PSLVERR", addr));
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_quiet();
    counting = 1'b0;
    status_moving = 1'b0;
    error_noise = 1'b0;
    wait_pclk(2);
  endtask

  // Resets last at least their minimum length. A shorter one can be tried with
  // +rst_n_ps or +presetn_ps to see the margin.
  time rst_n_length = 20000;
  time presetn_length = 20000;

  task automatic reset_both();
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #(off_edges($time + rst_n_length + random_time(10000)) - $time);
    rst_n_pin = 1'b1;
    #(off_edges($time + random_time(3000)) - $time);
    presetn_pin = 1'b1;
  endtask

  task automatic core_reset_at(time delay, time length);
    time fall;
    time rise;
    fall = off_edges($time + delay);
    rise = off_edges(fall + length);
    #(fall - $time);
    rst_n_pin = 1'b0;
    #(rise - fall);
    rst_n_pin = 1'b1;
  endtask

  task automatic apb_reset_at(time delay, time length);
    time fall;
    time rise;
    fall = off_edges($time + delay);
    rise = off_edges(fall + length);
    #(fall - $time);
    presetn_pin = 1'b0;
    #(rise - fall);
    presetn_pin = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!(rst_n_pin && core_rst_n && core_rst_n_apb && apb_rst_n)) @(posedge pclk);
    wait_pclk(4);
  endtask

  // register access
  task automatic test_registers();
    logic [31:0] rdata;
    bit error;

    read_expect(ID_ADDR, ID_VALUE);
    read_expect(CTRL_ADDR, 32'h1);
    read_expect(ERROR_ADDR, 32'h0);
    read_expect(RESULTS_ADDR, 32'h0);
    read_expect(FRAGMENTS_ADDR, 32'h0);
    read_expect(CONFLICTS_ADDR, 32'h0);

    // read-only registers ignore writes
    write_expect(ID_ADDR, 32'hFFFF_FFFF, 1'b0);
    write_expect(STATUS_ADDR, 32'hFFFF_FFFF, 1'b0);
    write_expect(RESULTS_ADDR, 32'h1234_5678, 1'b0);
    write_expect(FRAGMENTS_ADDR, 32'h1234_5678, 1'b0);
    write_expect(CONFLICTS_ADDR, 32'h1234_5678, 1'b0);
    read_expect(ID_ADDR, ID_VALUE);
    read_expect(RESULTS_ADDR, 32'h0);
    read_expect(FRAGMENTS_ADDR, 32'h0);
    read_expect(CONFLICTS_ADDR, 32'h0);

    // CTRL
    write_expect(CTRL_ADDR, 32'h0, 1'b0);
    check(enable === 1'b0, "ENABLE still set after writing 0");
    read_expect(CTRL_ADDR, 32'h0);
    write_expect(CTRL_ADDR, 32'hFFFF_FFFF, 1'b0);
    read_expect(CTRL_ADDR, 32'h1);
    write_expect(CTRL_ADDR, 32'hFFFF_FFFE, 1'b0);
    read_expect(CTRL_ADDR, 32'h0);
    write_expect(CTRL_ADDR, 32'h1, 1'b0);
    check(enable === 1'b1, "ENABLE clear after writing 1");

    // STATUS
    for (int trial = 0; trial < 8; trial++) begin
      @(negedge clk);
      status_idle = trial[0];
      status_slots_in_use = trial == 7 ? 7'd64 : 7'(random_below(65));
      wait_pclk(1);
      read_expect(STATUS_ADDR, {17'b0, status_slots_in_use, 7'b0, status_idle});
    end

    // ERROR sets and W1C
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      error_force = 4'(1 << bit_index);
      @(negedge clk);
      @(negedge clk);
      error_force = '0;
      read_expect(ERROR_ADDR, 32'((1 << (bit_index + 1)) - 1));
    end
    write_expect(ERROR_ADDR, 32'h0, 1'b0);
    read_expect(ERROR_ADDR, 32'hF);
    write_expect(ERROR_ADDR, 32'h5, 1'b0);
    read_expect(ERROR_ADDR, 32'hA);
    write_expect(ERROR_ADDR, 32'hFFFF_FFF0, 1'b0);
    read_expect(ERROR_ADDR, 32'hA);
    write_expect(ERROR_ADDR, 32'hA, 1'b0);
    read_expect(ERROR_ADDR, 32'h0);

    // a set in the clearing cycle wins
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      int hits;
      hits = set_wins_hits;
      set_wins_bit = bit_index;
      write_expect(ERROR_ADDR, 32'hF, 1'b0);
      set_wins_bit = -1;
      check(set_wins_hits == hits + 1, "set-wins pulse did not meet the serving cycle");
      read_expect(ERROR_ADDR, 32'(1 << bit_index));
      write_expect(ERROR_ADDR, 32'hF, 1'b0);
      read_expect(ERROR_ADDR, 32'h0);
    end

    // counters, exact while quiet and against the model while moving
    counting = 1'b1;
    wait_pclk(20);
    wait_quiet();
    read_expect(RESULTS_ADDR, model_results);
    read_expect(FRAGMENTS_ADDR, model_fragments);
    read_expect(CONFLICTS_ADDR, model_conflicts);
    check(model_results != 0 && model_fragments != 0 && model_conflicts != 0, "counters did not move");
    counting = 1'b1;
    for (int trial = 0; trial < 12; trial++) read_model(RESULTS_ADDR + 12'(4 * (trial % 3)));
    wait_quiet();

    // the word decode ignores the byte lanes
    transfer_checked(1'b0, ID_ADDR | 12'h3, '0, rdata, error);
    check(!error && rdata === ID_VALUE, "byte address 0x003 did not read ID");
  endtask

  // every unmapped offset, read and write
  task automatic test_unmapped();
    logic [31:0] rdata;
    bit error;
    write_expect(CTRL_ADDR, 32'h0, 1'b0);
    for (int offset = 'h01C; offset <= 'hFFC; offset += 4) begin
      transfer_checked(1'b0, 12'(offset), '0, rdata, error);
      check(error && rdata === 32'h0, $sformatf("unmapped read 0x%03x: err %0d data %08x", offset, error, rdata));
      start_now = 1'b1;
      transfer_checked(1'b1, 12'(offset), 32'hFFFF_FFFF, rdata, error);
      check(error, $sformatf("unmapped write 0x%03x without PSLVERR", offset));
    end
    check(enable === 1'b0, "an unmapped write changed CTRL");
    read_expect(ERROR_ADDR, 32'h0);
    write_expect(CTRL_ADDR, 32'h1, 1'b0);
  endtask

  // random traffic, back to back and with gaps
  task automatic test_random(int count);
    logic [31:0] rdata;
    bit error;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    counting = 1'b1;
    status_moving = 1'b1;
    error_noise = 1'b1;
    for (int trial = 0; trial < count; trial++) begin
      write = random_below(3) == 0;
      addr = 12'(4 * random_below(8));
      data = random32();
      if (write && addr == CTRL_ADDR && random_below(2) == 0) data[0] = 1'b1;
      if (random_below(2) == 0) wait_pclk(random_below(4));
      else start_now = random_below(2) == 0;
      transfer_checked(write, addr, data, rdata, error);
      check(error == (addr == 12'h01C), $sformatf("random transfer 0x%03x: PSLVERR %0d", addr, error));
    end
    wait_quiet();
  endtask

  // outcomes of the reset sweeps
  int core_reset_okay[2] = '{0, 0};
  int core_reset_error[2] = '{0, 0};
  int apb_reset_abandoned = 0;
  int apb_reset_completed = 0;

  // A core reset lands in each pclk cycle of a transfer, at a random point of
  // the cycle. The transfer must end with PSLVERR or with the served data.
  task automatic test_core_reset_sweep(bit write, bit back_to_back);
    logic [31:0] rdata;
    bit error;
    time length;
    time delay;
    counting = 1'b1;
    core_sweep = int'(back_to_back);
    for (int cycle = 0; cycle < 12; cycle++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        wait_core_ready();
        read_model(RESULTS_ADDR);
        if (write) write_expect(CTRL_ADDR, 32'h1, 1'b0);
        length = rst_n_length + (repeat_index == 0 ? 0 : random_time(30000));
        delay = time'(cycle) * PCLK_PERIOD + random_time(PCLK_PERIOD);

        // Back to back, the master is already DRIVE_DELAY past the edge that
        // ended the previous transfer. The delay is taken from that edge, so
        // both openings put the fall in the same cycle of the transfer.
        if (back_to_back) delay = delay > DRIVE_DELAY ? delay - DRIVE_DELAY : 0;
        else @(posedge pclk);
        start_now = 1'b1;
        fork
          core_reset_at(delay, length);
          transfer_checked(write, write ? CTRL_ADDR : ID_ADDR, 32'h0, rdata, error);
        join
        if (!write && !error) check(rdata === ID_VALUE, "read of ID during a core reset returned other data");
        if (error) core_reset_error[back_to_back]++;
        else core_reset_okay[back_to_back]++;
        wait_core_ready();
        check(enable === 1'b1, "a write was carried out after the core reset");
        read_expect(CTRL_ADDR, 32'h1);
      end
    end
    core_sweep = -1;
    wait_quiet();
  endtask

  // presetn alone lands in each pclk cycle of a transfer while the core runs on
  task automatic test_apb_reset_sweep(bit write);
    logic [31:0] rdata;
    bit error;
    time length;
    int serves_before;
    for (int cycle = 0; cycle < 12; cycle++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        wait_core_ready();
        write_expect(CTRL_ADDR, 32'h1, 1'b0);
        // one in three follows a transfer that ended with PSLVERR
        if (repeat_index == 1) begin
          transfer_checked(1'b0, 12'h01C, '0, rdata, error);
          check(error, "unmapped read before presetn without PSLVERR");
        end
        serves_before = serves_total;
        length = presetn_length + (repeat_index == 0 ? 0 : random_time(30000));
        @(posedge pclk);
        start_now = 1'b1;
        fork
          apb_reset_at(time'(cycle) * PCLK_PERIOD + random_time(PCLK_PERIOD), length);
          transfer_checked(write, write ? CTRL_ADDR : ID_ADDR, 32'h0, rdata, error);
        join
        if (!last_abandoned && !error && !write) check(rdata === ID_VALUE, "read of ID around presetn returned other data");
        if (last_abandoned) apb_reset_abandoned++;
        else apb_reset_completed++;

        // a transfer in the first pclk cycle after the pin rises
        transfer_checked(1'b0, ID_ADDR, '0, rdata, error);
        check(!error && rdata === ID_VALUE, "first read after presetn failed");
        check(serves_total - serves_before <= 2, "more requests served than transfers made");
        if (write) read_expect(CTRL_ADDR, {31'b0, model_enable});
      end
    end
  endtask

  // transfers whose setup phase ends at the second to the fourth pclk edge
  // after a reset pin rises, the master opening each right after an edge
  task automatic start_at_edge(int edge_after_rise);
    repeat (edge_after_rise - 1) @(posedge pclk);
    start_now = 1'b1;
  endtask

  task automatic test_first_cycle();
    logic [31:0] rdata;
    bit error;
    for (int trial = 0; trial < 8; trial++) begin
      int setup_edge;
      setup_edge = 2 + trial % 3;
      wait_core_ready();
      write_expect(CTRL_ADDR, 32'h0, 1'b0);

      // core reset: refused up to the third edge, served from the fourth
      core_reset_at(random_time(PCLK_PERIOD), rst_n_length + random_time(10000));
      start_at_edge(setup_edge);
      transfer_checked(1'b0, CTRL_ADDR, '0, rdata, error);
      if (setup_edge <= 3) begin
        check(error, $sformatf("read at pclk edge %0d after rst_n rose was served", setup_edge));
      end else begin
        check(!error && rdata === 32'h1, "read at the fourth pclk edge after rst_n rose failed");
      end
      start_now = 1'b1;
      transfer_checked(1'b0, CTRL_ADDR, '0, rdata, error);
      check(!error && rdata === 32'h1, "first read after the bridge left the core reset failed");

      // presetn: the bridge holds the transfer until the fourth edge
      apb_reset_at(random_time(PCLK_PERIOD), presetn_length + random_time(10000));
      start_at_edge(setup_edge);
      transfer_checked(1'b0, ID_ADDR, '0, rdata, error);
      check(!error && rdata === ID_VALUE, $sformatf("read at pclk edge %0d after presetn rose failed", setup_edge));
      apb_reset_at(random_time(PCLK_PERIOD), presetn_length + random_time(10000));
      start_at_edge(6 - setup_edge);
      transfer_checked(1'b1, CTRL_ADDR, 32'h0, rdata, error);
      check(!error, $sformatf("write at pclk edge %0d after presetn rose failed", 6 - setup_edge));
      read_expect(CTRL_ADDR, 32'h0);
      write_expect(CTRL_ADDR, 32'h1, 1'b0);
    end
  endtask

  // clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  bit   gate_checking = 1'b0;
  int   gclk_pulses = 0;
  int   clk_pulses = 0;

  mvi_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) if (gate_checking) check(clk === 1'b1, "gclk rose while clk was low");
  always @(negedge gclk) if (gate_checking) check(clk === 1'b0, "gclk fell while clk was high");

  always @(posedge clk) begin
    bit expected;
    expected = gate_enable | gate_test;
    if (gate_checking) begin
      clk_pulses++;
      #1 check(gclk === expected, "gclk does not follow the enable latched while clk was low");
      if (gclk) gclk_pulses++;
    end
  end

  task automatic test_clock_gate();
    gate_checking = 1'b1;
    for (int step = 0; step < 2000; step++) begin
      #(off_edges($time + 1 + random_time(2 * CLK_PERIOD)) - $time);
      if (random_below(8) == 0) gate_test = ~gate_test;
      else gate_enable = ~gate_enable;
    end
    gate_checking = 1'b0;
    check(gclk_pulses > clk_pulses / 4 && gclk_pulses < clk_pulses, "clock gate stimulus too one-sided");
  endtask

  // scan mode passes the reset pins straight through
  task automatic test_scan_mode();
    @(negedge clk);
    scan_mode = 1'b1;
    #10;
    check(core_rst_n === 1'b1 && apb_rst_n === 1'b1, "scan mode output differs from the pins");
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #10;
    check(core_rst_n === 1'b0 && apb_rst_n === 1'b0, "scan mode does not pass the reset pins");
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    #10;
    check(core_rst_n === 1'b1 && apb_rst_n === 1'b1, "scan mode does not release with the pins");
    #(2 * PCLK_PERIOD);
    scan_mode = 1'b0;
  endtask

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rst_n_ps=%d", rst_n_length));
    void'($value$plusargs("presetn_ps=%d", presetn_length));
    random_state ^= {seed, ~seed};
    repeat (4) void'(random32());
    clk_phase = 2 + random_time(CLK_PERIOD);
    $display("seed %0d, clk phase %0t ps, rst_n %0t ps, presetn %0t ps", seed, clk_phase, rst_n_length,
             presetn_length);

    reset_both();
    wait_core_ready();

    test_registers();
    test_unmapped();
    test_random(300);
    test_core_reset_sweep(1'b0, 1'b0);
    test_core_reset_sweep(1'b1, 1'b0);
    test_core_reset_sweep(1'b0, 1'b1);
    test_core_reset_sweep(1'b1, 1'b1);
    test_apb_reset_sweep(1'b0);
    test_apb_reset_sweep(1'b1);
    test_first_cycle();
    test_random(200);
    test_clock_gate();
    test_scan_mode();

    $display("transfers: %0d OKAY, %0d PSLVERR", okay_count, error_count);
    $display("latency at rest: %0d to %0d pclk cycles over %0d transfers",
             latency_min[0], latency_max[0], latency_count[0]);
    $display("latency otherwise: %0d to %0d pclk cycles over %0d transfers",
             latency_min[1], latency_max[1], latency_count[1]);
    $display("latency with the bridge in an APB reset at the setup phase: %0d to %0d pclk cycles over %0d transfers",
             latency_min[2], latency_max[2], latency_count[2]);
    foreach (sweep_refused[opening]) begin
      string name;
      name = opening == 0 ? "one cycle apart" : "back to back";
      $display("core reset sweep %s: %0d OKAY, %0d PSLVERR, %0d refused at the setup phase, %0d waiting at the fall",
               name, core_reset_okay[opening], core_reset_error[opening], sweep_refused[opening],
               sweep_waiting[opening]);
      check(sweep_refused[opening] > 0 && sweep_waiting[opening] > 0,
            $sformatf("core reset sweep %s missed the setup phase or the wait", name));
    end
    $display("presetn sweep: %0d abandoned, %0d completed", apb_reset_abandoned, apb_reset_completed);
    $display("PSLVERR without wait states while the core was in reset: %0d, of them behind the previous acknowledge: %0d",
             answered_at_once, answered_behind_ack);
    check(answered_at_once > 0, "no transfer met a core in reset at its setup");
    check(answered_behind_ack > 0, "no transfer met a core in reset at its setup behind the previous acknowledge");
    $display("requests raised in a core reset: %0d; in an APB reset: %0d, of them served: %0d",
             core_reset_requests, apb_reset_requests, apb_reset_requests_served);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "apb_tb failed");
    $finish;
  end

  initial begin
    #(100ms);
    $fatal(1, "apb_tb timed out");
  end

endmodule
