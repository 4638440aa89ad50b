`timescale 1ns / 1ps

// Shift mode: both clocks in phase at 100 MHz, scan_en and scan_mode high, resets released.
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int LANES = 4;
  localparam int MAX_CYCLES = 16384;

  logic clk = 0, pclk = 0;
  logic rst_n = 1, presetn = 1;
  logic scan_en = 1, scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic plane_valid = 0;
  wire plane_ready;
  logic [109:0] plane_data = '0;
  logic quad_valid = 0;
  wire quad_ready;
  logic [279:0] quad_data = '0;
  wire [LANES-1:0] res_valid;
  wire [44*LANES-1:0] res_data;
  logic [LANES-1:0] res_credit = '0;
  wire slot_credit_valid;
  wire [5:0] slot_credit_id;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;

  mvi dut (.*);

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // chain words from the netlist: bit 31 set where the chain inverts, bits 30:0 its length
  logic [31:0] chains [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest, cycles, failed;
  string chains_file;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    $readmemh(chains_file, chains);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chains[k]) || chains[k][30:0] == 0) $fatal(1, "chain %0d has no length in %s", k, chains_file);
      length[k] = int'(chains[k][30:0]);
      if (length[k] > longest) longest = length[k];
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    for (int n = 0; n < cycles; n++) pattern[n] = CHAINS'($urandom);

    // The input applied in cycle n reaches scan_out after as many rising edges as the chain has flops,
    // so cycle m reads the input of cycle m - length, inverted where the chain inverts.
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (m >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[m - length[k]][k] ^ chains[k][31])) begin
            if (errors[k] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, m, scan_out[k],
                       pattern[m - length[k]][k] ^ chains[k][31]);
            errors[k]++;
          end
        end
      end
      scan_in = pattern[m];
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d flops, %s, %5d bits checked, %0d wrong", k, length[k],
               chains[k][31] ? "inverting" : "not inverting", checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] < length[k]) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end
endmodule
