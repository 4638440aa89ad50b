source flow/setup.tcl
open_stage $out/6_scan.odb

# Cells fill 61% of the free core. A target density at that figure left routability-driven placement no
# room to inflate the cells of congested gcells (one edge over capacity after the tree's repairs), so the
# target stands some points above it.
set density 0.68

# The pin channel of each facing pair of banks carries the wires of both banks out to the rows above. Left
# free, the placer filled it with lane and quad-table logic, whose nets then crossed under and over the
# banks (a 25 fF net across bank 4, 150 ps, and 6 congested gcells in the margin below it at global
# route). A partial blockage holds each channel to a low density through global placement, up to the
# core's top edge: at the grade's 64.7% start the band above a channel, where its wires turn east and
# west, was left as full as the rest, and three gcell edges above the channel of banks 2 and 3 were a
# track over after the tree's repairs. It goes before detailed placement, which counts the channels' tap
# cells as under it.
set channel_density 30
set channel_blockages {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu}]
foreach {west east} [lsort -integer -index 0 $banks] {
  set west [[lindex $west 1] getBBox]
  set east [[lindex $east 1] getBBox]
  lappend channel_blockages [create_blockage -max_density $channel_density -region [list \
    [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}] $core_top]]
}

# The band above the two inner banks carries the wires between each bank group and the middle, and the
# gcells there were the last to reach capacity once the channels were held, so it too is held to a lower
# density through global placement.
set band_density 50
set sorted [lsort -integer -index 0 $banks]
foreach inner [list [lindex $sorted 3 1] [lindex $sorted 4 1]] {
  set box [$inner getBBox]
  lappend channel_blockages [create_blockage -max_density $band_density -region [list \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] $core_top]]
}

# first placement by wire length, then the chains by location
global_placement -routability_driven -density $density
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
global_placement -timing_driven -routability_driven -incremental -density $density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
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
