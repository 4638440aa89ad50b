module mvi_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        core_in_reset,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND,
    HOLD
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   respond;
  logic   bridge_reset;
  logic   core_reset;
  logic   response_error;
  logic   refused;
  logic   raise;

  mvi_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Both resets assert asynchronously. Each is taken into the bridge by one flop, so that every
  // register below sees the assertion at the same edge and the state, the request and its fields
  // cannot disagree.
  mvi_sync #(.WIDTH(2), .STAGES(1)) u_reset_sync (
    .clk (pclk),
    .d   ({!rst_n, core_in_reset}),
    .q   ({bridge_reset, core_reset})
  );

  // A transfer waiting on a core in reset is answered from that flop, without a further edge. It can
  // wait with a request raised, or behind the previous acknowledge (HOLD), but not behind the bridge's
  // own reset.
  assign refused = !bridge_reset && core_reset && (state == WAIT_ACK || state == HOLD);

  // a request is raised once the previous acknowledge has fallen
  assign raise = !bridge_reset && !core_reset && !ack_sync && (state == IDLE && psel || state == HOLD);

  // handshake and response
  always_ff @(posedge pclk) begin
    if (bridge_reset) begin
      state          <= IDLE;
      req            <= 1'b0;
      prdata         <= '0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && core_reset) begin
            state          <= RESPOND;
            response_error <= 1'b1;
          end else if (raise) begin
            state <= WAIT_ACK;
            req   <= 1'b1;
          end else if (psel) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (refused) begin
            state <= IDLE;
          end else if (raise) begin
            state <= WAIT_ACK;
            req   <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (refused) begin
            state <= IDLE;
            req   <= 1'b0;
          end else if (ack_sync) begin
            state          <= RESPOND;
            req            <= 1'b0;
            prdata         <= ack_rdata;
            response_error <= ack_error;
          end
        end

        default: begin
          state  <= IDLE;
          prdata <= '0;
        end
      endcase
    end
  end

  // The request fields have no reset and load only as req rises. A bridge reset
  // during a handshake must not change them while the core may still sample them.
  always_ff @(posedge pclk) begin
    if (raise) begin
      req_write <= pwrite;
      req_addr  <= paddr[11:2];
      req_wdata <= pwdata;
    end
  end

  // the outputs are held low by the reset pin, since the registers take the reset only at the
  // second pclk edge
  assign respond = state == RESPOND;
  assign pready  = (respond || refused) && rst_n_async;
  assign pslverr = (response_error || refused) && rst_n_async;

endmodule
