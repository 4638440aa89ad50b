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

# The outline is fixed at RTL freeze. It was derived from the freeze netlist: 16,409.3 um2 of cells in the
# scan netlist and 12,640.3 um2 of macros at 62% give a core of 46,854 um2, 4.5 times as wide as tall, with
# the height in whole 2.16 um steps (where the row grid meets the M4 track grid, so that macro pins land on
# tracks) and the width in whole sites. The pin margin is one such step on each side. The utilization that
# the current netlist gives in it is reported below.
set core_width 461.538
set core_height 101.520
set margin 2.16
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
