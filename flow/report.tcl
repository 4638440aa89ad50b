source flow/setup.tcl
open_stage $out/7_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/8_report.txt w]

# a path class is named by the register words at its ends, with bit indexes dropped
proc stage_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\\?\[\d+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

# the 5000 worst late endpoints, grouped by the stages where their paths start and end
set classes {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set key "[stage_of [get_property $path startpoint]] -> [stage_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0]
  }
  lassign [dict get $classes $key] worst count
  dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
}
puts $report "worst late paths by stage (worst slack ps, endpoints among the 5000 worst)"
foreach {key value} [lrange [lsort -stride 2 -index {1 0} -real $classes] 0 59] {
  puts $report [format "%9.1f %6d  %s" {*}$value $key]
}

# memory stages
foreach master $macros {
  set insts [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [sta::db_inst_to_sta $inst] : [continue]}
  }]
  set read [find_timing_paths -path_delay max -from $insts -group_path_count 1 -sort_by_slack]
  set write [find_timing_paths -path_delay max -to $insts -group_path_count 1 -sort_by_slack]
  puts $report [format "\n%s read stage worst slack %.1f ps, write and address stage %.1f ps" $master \
    [get_property [lindex $read 0] slack] [get_property [lindex $write 0] slack]]
  report_checks -path_delay max -from $insts -format full_clock_expanded >> $out/8_memory_paths.txt
}

puts $report [format "\nsetup worst %.1f ps, total %.1f ps; hold worst %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# global route, for congestion and the east-west wires over the banks
global_route -allow_congestion -congestion_report_file $out/8_congestion.rpt -verbose
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [$m6 getPitch]
puts $report "\nM6 wires across the middle of each bank (capacity by the M6 pitch, less supply straps)"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set x [$box xCenter]
  set wires 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set shape [$guide getBox]
      if {[$guide getLayer] eq $m6 && [$shape xMin] <= $x && [$shape xMax] >= $x &&
          [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        incr wires
        break
      }
    }
  }
  set tracks [expr {[$box getDY] / $pitch}]
  puts $report [format "%-36s %5d wires of %5d tracks (%.0f%%)" [$inst getName] $wires $tracks [expr {100.0 * $wires / $tracks}]]
}
close $report
puts [read [open $out/8_report.txt]]

save_stage 8_global_route
