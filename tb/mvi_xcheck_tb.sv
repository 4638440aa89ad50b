`timescale 1ns/1ps

module mvi_xcheck_tb;

  localparam int LANES = 4;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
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
  wire [15:0] scan_out;

  mvi dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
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

  int core_low;
  int apb_low;
  int failures;
  int results;
  int credits;
  int edges;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // both resets are driven low from time zero, so the checks start after two edges of each clock

  always @(posedge clk) begin
    edges++;
    if (core_low < 2) core_low++;
    if (core_low >= 2 && $isunknown({plane_ready, quad_ready, res_valid, slot_credit_valid})) begin
      failures++;
      if (failures <= 10)
        $display("FAIL [%0t] unknown control output: plane_ready %b quad_ready %b res_valid %b slot_credit_valid %b",
                 $realtime, plane_ready, quad_ready, res_valid, slot_credit_valid);
    end
    if (!$isunknown(res_valid)) results += $countones(res_valid);
    res_credit <= $isunknown(res_valid) ? '0 : res_valid;
    if (slot_credit_valid === 1'b1) credits++;
  end

  always @(posedge pclk) begin
    if (apb_low < 2) apb_low++;
    if (apb_low >= 2 && $isunknown({apb_pready, apb_pslverr})) begin
      failures++;
      if (failures <= 10)
        $display("FAIL [%0t] unknown APB output: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  task automatic send_plane(logic [109:0] data);
    @(posedge clk);
    plane_valid <= 1'b1;
    plane_data <= data;
    do @(posedge clk); while (plane_ready !== 1'b1);
    plane_valid <= 1'b0;
  endtask

  task automatic send_quad(logic [279:0] data);
    @(posedge clk);
    quad_valid <= 1'b1;
    quad_data <= data;
    do @(posedge clk); while (quad_ready !== 1'b1);
    quad_valid <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("FAIL [%0t] read of 0x%03h without apb_pready", $realtime, address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // one slot with two components, 1.0 + i and 2.0 + j, and a full quad in each view
  initial begin
    logic [279:0] quad;
    failures = 0;
    results = 0;
    credits = 0;
    edges = 0;
    core_low = 0;
    apb_low = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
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
    #30;
    rst_n = 1'b1;
    #3;
    presetn = 1'b1;

    apb_read(12'h000);
    apb_read(12'h00C);
    send_plane({1'b0, 1'b1, 2'b11, 4'd0, 6'd1, 32'h0, 32'h3F80_0000, 32'h3F80_0000});
    send_plane({1'b1, 1'b0, 2'b11, 4'd1, 6'd1, 32'h3F80_0000, 32'h0, 32'h4000_0000});
    quad = '0;
    for (int pixel = 0; pixel < 4; pixel++) quad[64*pixel +: 64] = {32'h3E80_0000, 32'h3F00_0000};
    quad[261:256] = 6'd1;
    quad[266:263] = 4'b1111;
    quad[272:267] = 6'd2;
    quad[273] = 1'b1;
    quad[277:274] = 4'd2;
    send_quad(quad);
    quad[262] = 1'b1;
    quad[272:267] = 6'd3;
    send_quad(quad);
    repeat (100) @(posedge clk);
    apb_read(12'h008);
    apb_read(12'h010);

    if (results != 16) begin
      failures++;
      $display("FAIL %0d results, expected 16", results);
    end
    if (credits != 1) begin
      failures++;
      $display("FAIL %0d slot credits, expected 1", credits);
    end
    $display("xcheck: %0d clk cycles, %0d results, %0d slot credit", edges, results, credits);
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
