module fma3_tb;
  import mvi_pkg::*;

  localparam int TAG_WIDTH = 16;
  localparam int SHOWN_FAILURES = 20;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 in_valid;
  logic [31:0]          base, d1, d2, i, j;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [31:0]          result;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 busy;

  mvi_fma3 #(.TAG_WIDTH(TAG_WIDTH)) dut (.*);

  always #0.357 clk = ~clk;

  // vectors
  logic [191:0] vectors [$];
  string        path;

  initial begin
    int          file;
    string       line;
    logic [191:0] word;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/fma3/vectors.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FMA3 FAIL: cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) != 1) $fatal(1, "FMA3 FAIL: unreadable line '%s'", line);
      vectors.push_back(word);
    end
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "FMA3 FAIL: no vectors in %s", path);
  end

  // expected outputs in issue order, and the valid each cycle should show
  int unsigned          pending [$];
  logic [FMA_LATENCY:1] expected_valid;
  int unsigned          checked, failures;

  always_ff @(posedge clk) begin
    if (rst) expected_valid <= '0;
    else     expected_valid <= {expected_valid[FMA_LATENCY-1:1], in_valid};
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (out_valid !== expected_valid[FMA_LATENCY] || busy !== |expected_valid) begin
        failures++;
        $display("FMA3 FAIL: out_valid %b busy %b, expected %b %b at %0t", out_valid, busy,
                 expected_valid[FMA_LATENCY], |expected_valid, $time);
      end
      if (out_valid) begin
        int unsigned index;
        index = pending.pop_front();
        checked++;
        if (result !== vectors[index][31:0] || out_tag !== TAG_WIDTH'(index)) begin
          failures++;
          if (failures <= SHOWN_FAILURES)
            $display("FMA3 FAIL: vector %0d base %h i %h d1 %h j %h d2 %h: result %h tag %h, expected %h tag %h",
                     index, vectors[index][191:160], vectors[index][159:128], vectors[index][127:96],
                     vectors[index][95:64], vectors[index][63:32], result, out_tag, vectors[index][31:0],
                     TAG_WIDTH'(index));
        end
      end
    end
  end

  task automatic issue(input int unsigned index);
    {base, i, d1, j, d2} = vectors[index][191:32];
    in_tag = TAG_WIDTH'(index);
    in_valid = 1'b1;
    pending.push_back(index);
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
    {base, i, d1, j, d2} = 'x;
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  initial begin
    int unsigned gap_seed;
    rst = 1'b1;
    in_valid = 1'b0;
    in_tag = '0;
    {base, i, d1, j, d2} = '0;
    idle(3);
    rst = 1'b0;

    // reset in flight clears the valid pipeline
    for (int unsigned index = 0; index < 3; index++) issue(index);
    rst = 1'b1;
    pending.delete();
    idle(2);
    rst = 1'b0;
    idle(2);

    // back to back, then with gaps
    gap_seed = 32'h1234_5678;
    for (int unsigned index = 0; index < vectors.size(); index++) begin
      issue(index);
      if (index >= vectors.size() / 2) begin
        gap_seed = gap_seed * 1103515245 + 12345;
        if (gap_seed[20:18] == 3'b000) idle(32'(gap_seed[17:16]) + 1);
      end
    end
    idle(FMA_LATENCY + 2);

    if (pending.size() != 0) begin
      failures++;
      $display("FMA3 FAIL: %0d results never arrived", pending.size());
    end
    if (checked != vectors.size()) begin
      failures++;
      $display("FMA3 FAIL: %0d results checked of %0d vectors", checked, vectors.size());
    end
    if (failures != 0) $fatal(1, "FMA3 FAIL: %0d failures in %0d vectors", failures, vectors.size());
    $display("FMA3 PASS: %0d vectors", checked);
    $finish;
  end

endmodule
