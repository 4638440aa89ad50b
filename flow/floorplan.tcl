source flow/setup.tcl
open_stage $::env(NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the core starts at 62% and is 4.5 times as wide as tall. the pin margin and the core height are whole
# multiples of 2.16 um, where the row grid meets the M4 track grid, so macro pins land on tracks at both edges
set utilization 0.62
set aspect 4.5
set margin 2.16
set step 2.16
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $step) * $step}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# the banks stand 84 um tall on the south edge and need a band of rows above them
set bank_height 84.0
if {$core_height < $bank_height + 4 * 0.27} {
  error "core height $core_height um leaves no rows above the banks"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set report [open $out/floorplan.txt w]
puts $report [format "cell area          %10.1f um2 (scan netlist)" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "core               %10.3f x %.3f um (%.2f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "die                %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
close $report
puts [read [open $out/floorplan.txt]]

save_stage 1_floorplan
