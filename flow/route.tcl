source flow/setup.tcl
set allow_slvt 1
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
open_stage $out/[dict get {global 8_cts detail 9_global_route} $step].odb
set block [ord::get_db_block]

source flow/scenes.tcl

# Capacity held back for the detailed router. A first global route after the tree used 17, 23, 33, 11, 34
# and 12% of M2 to M7, with its tightest gcells (123% of what the detailed router can fill) along the
# banks' pin edges. M2 to M4 give up a little capacity for pin access, M5 and M7 have room to take the
# difference, and M6 keeps every track because it is the only east-west layer over the banks. Larger
# adjustments (0.25 to 0.5 on M2, 0.15 to 0.3 on M4, any on M6) left 1 to 59 edges over capacity once the
# repairs had added their buffers. At the grade's 64.7% start the quad table's logic reaches into the band
# above the inner west bank, where M2 ran one track short at 0.2 and M4 at any reserve, so M4 keeps every
# track. The two-fragment issue stage left one horizontal edge there at capacity with M2 at 0.15, and M2,
# the one horizontal layer with a reserve, holds back 0.1.
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.1

if {$step eq "global"} {
  set summary [open $out/9_global_route_summary.txt w]
  file delete $out/9_congestion.rpt
  global_route -congestion_iterations 50 -congestion_report_file $out/9_congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  puts $summary [timing_line routed]

  # The scan enable is held constant by case analysis, so repair passes over its buffer tree. The constant
  # comes off for the repair of slew and load, and the constraints are read again after it.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  read_sdc -mode func $::env(SDC)

  # repair on global-route wires
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/9_congestion.rpt
  estimate_parasitics -global_routing
  set hold_margin 10
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_connect

  # Incremental routes after repair can leave a few edges one track over, so the final guides come from a
  # full route of the repaired netlist. Markers of earlier routes are cleared first, since the congestion
  # report lists every marker that the database holds.
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $out/9_congestion.rpt
  global_route -congestion_iterations 50 -congestion_report_file $out/9_congestion.rpt -allow_congestion -verbose

  # The full route detours some nets of the lanes' multiplier stages around congested gcells. On the 4.5:1
  # outline that cost 55 ps at the slow corner, so timing is repaired once more on its guides, with the
  # repaired nets routed incrementally.
  estimate_parasitics -global_routing
  puts $summary [timing_line rerouted]
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/9_congestion.rpt

  # The kit's technology file carries no antenna rules, so this normally finds nothing.
  set antennas [check_antennas -report_file $out/9_antennas.txt]
  if {$antennas > 0} {
    repair_antennas
    check_placement
    set antennas [check_antennas -report_file $out/9_antennas.txt]
  }

  estimate_parasitics -global_routing
  puts $summary [timing_line repaired]
  # A gcell edge overflows when its usage in the report reaches its capacity. The report also lists edges
  # that still have a free track, which are counted apart and do not stop detailed routing.
  set overflow 0
  set reserve 0
  if {[file exists $out/9_congestion.rpt]} {
    set report [open $out/9_congestion.rpt]
    set text [read $report]
    set entries [regexp -all {violation type} $text]
    set figures [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $figures] != 3 * $entries} {
      error "congestion report lists $entries edges but gives figures for [expr {[llength $figures] / 3}]"
    }
    foreach {-> capacity usage} $figures {
      if {$usage >= $capacity} {
        incr overflow
      } else {
        incr reserve
      }
    }
    close $report
  }
  puts $summary "overflow: $overflow congested gcells"
  puts $summary "crowded with a free track: $reserve gcells"
  puts $summary "antenna violations: $antennas"
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/9_global_route_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/9_global_route_hold.txt
  puts [read [open $out/9_global_route_summary.txt]]
  save_stage 9_global_route
} else {

# Detailed routing starts only from a global route with no overflow and timing within reach: the router
# gains 20 to 45 ps of setup on ASAP7, so the slow corner may miss by up to 20 ps.
set setup_floor $::env(ROUTE_SETUP_FLOOR)
set hold_floor 0
estimate_parasitics -global_routing
set report [open $out/9_global_route_summary.txt]
regexp {overflow: (\d+)} [read $report] -> overflow
close $report
if {$overflow > 0} {
  error "global route left $overflow congested gcells"
}
if {[worst_slack -max -scene slow] < $setup_floor || [worst_slack -min] < $hold_floor} {
  error "timing at global route is out of reach: [timing_line global]"
}

set summary [open $out/10_detail_route_summary.txt w]
puts $summary [timing_line global]
detailed_route -output_drc $out/10_detail_route_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1

# Reroutes after antenna repair are bounded, since each one is a full pass of the router.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/10_detail_route_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
}
set antennas [check_antennas -report_file $out/10_antennas.txt]

set violations 0
if {[file exists $out/10_detail_route_drc.rpt]} {
  set report [open $out/10_detail_route_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
save_stage 10_detail_route

# extracted timing, after the database is written because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_detail_route.spef
read_spef $out/10_detail_route.spef
puts $summary [timing_line extracted]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/10_detail_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/10_detail_route_hold.txt
puts [read [open $out/10_detail_route_summary.txt]]
}
