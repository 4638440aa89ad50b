module mvi_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        enable,
  input  logic        status_idle,
  input  logic [6:0]  status_slots_in_use,
  input  logic        error_tag,
  input  logic        error_plane,
  input  logic        error_quad,
  input  logic        error_credit,
  input  logic [2:0]  count_results,
  input  logic [2:0]  count_fragments,
  input  logic        count_conflict
);

  // word offsets
  localparam logic [11:2] ID_OFFSET        = 10'h000;
  localparam logic [11:2] CTRL_OFFSET      = 10'h001;
  localparam logic [11:2] STATUS_OFFSET    = 10'h002;
  localparam logic [11:2] ERROR_OFFSET     = 10'h003;
  localparam logic [11:2] RESULTS_OFFSET   = 10'h004;
  localparam logic [11:2] FRAGMENTS_OFFSET = 10'h005;
  localparam logic [11:2] CONFLICTS_OFFSET = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h4D56_0000 + 32'(LANES);

  logic        req_sync;
  logic        serve;
  logic        write_ctrl;
  logic        write_error;
  logic [3:0]  error_set;
  logic [3:0]  error;
  logic [31:0] results;
  logic [31:0] fragments;
  logic [31:0] conflicts;
  logic [31:0] read_data;
  logic        read_error;
  logic        idle_q;
  logic [6:0]  slots_in_use_q;
  logic [2:0]  results_step;
  logic [2:0]  fragments_step;
  logic        conflicts_step;

  mvi_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // four-phase handshake, ack follows the synchronized req
  assign serve = req_sync && !ack;

  always_ff @(posedge clk) begin
    if (rst) ack <= 1'b0;
    else     ack <= req_sync;
  end

  // read mux
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (req_addr)
      ID_OFFSET:        read_data = ID_VALUE;
      CTRL_OFFSET:      read_data = {31'b0, enable};
      STATUS_OFFSET:    read_data = {17'b0, slots_in_use_q, 7'b0, idle_q};
      ERROR_OFFSET:     read_data = {28'b0, error};
      RESULTS_OFFSET:   read_data = results;
      FRAGMENTS_OFFSET: read_data = fragments;
      CONFLICTS_OFFSET: read_data = conflicts;
      default:          read_error = 1'b1;
    endcase
  end

  // The response has no reset and changes only when a request is served, so a
  // core reset during a read still hands the bridge whole data.
  always_ff @(posedge clk) begin
    if (serve && !rst) begin
      ack_rdata <= req_write ? '0 : read_data;
      ack_error <= read_error;
    end
  end

  // control
  assign write_ctrl  = serve && req_write && req_addr == CTRL_OFFSET;
  assign write_error = serve && req_write && req_addr == ERROR_OFFSET;

  always_ff @(posedge clk) begin
    if (rst)             enable <= 1'b1;
    else if (write_ctrl) enable <= req_wdata[0];
  end

  // sticky errors, a set in the clearing cycle wins
  assign error_set = {error_credit, error_quad, error_plane, error_tag};

  always_ff @(posedge clk) begin
    if (rst) error <= '0;
    else     error <= (error & ~(write_error ? req_wdata[3:0] : 4'b0)) | error_set;
  end

  // Status and event counts are registered on entry because they come from
  // across the block. Counters and STATUS therefore lag the core by one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q         <= 1'b0;
      slots_in_use_q <= '0;
      results_step   <= '0;
      fragments_step <= '0;
      conflicts_step <= 1'b0;
    end else begin
      idle_q         <= status_idle;
      slots_in_use_q <= status_slots_in_use;
      results_step   <= count_results;
      fragments_step <= count_fragments;
      conflicts_step <= count_conflict;
    end
  end

  // event counters, wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      results   <= '0;
      fragments <= '0;
      conflicts <= '0;
    end else begin
      results   <= results + 32'(results_step);
      fragments <= fragments + 32'(fragments_step);
      conflicts <= conflicts + 32'(conflicts_step);
    end
  end

endmodule
