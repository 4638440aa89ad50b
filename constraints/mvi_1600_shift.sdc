# times in ps, capacitance in fF

# the tester drives both clock ports at 100 MHz in phase, so paths between them are timed as synchronous
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# shift mode holds scan enable and test mode high, which also hands the resets to the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core side and tester interface
set core_inputs [get_ports {rst_n scan_en scan_mode scan_in[*] plane_valid plane_data[*] quad_valid quad_data[*] res_credit[*]}]
set core_outputs [get_ports {scan_out[*] plane_ready quad_ready res_valid[*] res_data[*] slot_credit_valid slot_credit_id[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb side
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# the resets stay asynchronous here: the tester changes them only while the clocks are stopped, so each is
# bounded by one shift period from its pin and has no removal or hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan enable selects the scan input of every scan flop, and the synchronizers' first stages are off the
# chains, so what the APB flops send into core-clock registers here is never shifted out. Those paths are
# treated as the crossings that they are in the functional mode: bounded by one shift period, with no hold
# check. The chains' own crossings start at the lockup latches, which are no edge-triggered registers, and
# keep both checks
set apb_registers [all_registers -clock pclk -edge_triggered]
set core_registers [all_registers -clock clk]
set_max_delay 10000 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers
