# times in ps, capacitance in fF; the 1.60 GHz grade: the functional mode at 625 ps

# clocks
create_clock -name clk -period 625 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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

# functional mode holds scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# plane link
set_input_delay {*}$core -max 312.5 [get_ports {plane_valid plane_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {plane_valid plane_data[*]}]
set_output_delay {*}$core -max 312.5 [get_ports plane_ready]
set_output_delay {*}$core -min 0 [get_ports plane_ready]

# quad link
set_input_delay {*}$core -max 251 [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core -max 251 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# result channels
set_input_delay {*}$core -max 281 [get_ports {res_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {res_credit[*]}]
set_output_delay {*}$core -max 281 [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid[*] res_data[*]}]

# slot credits
set_output_delay {*}$core -max 312.5 [get_ports {slot_credit_valid slot_credit_id[*]}]
set_output_delay {*}$core -min 0 [get_ports {slot_credit_valid slot_credit_id[*]}]

# scan ports carry no data in this mode, but the chain stays timed on the core clock with half a period outside
set_input_delay {*}$core -max 312.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 312.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# apb
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# the resets assert asynchronously, are released through synchronizers and also gate the ready outputs,
# so each is timed from its own clock at the pin, bounded by one period of it and has no hold check. They
# have no budget against the registers' mean arrival: the bound below leaves out the capture side's tree, so
# the launch counts from the clock's edge at the port, without the tree's latency either. In the APB bridge
# the assertion of each reset reaches one flop alone (bridge_reset from presetn, core_reset from rst_n through
# the clear of the pclk synchronizer), so this bound covers the path into that flop, which then has a whole
# pclk cycle to settle, and the bridge's registers and outputs after it are timed on pclk as any other path
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# the bridge passes requests and answers between the clocks by a four-phase handshake, and its data stay
# stable until the other side has synchronized the flag, so each crossing is bounded by one core period
# and has no hold check
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 625 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
