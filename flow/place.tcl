source flow/setup.tcl
open_stage $out/6_scan.odb

# cells fill 48% of the free core, and a target a little above that leaves room for repair without
# spreading the datapath over the whole strip
set density 0.62

# first placement by wire length, then the chains by location
global_placement -density $density
source flow/scan_chains.tcl

# every port that switches gets a buffer. buffer_ports passes over the scan enable and test mode, which are
# under case analysis, so they get theirs by hand
buffer_ports
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
global_connect

# slew, capacitance and fanout; the scan enable is under case analysis and needs its own buffer tree
estimate_parasitics -placement
repair_design -case_ports

# timing-driven placement from there
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement

# timing-driven placement leaves the long wires to the bank read stage and from the reset pin to the ready
# outputs buffered for slew only, well above their best wire delay, so setup is repaired once more here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/7_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $out/7_place_hold.txt
set summary [open $out/7_place_summary.txt w]
puts $summary "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $summary "hold wns [worst_slack -min] tns [total_negative_slack -min]"
close $summary
report_design_area
report_wns
report_tns

save_stage 7_place
