module mvi
  import mvi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      pclk,
  input  logic                      rst_n,
  input  logic                      presetn,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out,
  input  logic                      plane_valid,
  output logic                      plane_ready,
  input  logic [109:0]              plane_data,
  input  logic                      quad_valid,
  output logic                      quad_ready,
  input  logic [279:0]              quad_data,
  output logic [LANES-1:0]          res_valid,
  output logic [RESULT_WIDTH*LANES-1:0] res_data,
  input  logic [LANES-1:0]          res_credit,
  output logic                      slot_credit_valid,
  output logic [SLOT_WIDTH-1:0]     slot_credit_id,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  logic                                    core_rst_n;
  logic                                    rst;
  logic                                    apb_rst_n;
  logic                                    core_rst_n_pclk;

  logic                                    register_request;
  logic                                    register_write;
  logic [11:2]                             register_address;
  logic [31:0]                             register_write_data;
  logic                                    register_ack;
  logic [31:0]                             register_read_data;
  logic                                    register_error;
  logic                                    enable;

  logic                                    plane_ready_q;
  logic                                    quad_ready_q;
  logic                                    scrubbing;

  logic                                    plane_accept_valid;
  logic [SLOT_WIDTH-1:0]                   plane_accept_slot;
  logic [COMPONENT_WIDTH-1:0]              plane_accept_component;
  logic                                    plane_accept_dependent;
  logic                                    resident_valid;
  logic [SLOT_WIDTH-1:0]                   resident_slot;
  logic                                    plane_write_valid;
  logic [BANKS-1:0]                        plane_write_bank;
  logic [7:0]                              plane_write_row;
  logic [BANK_WIDTH-1:0]                   plane_write_data;
  logic                                    plane_write_grant;

  logic [BANKS-1:0]                        bank_write_grant;
  logic [BANKS-1:0][LANES-1:0]             bank_read_grant;
  logic [BANKS-1:0]                        access_valid;
  logic [BANKS-1:0]                        access_write;
  logic [BANKS-1:0][7:0]                   access_row;
  logic [BANKS-1:0][BANK_WIDTH-1:0]        bank_data;
  logic [LANES-1:0][BANK_WIDTH-1:0]        lane_word;

  logic [SLOTS-1:0]                        resident;
  logic [SLOTS-1:0]                        generation;
  logic [SLOTS-1:0][15:0]                  dependence;
  logic [SLOTS-1:0][15:0]                  written;
  logic                                    resident_event_valid;
  logic [SLOT_WIDTH-1:0]                   resident_event_slot;
  logic [6:0]                              slots_in_use;

  logic                                    marker_valid;
  logic [SLOT_WIDTH-1:0]                   marker_slot;
  logic                                    marker_view;
  logic [SLOT_WIDTH-1:0]                   check_slot;
  logic                                    quad_check_hit;
  logic                                    issue_check_hit;
  logic [LANES-1:0]                        lane_check_hit;

  logic [QUADS-1:0]                        candidate;
  logic [QUADS-1:0][SLOT_WIDTH-1:0]        entry_slot;
  logic [QUADS-1:0]                        entry_view;
  logic [QUADS-1:0][3:0]                   entry_coverage;
  logic [QUADS-1:0][DESTINATION_WIDTH-1:0] entry_destination;
  logic [QUADS-1:0][3:0]                   entry_count;
  logic                                    release_valid;
  logic [QUAD_INDEX_WIDTH-1:0]             release_index;
  logic [DESTINATION_WIDTH-1:0]            release_destination;
  logic [1:0]                              dispatch_valid;
  logic [DESTINATION_WIDTH-1:0]            dispatch_destination;
  logic                                    buffer_taken;
  logic                                    issue_reading;
  logic                                    issue_hold_off;
  logic                                    input_quiet;
  logic                                    input_taken;
  logic                                    fresh_valid;
  logic [QUAD_INDEX_WIDTH-1:0]             fresh_index;
  logic [SLOT_WIDTH-1:0]                   fresh_slot;
  logic                                    fresh_view;
  logic [3:0]                              fresh_coverage;
  logic [DESTINATION_WIDTH-1:0]            fresh_destination;
  logic [3:0]                              fresh_count;
  logic                                    bypass_valid;
  logic [QUAD_INDEX_WIDTH-1:0]             bypass_index;
  logic [4*FRAGMENT_WIDTH-1:0]             bypass_pixels;
  logic                                    buffer_read_a_valid;
  logic [7:0]                              buffer_read_a_row;
  logic                                    buffer_read_b_valid;
  logic [7:0]                              buffer_read_b_row;
  logic [FRAGMENT_WIDTH-1:0]               buffer_data_a;
  logic [FRAGMENT_WIDTH-1:0]               buffer_data_b;

  logic [LANES-1:0]                        fragment_valid;
  logic [SLOT_WIDTH-1:0]                   fragment_slot;
  logic                                    fragment_view;
  logic                                    fragment_generation;
  logic [DESTINATION_WIDTH-1:0]            fragment_destination;
  logic [LANES-1:0][1:0]                   fragment_pixel;
  logic [COMPONENT_WIDTH-1:0]              fragment_last_component;
  logic [15:0]                             fragment_view_select;
  logic [15:0]                             fragment_written;
  logic [LANES-1:0][31:0]                  fragment_i;
  logic [LANES-1:0][31:0]                  fragment_j;

  logic [LANES-1:0][1:0]                   lane_occupancy;
  logic [LANES-1:0]                        lane_request_valid;
  logic [LANES-1:0][BANKS-1:0]             lane_request_bank;
  logic [LANES-1:0][7:0]                   lane_request_row;
  logic [LANES-1:0]                        lane_grant;
  logic [LANES-1:0]                        lane_done_valid;
  logic [LANES-1:0][RESULT_WIDTH-1:0]      lane_result;
  logic [LANES-1:0]                        lane_sent;
  logic [LANES-1:0]                        lane_left_valid;
  logic [LANES-1:0][DESTINATION_WIDTH-1:0] lane_left_destination;
  logic [LANES-1:0]                        lane_idle;
  logic [LANES-1:0]                        lane_lost;
  logic [LANES-1:0]                        lane_error_tag;
  logic [LANES-1:0]                        lane_error_credit;

  logic                                    plane_idle;
  logic                                    quad_idle;
  logic                                    issue_idle;
  logic                                    status_idle;
  logic                                    error_plane;
  logic                                    error_quad;
  logic [2:0]                              count_results;
  logic [2:0]                              count_fragments;

  // resets
  mvi_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  assign rst = !core_rst_n;

  mvi_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .scan_mode   (scan_mode),
    .rst_n_sync  (apb_rst_n)
  );

  mvi_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n_pclk)
  );

  // register access
  mvi_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .rst_n_async   (presetn),
    .core_in_reset (!core_rst_n_pclk),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .req           (register_request),
    .req_write     (register_write),
    .req_addr      (register_address),
    .req_wdata     (register_write_data),
    .ack           (register_ack),
    .ack_rdata     (register_read_data),
    .ack_error     (register_error)
  );

  mvi_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .req                 (register_request),
    .req_write           (register_write),
    .req_addr            (register_address),
    .req_wdata           (register_write_data),
    .ack                 (register_ack),
    .ack_rdata           (register_read_data),
    .ack_error           (register_error),
    .enable              (enable),
    .status_idle         (status_idle),
    .status_slots_in_use (slots_in_use),
    .error_tag           (|lane_error_tag),
    .error_plane         (error_plane),
    .error_quad          (error_quad),
    .error_credit        (|lane_error_credit),
    .count_results       (count_results),
    .count_fragments     (count_fragments),
    .count_conflict      (|lane_lost)
  );

  // plane link and plane store
  mvi_plane_in u_plane_in (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .plane_valid      (plane_valid),
    .plane_ready      (plane_ready_q),
    .plane_data       (plane_data),
    .scrubbing        (scrubbing),
    .resident         (resident),
    .generation       (generation),
    .accept_valid     (plane_accept_valid),
    .accept_slot      (plane_accept_slot),
    .accept_component (plane_accept_component),
    .accept_dependent (plane_accept_dependent),
    .resident_valid   (resident_valid),
    .resident_slot    (resident_slot),
    .write_valid      (plane_write_valid),
    .write_bank       (plane_write_bank),
    .write_row        (plane_write_row),
    .write_data       (plane_write_data),
    .write_grant      (plane_write_grant),
    .error_plane      (error_plane),
    .idle             (plane_idle)
  );

  // the ready outputs drop with the reset pin, before the synchronous reset acts
  assign plane_ready = plane_ready_q && rst_n;

  for (genvar bank = 0; bank < BANKS; bank++) begin : arbitration
    logic [LANES-1:0] read_request;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_request
      assign read_request[lane] = lane_request_valid[lane] && lane_request_bank[lane][bank];
    end

    mvi_bank_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .clk           (clk),
      .rst           (rst),
      .write_request (plane_write_valid && plane_write_bank[bank]),
      .write_row     (plane_write_row),
      .read_request  (read_request),
      .read_row      (lane_request_row),
      .write_grant   (bank_write_grant[bank]),
      .read_grant    (bank_read_grant[bank]),
      .access_valid  (access_valid[bank]),
      .access_write  (access_write[bank]),
      .access_row    (access_row[bank])
    );
  end

  assign plane_write_grant = |bank_write_grant;

  always_comb begin
    lane_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_grant |= bank_read_grant[bank];
    end
  end

  mvi_plane_store u_plane_store (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_row   (access_row),
    .write_data   (plane_write_data),
    .read_data    (bank_data),
    .scrubbing    (scrubbing)
  );

  mvi_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk        (clk),
    .rst        (rst),
    .read_grant (bank_read_grant),
    .bank_data  (bank_data),
    .lane_data  (lane_word)
  );

  mvi_scoreboard u_scoreboard (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (scan_en),
    .plane_accept_valid     (plane_accept_valid),
    .plane_accept_slot      (plane_accept_slot),
    .plane_accept_component (plane_accept_component),
    .plane_accept_dependent (plane_accept_dependent),
    .resident_valid       (resident_valid),
    .resident_slot        (resident_slot),
    .marker_valid           (marker_valid),
    .marker_slot            (marker_slot),
    .marker_view            (marker_view),
    .check_slot             (check_slot),
    .check_table_busy       (quad_check_hit),
    .check_lanes_busy       (issue_check_hit || |lane_check_hit),
    .resident             (resident),
    .generation           (generation),
    .dependence           (dependence),
    .written              (written),
    .resident_event_valid (resident_event_valid),
    .resident_event_slot  (resident_event_slot),
    .slot_credit_valid    (slot_credit_valid),
    .slot_credit_id       (slot_credit_id),
    .slots_in_use         (slots_in_use)
  );

  // quad link, quad table and issue
  mvi_quad_in #(
    .LANES (LANES)
  ) u_quad_in (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (scan_en),
    .enable               (enable),
    .reading              (issue_reading),
    .hold_off             (issue_hold_off),
    .input_quiet          (input_quiet),
    .input_taken          (input_taken),
    .quad_valid           (quad_valid),
    .quad_ready           (quad_ready_q),
    .quad_data            (quad_data),
    .resident             (resident),
    .resident_event_valid (resident_event_valid),
    .resident_event_slot  (resident_event_slot),
    .marker_valid         (marker_valid),
    .marker_slot          (marker_slot),
    .marker_view          (marker_view),
    .error_quad           (error_quad),
    .check_slot           (check_slot),
    .check_hit            (quad_check_hit),
    .candidate            (candidate),
    .entry_slot           (entry_slot),
    .entry_view           (entry_view),
    .entry_coverage       (entry_coverage),
    .entry_destination    (entry_destination),
    .entry_count          (entry_count),
    .release_valid        (release_valid),
    .release_index        (release_index),
    .release_destination  (release_destination),
    .dispatch_valid       (dispatch_valid),
    .dispatch_destination (dispatch_destination),
    .left_valid           (lane_left_valid),
    .left_destination     (lane_left_destination),
    .read_a_valid         (buffer_read_a_valid),
    .read_a_row           (buffer_read_a_row),
    .read_b_valid         (buffer_read_b_valid),
    .read_b_row           (buffer_read_b_row),
    .buffer_taken         (buffer_taken),
    .read_data_a          (buffer_data_a),
    .read_data_b          (buffer_data_b),
    .fresh_valid          (fresh_valid),
    .fresh_index          (fresh_index),
    .fresh_slot           (fresh_slot),
    .fresh_view           (fresh_view),
    .fresh_coverage       (fresh_coverage),
    .fresh_destination    (fresh_destination),
    .fresh_count          (fresh_count),
    .bypass_valid         (bypass_valid),
    .bypass_index         (bypass_index),
    .bypass_pixels        (bypass_pixels),
    .idle                 (quad_idle)
  );

  assign quad_ready = quad_ready_q && rst_n;

  mvi_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                     (clk),
    .rst                     (rst),
    .test_enable             (scan_en),
    .candidate               (candidate),
    .entry_slot              (entry_slot),
    .entry_view              (entry_view),
    .entry_coverage          (entry_coverage),
    .entry_destination       (entry_destination),
    .entry_count             (entry_count),
    .release_valid           (release_valid),
    .release_index           (release_index),
    .release_destination     (release_destination),
    .dispatch_valid          (dispatch_valid),
    .dispatch_destination    (dispatch_destination),
    .generation              (generation),
    .dependence              (dependence),
    .written                 (written),
    .fresh_valid             (fresh_valid),
    .fresh_index             (fresh_index),
    .fresh_slot              (fresh_slot),
    .fresh_view              (fresh_view),
    .fresh_coverage          (fresh_coverage),
    .fresh_destination       (fresh_destination),
    .fresh_count             (fresh_count),
    .input_quiet             (input_quiet),
    .input_taken             (input_taken),
    .hold_off                (issue_hold_off),
    .bypass_valid            (bypass_valid),
    .bypass_index            (bypass_index),
    .bypass_pixels           (bypass_pixels),
    .buffer_taken            (buffer_taken),
    .reading                 (issue_reading),
    .read_a_valid            (buffer_read_a_valid),
    .read_a_row              (buffer_read_a_row),
    .read_b_valid            (buffer_read_b_valid),
    .read_b_row              (buffer_read_b_row),
    .read_data_a             (buffer_data_a),
    .read_data_b             (buffer_data_b),
    .lane_occupancy          (lane_occupancy),
    .fragment_valid          (fragment_valid),
    .fragment_slot           (fragment_slot),
    .fragment_view           (fragment_view),
    .fragment_generation     (fragment_generation),
    .fragment_destination    (fragment_destination),
    .fragment_pixel          (fragment_pixel),
    .fragment_last_component (fragment_last_component),
    .fragment_view_select    (fragment_view_select),
    .fragment_written        (fragment_written),
    .fragment_i              (fragment_i),
    .fragment_j              (fragment_j),
    .check_slot              (check_slot),
    .check_hit               (issue_check_hit),
    .idle                    (issue_idle)
  );

  // lanes and result channels
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    mvi_lane u_lane (
      .clk                     (clk),
      .rst                     (rst),
      .test_enable             (scan_en),
      .fragment_valid          (fragment_valid[lane]),
      .fragment_slot           (fragment_slot),
      .fragment_view           (fragment_view),
      .fragment_generation     (fragment_generation),
      .fragment_destination    (fragment_destination),
      .fragment_pixel          (fragment_pixel[lane]),
      .fragment_last_component (fragment_last_component),
      .fragment_view_select    (fragment_view_select),
      .fragment_written        (fragment_written),
      .fragment_i              (fragment_i[lane]),
      .fragment_j              (fragment_j[lane]),
      .fragment_occupancy      (lane_occupancy[lane]),
      .request_valid           (lane_request_valid[lane]),
      .request_bank            (lane_request_bank[lane]),
      .request_row             (lane_request_row[lane]),
      .request_grant           (lane_grant[lane]),
      .done_valid              (lane_done_valid[lane]),
      .check_slot              (check_slot),
      .check_hit               (lane_check_hit[lane]),
      .bank_word               (lane_word[lane]),
      .result_valid            (res_valid[lane]),
      .result_data             (lane_result[lane]),
      .result_credit           (res_credit[lane]),
      .sent                    (lane_sent[lane]),
      .left_valid              (lane_left_valid[lane]),
      .left_destination        (lane_left_destination[lane]),
      .idle                    (lane_idle[lane]),
      .lost                    (lane_lost[lane]),
      .error_tag               (lane_error_tag[lane]),
      .error_credit            (lane_error_credit[lane])
    );

    assign res_data[lane * RESULT_WIDTH +: RESULT_WIDTH] = lane_result[lane];
  end

  // status and event counts
  always_comb begin
    count_results = '0;
    count_fragments = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_results += 3'(lane_sent[lane]);
      count_fragments += 3'(lane_done_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) status_idle <= 1'b0;
    else     status_idle <= plane_idle && quad_idle && issue_idle && &lane_idle;
  end

  assign scan_out = '0;

endmodule
