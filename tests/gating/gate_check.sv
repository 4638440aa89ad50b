`timescale 1ns/1ps

package gate_check_pkg;

  // set by the testbench
  logic armed = 1'b0;
  logic scan_enable = 1'b0;
  int shown_limit = 20;

  // totals over every checked gate
  int gates = 0;
  int tested = 0;
  int failures = 0;
  longint pulses = 0;
  longint test_cycles = 0;
  longint test_pulses = 0;

  function automatic void report(string gate, string what);
    failures++;
    if (failures <= shown_limit) $display("FAIL [%0t] clock gate %s: %s", $realtime, gate, what);
  endfunction

endpackage

// Every edge of the gated clock is checked against clk by the times at which they occurred, half a clk
// cycle later, so the order in which the simulator runs processes of one time step does not matter.
module gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  import gate_check_pkg::*;

  logic    open_value;
  logic    high_value;
  logic    started;
  logic    seen_test;
  realtime clk_rise;
  realtime clk_fall;
  realtime gclk_rise;
  realtime gclk_fall;

  initial begin
    gates++;
    started = 1'b0;
    seen_test = 1'b0;
    clk_rise = -1.0;
    clk_fall = -1.0;
    gclk_rise = -1.0;
    gclk_fall = -1.0;
  end

  // the enable as a latch open while clk is low would hold it
  always_latch begin
    if (!clk) open_value = enable | test_enable;
  end

  always @(posedge gclk) gclk_rise = $realtime;
  always @(negedge gclk) gclk_fall = $realtime;

  // the low phase that ends now, then the start of the high phase
  always @(posedge clk) begin
    if (armed && started) begin
      if (gclk_rise > clk_fall && gclk_rise < $realtime)
        report($sformatf("%m"), "gclk rose while clk was low");
      if (gclk_rise == clk_rise && gclk_fall != clk_fall)
        report($sformatf("%m"), "gclk did not fall with clk");
    end
    high_value = open_value;
    clk_rise = $realtime;
  end

  // the high phase that ends now
  always @(negedge clk) begin
    clk_fall = $realtime;
    if (armed && clk_rise >= 0.0) begin
      started = 1'b1;
      if ($isunknown({enable, test_enable, gclk}))
        report($sformatf("%m"), $sformatf("unknown enable %b, test_enable %b or gclk %b", enable, test_enable, gclk));
      if (test_enable !== scan_enable)
        report($sformatf("%m"), $sformatf("test_enable %b while scan_en is %b", test_enable, scan_enable));
      if (gclk_rise > clk_rise)
        report($sformatf("%m"), "gclk rose while clk was high");
      else if (gclk_rise == clk_rise && high_value !== 1'b1)
        report($sformatf("%m"), "gclk rose with clk, but the enable was not latched while clk was low");
      else if (gclk_rise != clk_rise && high_value === 1'b1)
        report($sformatf("%m"), "gclk stayed low although the enable was latched while clk was low");
      if (gclk_fall > clk_rise && gclk_fall < $realtime)
        report($sformatf("%m"), "gclk fell while clk was high");
      if (gclk_rise == clk_rise) pulses++;
      if (high_value === 1'b1 && test_enable === 1'b1) begin
        test_cycles++;
        if (gclk_rise == clk_rise) test_pulses++;
        if (!seen_test) tested++;
        seen_test = 1'b1;
      end
    end
  end

endmodule

bind mvi_clock_gate gate_check u_gate_check (.*);
