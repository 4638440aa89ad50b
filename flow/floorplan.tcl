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
# scan netlist and 12,640.3 um2 of macros at 62% give a core of 46,854 um2, with the height in whole 2.16 um
# steps (where the row grid meets the M4 track grid, so that macro pins land on tracks) and the width in whole
# sites. The core's origin stays on that grid, one step in from the south and west edges. The north margin
# keeps the north pins clear of the top row's rails and vias. The die is then made 4.5 times as wide as tall
# by the east margin, since the east edge has no pins. The utilization that the current netlist gives in the
# core is reported below.
set core_width 461.538
set core_height 101.520
set margin 2.16
set north_margin 0.864
set ratio 4.5
set die_height [expr {$core_height + $margin + $north_margin}]
set die_width [expr {round($ratio * $die_height * 1000) / 1000.0}]
set east_margin [expr {$die_width - $margin - $core_width}]
if {$east_margin < $margin} {
  error "east margin $east_margin um is below the pin margin"
}

# the banks stand 84 um tall on the south edge and need a band of rows above them
set bank_height 84.0
if {$core_height < $bank_height + 4 * 0.27} {
  error "core height $core_height um leaves no rows above the banks"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $out/floorplan.txt w]
puts $report [format "cell area          %10.1f um2 (scan netlist)" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "core               %10.3f x %.3f um (%.2f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "die                %10.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
close $report
puts [read [open $out/floorplan.txt]]

save_stage 1_floorplan
