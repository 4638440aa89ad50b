source flow/setup.tcl
open_stage $out/2_macros.odb

# The grade takes release 1.1's place in the chip, so every signal pin is placed on the layer, at the place
# and with the shape that release 1.1's LEF view gives it. Release 1.x placed its pins by groups along the
# edges (the specification's Pins section), and the pin placer puts the same groups elsewhere for another
# netlist.
set view handoff/eco1/mvi.lef
set file [open $view]
set name ""
set pins 0
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set name [lindex $words 1]
      set signal 0
      set layer ""
    }
    USE {
      set signal [expr {[lindex $words 1] eq "SIGNAL"}]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$name eq "" || !$signal} continue
      lassign [lrange $words 1 4] x0 y0 x1 y1
      place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr pins
      set name ""
    }
  }
}
close $file
set ports [llength [get_ports *]]
if {$pins != $ports - 2 && $pins != $ports} {
  error "$view places $pins pins for $ports ports"
}

save_stage 3_pins
