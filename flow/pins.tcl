source flow/setup.tcl
open_stage $out/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Groups are spaced over the core and a margin as wide as the south and west ones on every side, so that
# the north margin and the widened east margin of the outline do not move them.
set width [expr {double([$core dx] + 2 * [$core xMin]) / $dbu}]
set height [expr {double([$core dy] + 2 * [$core yMin]) / $dbu}]

# the bits of a bus in ascending order
proc bits {bus} {
  set found [lmap port [get_ports $bus] {get_name $port}]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $found
}

# each group keeps its bit order along the edge, west to east and south to north
proc pin_group {edge from to ports} {
  set_io_pin_constraint -pin_names $ports -region $edge:[format %.3f $from]-[format %.3f $to] -group -order
}

# middle of the north and south edges, between the bank groups
set middle_west [expr {0.25 * $width}]
set middle_east [expr {0.78 * $width}]
set centre [expr {0.5 * $width}]

# north: plane link over the west half of the middle, quad link over the east half
pin_group top $middle_west [expr {$centre - 2}] [concat plane_valid plane_ready [bits plane_data*]]
pin_group top [expr {$centre + 2}] $middle_east [concat quad_valid quad_ready [bits quad_data*]]

# south: one group for each result lane, then the slot credits
set lanes [llength [get_ports res_valid*]]
set span [expr {($middle_east - $middle_west - 12) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set from [expr {$middle_west + $lane * $span}]
  set ports [concat res_valid\[$lane\] res_credit\[$lane\] [lrange [bits res_data*] [expr {44 * $lane}] [expr {44 * $lane + 43}]]]
  pin_group bottom $from [expr {$from + $span - 2}] $ports
}
pin_group bottom [expr {$middle_east - 10}] $middle_east [concat slot_credit_valid [bits slot_credit_id*]]

# west: scan ports low, clocks and resets in the middle, APB high
set scan {scan_en scan_mode}
foreach scan_in [bits scan_in*] scan_out [bits scan_out*] {
  lappend scan $scan_in $scan_out
}
pin_group left [expr {0.05 * $height}] [expr {0.40 * $height}] $scan
pin_group left [expr {0.44 * $height}] [expr {0.52 * $height}] {clk pclk rst_n presetn}
pin_group left [expr {0.56 * $height}] [expr {0.95 * $height}] \
  [concat apb_psel apb_penable apb_pwrite [bits apb_paddr*] [bits apb_pwdata*] [bits apb_prdata*] apb_pready apb_pslverr]

place_pins -hor_layers M4 -ver_layers M5 -exclude right:*

save_stage 3_pins
