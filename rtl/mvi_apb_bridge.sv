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
    RESPOND
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   respond;

  mvi_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // handshake and response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state   <= IDLE;
      req     <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && core_in_reset) begin
            state   <= RESPOND;
            prdata  <= '0;
            pslverr <= 1'b1;
          end else if (psel && !ack_sync) begin
            state <= WAIT_ACK;
            req   <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset) begin
            state   <= RESPOND;
            req     <= 1'b0;
            prdata  <= '0;
            pslverr <= 1'b1;
          end else if (ack_sync) begin
            state   <= RESPOND;
            req     <= 1'b0;
            prdata  <= ack_rdata;
            pslverr <= ack_error;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The request fields have no reset and load only as req rises. A bridge reset
  // during a handshake must not change them while the core may still sample them.
  always_ff @(posedge pclk) begin
    if (rst_n && state == IDLE && psel && !core_in_reset && !ack_sync) begin
      req_write <= pwrite;
      req_addr  <= paddr[11:2];
      req_wdata <= pwdata;
    end
  end

  assign respond = state == RESPOND;
  assign pready  = respond && rst_n_async;

endmodule
