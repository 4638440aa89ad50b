source flow/setup.tcl
open_stage $out/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# memories by master, in the order of their hierarchical names (bank index, or buffer a before b)
proc find_memories {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set banks [find_memories fakeram_256x128 8]
set buffers [find_memories fakeram_256x64 2]

# the APB bridge, reset synchronizers and scan ports keep a strip at the west edge. each facing pair of
# banks shares one pin channel, wide enough for the bank registers and for rows that take taps
set strip 10.8
set channel 14.04
set bank_width 16.72
set buffer_width 16.72
set buffer_height 42.0
set buffer_channel 14.04

# west group: pins of 0 and 1 face each other, and so do those of 2 and 3; 1 and 2 stand back to back
set x [expr {$core_left + $strip}]
set west [list \
  [list [lindex $banks 0] $x MY] \
  [list [lindex $banks 1] [expr {$x + $bank_width + $channel}] R0] \
  [list [lindex $banks 2] [expr {$x + 2 * $bank_width + $channel}] MY] \
  [list [lindex $banks 3] [expr {$x + 3 * $bank_width + 2 * $channel}] R0]]

# east group, flush with the east core edge
set x [expr {$core_right - 4 * $bank_width - 2 * $channel}]
set east [list \
  [list [lindex $banks 4] $x MY] \
  [list [lindex $banks 5] [expr {$x + $bank_width + $channel}] R0] \
  [list [lindex $banks 6] [expr {$x + 2 * $bank_width + $channel}] MY] \
  [list [lindex $banks 7] [expr {$x + 3 * $bank_width + 2 * $channel}] R0]]

foreach placement [concat $west $east] {
  lassign $placement inst x orientation
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation -exact
}

# fragment buffers: a facing pair flush with the north edge, centred between the bank groups
set middle [expr {($core_left + $strip + 4 * $bank_width + 2 * $channel + $core_right - 4 * $bank_width - 2 * $channel) / 2}]
set middle [expr {round($middle / 0.054) * 0.054}]
set y [expr {$core_top - $buffer_height}]
place_macro -macro_name [[lindex $buffers 0] getName] -orientation MY -exact \
  -location [list [expr {$middle - $buffer_channel / 2 - $buffer_width}] $y]
place_macro -macro_name [[lindex $buffers 1] getName] -orientation R0 -exact \
  -location [list [expr {$middle + $buffer_channel / 2}] $y]

# halos keep cells 1.08 um off the pin side and the back, and 0.54 um off the ends
set side [expr {round(1.08 * $dbu)}]
set end [expr {round(0.54 * $dbu)}]
foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $side $end $side $end
}

foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

save_stage 2_macros
