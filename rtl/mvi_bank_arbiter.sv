module mvi_bank_arbiter #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write_request,
  input  logic [7:0]            write_row,
  input  logic [LANES-1:0]      read_request,
  input  logic [LANES-1:0][7:0] read_row,
  output logic                  write_grant,
  output logic [LANES-1:0]      read_grant,
  output logic                  access_valid,
  output logic                  access_write,
  output logic [7:0]            access_row
);

  // requester 0 is the plane write, requester 1 + l is lane l
  localparam int REQUESTERS = LANES + 1;

  logic [REQUESTERS-1:0]        request;
  logic [REQUESTERS-1:0]        favoured;
  logic [REQUESTERS-1:0]        above;
  logic [REQUESTERS-1:0]        winner;
  logic [REQUESTERS-1:0]        granted;
  logic [LANES-1:0][LANES-1:0]  same_row;
  logic [7:0]                   winner_row;

  assign request = {read_request, write_request};

  // rotating priority, starting at the requester after the last winner
  assign above = request & favoured;
  assign winner = |above ? above & (~above + 1'b1) : request & (~request + 1'b1);

  always_ff @(posedge clk) begin
    if (rst)           favoured <= '1;
    else if (|request) favoured <= ~(winner | (winner - 1'b1));
  end

  // lanes that ask for the winner's row share its access
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_row[lane][other] = read_row[lane] == read_row[other];
      end
    end
  end

  always_comb begin
    write_grant = winner[0];
    winner_row = {8{winner[0]}} & write_row;
    for (int lane = 0; lane < LANES; lane++) begin
      read_grant[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        read_grant[lane] |= winner[other + 1] && same_row[lane][other];
      end
      read_grant[lane] &= read_request[lane];
      winner_row |= {8{winner[lane + 1]}} & read_row[lane];
    end
  end

  assign access_valid = |request;
  assign access_write = winner[0];
  assign access_row = winner_row;

  // every request is granted within REQUESTERS cycles
  assign granted = {read_grant, write_grant};

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : fairness
    logic [$clog2(REQUESTERS+1)-1:0] waiting;

    always_ff @(posedge clk) begin
      if (rst || !request[requester] || granted[requester]) waiting <= '0;
      else                                                  waiting <= waiting + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst) assert (32'(waiting) < REQUESTERS - 1 || granted[requester] || !request[requester]);
    end
  end

endmodule
