source flow/setup.tcl
open_stage $out/3_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]

# rows are cut at the macro halos, and taps stand 25 um apart in a checkerboard, which keeps every cell
# within the kit's 30 um of a tap along both of its wells
set distance 25
tapcell -distance $distance -tapcell_master [$tap getName] -endcap_master [$tap getName] \
  -halo_width_x 1.08 -halo_width_y 0.54

# the short rows in the pin channels live on their end taps, so every row is checked for a tap and for
# gaps that would leave a cell beyond 30 um
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found [list [$box xMin] [$box xMax]]
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend found $x
    }
  }
  if {[llength $found] == 2} {
    error "row [$row getName] has no tap"
  }
  set found [lsort -integer $found]
  foreach left [lrange $found 0 end-1] right [lrange $found 1 end] {
    if {$right - $left > 60 * $dbu} {
      error "row [$row getName] has a gap of [expr {($right - $left) / $dbu}] um between taps"
    }
  }
}

save_stage 4_taps
