# Functional ECO on the release's final database. The cones that scripts/eco_cones.py wrote (ECO_EDITS) are
# built into it and the logic they replace is swept. The new cells are placed around the release's cells,
# which are locked, hooked to the clock tree and the scan chains, repaired, routed incrementally and filled.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

source flow/scenes.tcl
add_shift_scenes
set summary [open $out/12_eco_summary.txt w]
proc report_line {text} {
  puts $::summary $text
  puts $text
}

# clock arrival of a register, midway between the early and late rising edge at SS
proc clock_latency {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc leaf_latency {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set sum [expr {$sum + [clock_latency [sta::db_to_sta_pin $iterm]]}]
      incr count
    }
  }
  if {!$count} {
    error "leaf buffer [$leaf getName] clocks no register"
  }
  expr {$sum / $count}
}

proc step_size {inst direction} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12}
  regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> size flavour
  set index [expr {[lsearch $sizes $size] + $direction}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [$::db findMaster [lindex $sizes $index]_ASAP7_75t_$flavour]
  return 1
}

# A parent copy whose registers' clock comes early by more than 6 ps against their siblings' gets one more
# BUFx2 in its feed, and one that comes late a larger drive, so that every new leaf keeps its sibling's
# drive and clock slew. Each round times the tree again.
proc balance_leaves {} {
  set steps 0
  set worst 0
  for {set round 0} {$round < 5} {incr round} {
    set worst 0
    set changed 0
    set by_parent {}
    foreach {name sibling} $::leaf_sibling {
      set leaf [$::block findInst $name]
      dict lappend by_parent [[[$leaf findITerm A] getNet] getName] [expr {[leaf_latency $leaf] - [leaf_latency $sibling]}]
    }
    foreach {net differences} $by_parent {
      set difference [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {abs($difference) <= 6} continue
      set copy ""
      foreach iterm [[$::block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set copy [$iterm getInst]
        }
      }
      if {$difference > 0} {
        incr changed [step_size $copy 1]
      } else {
        set input [$copy findITerm A]
        set feed_net [$input getNet]
        set name "$::prefix\_clock_feed_[incr ::parent_buffers]"
        set feed [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $::block "${name}_net"]
        $output setSigType CLOCK
        $input disconnect
        [$feed findITerm A] connect $feed_net
        [$feed findITerm Y] connect $output
        $input connect $output
        $feed setLocation {*}[$copy getLocation]
        $feed setPlacementStatus PLACED
        lappend ::eco_cells $feed
        incr changed
      }
    }
    incr steps $changed
    if {!$changed} break
  }
  report_line "clock: $steps feed buffers and sizes added to meet the siblings' arrival, largest difference left [format %.1f $worst] ps"
}

set hold_floor $::env(ECO_HOLD_MARGIN)
set swapped {}
set barred {}

# Extraction as the release's recovery stage does it, with the platform's via resistances, so that the
# floors that cover the gap to sign-off apply. The SDC measures the mean clock arrival of the port budgets
# as it is read, so both modes are read again with the wires in.
proc extract_and_time {name} {
  global platform out
  set tech [ord::get_db_tech]
  set saved_resistance {}
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      set cut [$tech findLayer $layer]
      lappend saved_resistance $cut [$cut getResistance]
      $cut setResistance [expr {$kilohms * 1e3}]
    }
  }
  close $file
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/12_eco_$name.spef
  foreach {cut ohms} $saved_resistance {
    $cut setResistance $ohms
  }
  set scenes {slow fast shift_slow shift_fast}
  foreach scene $scenes {
    read_spef -corner $scene $out/12_eco_$name.spef
  }
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach scene $scenes {
    read_spef -corner $scene $out/12_eco_$name.spef
  }
  set_scene slow
}

# hold of the release's endpoints under the floor, which the ECO may lower by at most 0.5 ps
extract_and_time release
report_line [timing_line release]
set release_hold {}
foreach end [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_floor] {
  set pin [get_full_name [get_property $end endpoint]]
  if {![dict exists $release_hold $pin] || [get_property $end slack] < [dict get $release_hold $pin]} {
    dict set release_hold $pin [get_property $end slack]
  }
}
proc hold_floor_of {pin} {
  if {[dict exists $::release_hold $pin]} {
    return [expr {min($::hold_floor, [dict get $::release_hold $pin] - 0.5)}]
  }
  return $::hold_floor
}

# the release as it was: cells with their masters, places and states, and the pins of every net
remove_fillers
set release_cells {}
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
    [$inst getOrient]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set release_nets {}
foreach net [$block getNets] {
  dict set release_nets [$net getName] [net_pins $net]
}

set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.1
global_route -start_incremental

# edits
set eco_registers {}
set eco_cells {}
set freed_nets {}
set extra_nets 0
set tie_cells 0

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  return [$bterm getNet]
}

proc eco_pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::prefix\_out_[incr ::extra_nets]"]
    $iterm connect $net
  }
  return $net
}

# each constant input gets a tie cell of its own, placed beside its load
proc eco_tie {function} {
  set name "$::prefix\_tie_[incr ::tie_cells]"
  set inst [odb::dbInst_create $::block [$::db findMaster ${function}x1_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $::block "${name}_out"]
  [$inst findITerm [expr {$function eq "TIEHI" ? "H" : "L"}]] connect $net
  lappend ::eco_cells $inst
  return $net
}

# Register names keep their bus brackets escaped, as the release's do, so that the written netlist, DEF and
# SPEF name them alike.
proc eco_register {name master output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm QN] connect [eco_net $output]
  lappend ::eco_registers $inst
}

proc eco_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
}

proc eco_reconnect {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::freed_nets [$old getName]
  }
  $iterm connect $net
}

proc eco_port_drive {name net} {
  error "the edits change what drives port $name, which this stage does not do"
}

source $::env(ECO_EDITS)
report_line "cells of the cones: [llength $eco_cells] (tie cells $tie_cells), new registers: [llength $eco_registers]"

# dead logic
# A net of the replaced logic that has lost its last load takes its driver with it, and that driver's inputs
# are looked at in turn. Registers, memories and clock gates stay.
set removed {}
set work $freed_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net getBTermCount] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)} [[$inst getMaster] getName]]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[$other getITermCount] > 1 || [$other getBTermCount] > 0} {
        set live 1
      }
    }
  }
  if {$live} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend work [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
report_line "cells of the replaced logic removed: [llength $removed]"
set file [open $out/12_eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# Each release net that the new logic reads gets one buffer, which drives all of its new loads, so that the
# release's paths through that net see a single added pin.
set split_cells 0
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $release_nets [$net getName]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $release_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} continue
  set name "$prefix\_split_[incr split_cells]"
  set inst [odb::dbInst_create $block $buffer $name]
  set output [odb::dbNet_create $block "${name}_out"]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lappend eco_cells $inst
}
report_line "buffers between release nets and the new logic: $split_cells"

# first places of the new cells
# Each new cell starts at the mean of its nets' other pins, repeated until the new cells settle, with the
# release's cells as fixed anchors. Clock and scan enable nets are not connected yet.
set new_insts [concat $eco_registers $eco_cells]
set position {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict set position [$inst getName] [list [$box xCenter] [$box yCenter]]
  }
}
set core [$block getCoreArea]
set middle [list [$core xCenter] [$core yCenter]]
foreach inst $new_insts {
  dict set position [$inst getName] $middle
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName]} continue
        lassign [dict get $position $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# global placement of the new cells from those places, then legalization, with every release cell locked
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -skip_initial_place -skip_io -density $::env(ECO_DENSITY)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
  }
}
set moved 0
set displacement 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name] && [lindex [dict get $release_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
  if {$distance > $displacement} {
    set displacement $distance
  }
}
report_line "release cells moved by placement: $moved, largest move of a new cell from its first place: [format %.1f [expr {$displacement / 1000.0}]] um"
if {$moved} {
  error "placement moved $moved cells of the release"
}

# clock
# The new registers get leaf buffers of their own, so that the release's leaves keep their loads. Each
# group of at most ECO_LEAF_SINKS new registers of one unit that share a 10 um square takes a copy of the
# leaf buffer that clocks a release register within 12 um, the one whose name shares most with the group's
# (the new issue bits take the leaf of the issue stage's fragment register), else the nearest. The copy
# hangs on the same net of the tree and stands in the middle of the group, so that its clock arrives as its
# neighbours' does. Only leaves reached from the clock port through buffers and
# inverters count, so no new register sits behind a clock gate.
set leaf_limit $::env(ECO_LEAF_SINKS)
set leaf_of {}
set leaf_drivers {}
set visited {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK" && [dict exists $release_cells [$inst getName]]} {
      dict set leaf_of [$inst getName] $net
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
}
set clock_sinks $leaf_of

# release registers with the leaf buffer that clocks each
set release_sinks {}
dict for {name net} $leaf_of {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set box [[$block findInst $name] getBBox]
      lappend release_sinks [list $name [$box xCenter] [$box yCenter] [$driver getInst]]
    }
  }
}

# A new register first joins the leaf of the release register of its own unit within 8 um whose name
# shares most with its own, the nearest of those (a new issue bit joins the leaf of the issue stage's
# fragment register beside it), as long as that leaf has taken fewer than ECO_LEAF_JOIN new registers. The
# rest go to leaf buffers of their own.
set join_limit $::env(ECO_LEAF_JOIN)
set near 8000
set joined {}
set pending {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $eco_registers] {
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set stem [string range [$inst getName] 0 [expr {[string last . [$inst getName]] + 1}]]
  set best ""
  set best_shared -1
  set best_distance 0
  foreach entry $release_sinks {
    lassign $entry sink_name sink_x sink_y driver
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance > $near} continue
    set net [dict get $leaf_of $sink_name]
    if {[dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= $join_limit} continue
    set shared 0
    while {$shared < [string length [$inst getName]] && [string index [$inst getName] $shared] eq [string index $sink_name $shared]} {
      incr shared
    }
    if {$shared > $best_shared || ($shared == $best_shared && $distance < $best_distance)} {
      set best $net
      set best_shared $shared
      set best_distance $distance
    }
  }
  if {$best ne "" && $best_shared >= [string length $stem]} {
    [$inst findITerm CLK] connect $best
    dict incr joined [$best getName]
  } else {
    lappend pending $inst
  }
}
set near 12000
report_line "clock: [expr {[llength $eco_registers] - [llength $pending]}] new registers joined [dict size $joined] release leaves, at most $join_limit a leaf"

set bin 10000
set groups {}
foreach inst $pending {
  set box [$inst getBBox]
  set unit [string range [$inst getName] 0 [string last . [$inst getName]]]
  dict lappend groups "$unit [expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]" $inst
}
set clock_buffers 0
set longest 0
set leaf_sibling {}
set near 12000

# The new leaf buffers hang on copies of their siblings' parent buffers, each driving at most
# ECO_PARENT_LEAVES new leaves and fed from the net that feeds that parent through a BUFx2 placed beside the
# release parent, which stands for the delay of the release parent's long, loaded net and adds one pin and
# almost no wire to the release's net. The release's tree nets down to the leaves keep their loads.
set parent_copies {}
set parent_buffers 0
proc new_parent {sibling x y} {
  set parent_net [[$sibling findITerm A] getNet]
  set driver ""
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "the tree net [$parent_net getName] has no driving buffer"
  }
  if {[dict exists $::parent_copies [$driver getName]]} {
    lassign [dict get $::parent_copies [$driver getName]] copy count
    if {$count < $::env(ECO_PARENT_LEAVES)} {
      dict set ::parent_copies [$driver getName] [list $copy [expr {$count + 1}]]
      return [[$copy findITerm Y] getNet]
    }
  }
  set name "$::prefix\_clock_parent_[incr ::parent_buffers]"
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set feed [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "$::prefix\_clock_feed_$::parent_buffers"]
  [$feed findITerm A] connect [[$driver findITerm A] getNet]
  set feed_net [odb::dbNet_create $::block "$::prefix\_clock_feed_$::parent_buffers\_net"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$copy findITerm A] connect $feed_net
  $feed setLocation {*}[$driver getLocation]
  $feed setPlacementStatus PLACED
  lappend ::eco_cells $feed
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  set master [$copy getMaster]
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend ::eco_cells $copy
  dict set ::parent_copies [$driver getName] [list $copy 1]
  return $net
}

foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set count [expr {([llength $members] + $leaf_limit - 1) / $leaf_limit}]
  for {set part 0} {$part < $count} {incr part} {
    set chunk [lrange $members [expr {$part * [llength $members] / $count}] [expr {($part + 1) * [llength $members] / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $chunk {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set x [expr {int($sum_x / [llength $chunk])}]
    set y [expr {int($sum_y / [llength $chunk])}]
    set sibling ""
    set sibling_distance 0
    set stem [lindex $chunk 0]
    set stem [string range [$stem getName] 0 [expr {[string last . [$stem getName]] + 1}]]
    foreach candidate [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lmap entry $release_sinks {
        lassign $entry sink_name sink_x sink_y driver
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        set shared 0
        if {$distance <= $near} {
          while {$shared < [string length $stem] && [string index $stem $shared] eq [string index $sink_name $shared]} {
            incr shared
          }
        }
        list $shared $distance $driver}]]] {
      lassign $candidate shared distance driver
      set sibling $driver
      set sibling_distance $distance
      break
    }
    if {$sibling eq ""} {
      error "no release register clocks a leaf near $x $y"
    }
    if {$sibling_distance > $longest} {
      set longest $sibling_distance
    }
    set name "$prefix\_clock_leaf_[incr clock_buffers]"
    set leaf [odb::dbInst_create $block [$sibling getMaster] $name]
    [$leaf findITerm A] connect [new_parent $sibling $x $y]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach inst $chunk {
      [$inst findITerm CLK] connect $net
    }
    set master [$leaf getMaster]
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    lappend eco_cells $leaf
    dict set leaf_sibling $name $sibling
  }
}
# each parent copy stands in the middle of its leaves
foreach {driver entry} $parent_copies {
  set copy [lindex $entry 0]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr count
  }
  set master [$copy getMaster]
  $copy setLocation [expr {int($sum_x / $count) - [$master getWidth] / 2}] [expr {int($sum_y / $count) - [$master getHeight] / 2}]
}
report_line "clock: [llength $pending] registers on $clock_buffers new leaf buffers of at most $leaf_limit registers,\
  each a copy of the leaf buffer of a release register at most [format %.1f [expr {$longest / 1000.0}]] um away,\
  under $parent_buffers copies of the release's parent buffers"

# the leaf buffers are legalized with the release locked
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
  }
}

# scan
# The release's chains are traced from their inputs. The new registers are cut into as many bands from the
# south as there are chains, balanced to one register, and chain k takes band k between two of its
# core-clock scan flops next to the band.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [llength [get_ports scan_in*]]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan chain $k branches after [llength $chain] cells"
    }
    set inst [lindex $next 0]
    lappend chain $inst
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
  lappend chains $chain
}

set sorted [lsort -command {apply {{a b} {
  set ya [[$a getBBox] yCenter]
  set yb [[$b getBBox] yCenter]
  if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
  return [expr {[[$a getBBox] xCenter] < [[$b getBBox] xCenter] ? -1 : 1}]
}}} $eco_registers]
set total [llength $sorted]
set start 0
set enable_groups {}
for {set k 0} {$k < $chain_count} {incr k} {
  set size [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  set band [lrange $sorted $start [expr {$start + $size - 1}]]
  incr start $size
  if {$size == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $band {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set band_x [expr {$sum_x / $size}]
  set band_y [expr {$sum_y / $size}]

  # a link between two core-clock scan flops of the chain, nearest the band
  set chain [lindex $chains $k]
  set best ""
  set best_distance 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set before [lindex $chain [expr {$index - 1}]]
    set after [lindex $chain $index]
    if {![string match SDFH* [[$before getMaster] getName]] || ![string match SDFH* [[$after getMaster] getName]]} continue
    if {![dict exists $clock_sinks [$before getName]] || ![dict exists $clock_sinks [$after getName]]} continue
    set box [$after getBBox]
    set distance [expr {abs([$box xCenter] - $band_x) + abs([$box yCenter] - $band_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set before [lindex $chain [expr {$best - 1}]]
  set after [lindex $chain $best]

  # the band in order of nearest neighbour from the flop before the link
  set path {}
  set box [$before getBBox]
  set here [list [$box xCenter] [$box yCenter]]
  set left $band
  while {[llength $left]} {
    set nearest 0
    set nearest_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set box [[lindex $left $index] getBBox]
      set distance [expr {abs([$box xCenter] - [lindex $here 0]) + abs([$box yCenter] - [lindex $here 1])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set inst [lindex $left $nearest]
    lappend path $inst
    set box [$inst getBBox]
    set here [list [$box xCenter] [$box yCenter]]
    set left [lreplace $left $nearest $nearest]
  }

  set input [$after findITerm SI]
  set previous [$input getNet]
  $input disconnect
  foreach inst $path {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $input connect $previous

  # scan enable from the nearest release scan flop of the chain
  foreach inst $path {
    set box [$inst getBBox]
    set nearest ""
    set nearest_distance -1
    foreach flop $chain {
      if {![string match SDFH* [[$flop getMaster] getName]]} continue
      set other [$flop getBBox]
      set distance [expr {abs([$box xCenter] - [$other xCenter]) + abs([$box yCenter] - [$other yCenter])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $flop
        set nearest_distance $distance
      }
    }
    dict lappend enable_groups [[$nearest findITerm SE] getNet] $inst
  }
  report_line [format "scan chain %2d: %3d new flops between %s and %s, %.1f um from the band's middle" $k $size \
    [$before getName] [$after getName] [expr {$best_distance / 1000.0}]]
}

# Scan enable reaches the new flops through buffers of their own, at most 16 flops each, hung on the
# enable net of the nearest release flop, because repair passes over nets that case analysis holds.
set enable_buffers 0
dict for {net flops} $enable_groups {
  for {set first 0} {$first < [llength $flops]} {incr first 16} {
    set chunk [lrange $flops $first [expr {$first + 15}]]
    set name "$prefix\_scan_enable_[incr enable_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $output
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $chunk {
      [$inst findITerm SE] connect $output
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    $buffer setLocation [expr {int($sum_x / [llength $chunk])}] [expr {int($sum_y / [llength $chunk])}]
    $buffer setPlacementStatus PLACED
    lappend eco_cells $buffer
  }
}
report_line "scan enable buffers for the new flops: $enable_buffers"
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
  }
}

# first balance of the new clock buffers, on placement estimates
estimate_parasitics -placement
balance_leaves
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
  }
}

# repair of the new logic
# The release's cells and nets are not touched, so that repair works only on the new cells and nets. A
# release net that the new logic reads already has its one buffer, which repair may size. Margins are those of the recovery floors,
# which cover the difference between the flow's timing and sign-off's.
estimate_parasitics -global_routing
set touched_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] ne [net_pins $net]} {
    dict set touched_nets $name 1
  }
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    lappend fixed_cells [$inst getName]
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend fixed_nets [$net getName]
  }
}
set_dont_touch $fixed_cells
set_dont_touch $fixed_nets
report_line [timing_line placed]
report_checks -path_delay max -scenes slow -group_path_count 10 -path_group clk > $out/12_eco_placed_setup.txt

# a trial can stop here, to be judged on the placed timing
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  write_db $out/12_eco_placed.odb
  close $summary
  exit
}
# No cell moves, clones or clock tree changes, which would reach into the release.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_gate_cloning -skip_last_gasp \
  -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_last_gasp -skip_placing_again
report_line [timing_line repaired]
report_checks -path_delay max -scenes slow -group_path_count 10 -path_group clk > $out/12_eco_repaired_setup.txt
unset_dont_touch $fixed_cells
unset_dont_touch $fixed_nets
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repaired"} {
  write_db $out/12_eco_repaired.odb
  close $summary
  exit
}

# Repair may still shift a release cell to make room, so each goes back to its place and master, and what
# repair added is legalized around them with the release locked.
proc put_back_release {} {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::release_cells $name]} continue
    lassign [dict get $::release_cells $name] master location status orient
    if {[[$inst getMaster] getName] ne $master && !([dict exists $::swapped $name] && [dict get $::swapped $name] eq $master)} {
      $inst swapMaster [$::db findMaster $master]
      incr restored
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
    $inst setPlacementStatus LOCKED
  }
  report_line "release cells put back after repair: $restored"
}
put_back_release
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
    if {[lindex [dict get $release_cells $name] 1] ne [$inst getLocation]} {
      error "legalization after repair moved $name"
    }
  }
}

# incremental routing of every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $release_nets $name] && [dict get $release_nets $name] eq [net_pins $net]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report_line "nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $out/12_eco_congestion.rpt
detailed_route -output_drc $out/12_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/12_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
}
extract_and_time routed
report_line [timing_line routed]


# registers at the ports keep their cells, since the port budgets rest on them
set port_registers {}
foreach bterm [$block getBTerms] {
  set queue [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          dict set port_registers [$inst getName] 1
        } elseif {[regexp {^(BUF|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
}
report_line "registers at the ports, kept as they are: [dict size $port_registers]"

# Two rounds on the extracted wires. The first repairs setup and hold of the new logic and routes what it
# changed; the second pads hold where the threshold-voltage swaps of the first took it under a floor. Each
# round ends with the swaps.
foreach pass {rerouted held} {
  # repair of the new logic on the extracted wires, with the release held as before, and the nets that it
  # changes routed again
  set routed_nets {}
  foreach net [$block getNets] {
    dict set routed_nets [$net getName] [net_pins $net]
  }
  set routed_cells {}
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  if {$pass eq "held"} {
    balance_leaves
  }
  global_route -start_incremental
  set_dont_touch $fixed_cells
  set_dont_touch [lmap name $fixed_nets {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
  if {$pass eq "rerouted"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_gate_cloning -skip_last_gasp \
      -skip_placing_again
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_last_gasp -skip_placing_again

  # A release register whose clock the new leaves moved may need hold padding in front of it, so its nets are
  # opened for a second hold repair with a smaller margin, ECO_RELEASE_HOLD_MARGIN, which still covers the gap
  # to sign-off below 40 ps of hold. The full floor would pad the release's endpoints that already stood
  # under it.
  unset_dont_touch [lmap name $fixed_nets {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
  repair_timing -hold -hold_margin $::env(ECO_RELEASE_HOLD_MARGIN) -skip_cell_moves -skip_last_gasp -skip_placing_again
  unset_dont_touch $fixed_cells
  put_back_release
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
    }
  }
  set again 0
  set shifted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} continue
    lassign [dict get $routed_cells $name] master location
    if {[string map {_ASAP7_75t_L _ASAP7_75t_R} $master] ne [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$inst getMaster] getName]] \
        || $location ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set shifted [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_pins $net] && ![dict exists $shifted $name]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr again
  }
  report_line "nets routed again after the $pass round of repair on extracted wires: $again"
  global_route -end_incremental -congestion_report_file $out/12_eco_congestion.rpt
  detailed_route -output_drc $out/12_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $out/12_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
      -top_routing_layer M7 -verbose 1
  }
  extract_and_time $pass
  report_line [timing_line $pass]

  # Setup on the extracted wires: RVT logic cells on paths under the setup floor become their LVT twins, which
  # have the same outline and pins, so that nothing moves and no wire changes. Clock tree cells and registers
  # keep their cells. A swap that takes an endpoint's hold under its floor is taken back and not tried again.
  set floor $::env(ECO_SETUP_MARGIN)
  proc path_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend cells [sta::sta_to_db_inst [get_property $pin instance]]
      }
    }
    return $cells
  }
  for {set round 0} {$round < 12} {incr round} {
    set changed 0
    set taken_back 0
    foreach end [find_timing_paths -path_delay max -scenes {slow shift_slow} -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $floor] {
      foreach inst [path_cells $end] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master] || [regexp {^(DFF|DLL|ICG|TIE)} $master]} continue
        if {[string match SDF* $master] && [dict exists $port_registers [$inst getName]]} continue
        if {[dict exists $barred [$inst getName]] || [regexp {^(clkbuf|clkload)} [$inst getName]]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {$clock} continue
        $inst swapMaster [$db findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]]
        dict set swapped [$inst getName] $master
        incr changed
      }
    }
    foreach end [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_floor] {
      if {[get_property $end slack] >= [hold_floor_of [get_full_name [get_property $end endpoint]]]} continue
      foreach inst [path_cells $end] {
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
          $inst swapMaster [$db findMaster [dict get $swapped $name]]
          dict unset swapped $name
          dict set barred $name 1
          incr taken_back
        }
      }
    }
    if {!$changed && !$taken_back} break
  }
  report_line "RVT cells made LVT on paths under the setup floor of $floor ps: [dict size $swapped], taken back for hold: [dict size $barred]"
  report_line [timing_line swapped]
  report_checks -path_delay max -scenes slow -group_path_count 10 -path_group clk > $out/12_eco_${pass}_setup.txt
}

# fill, as the release's finish
filler_placement [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose
drt::check_drc -output_file $out/12_eco_drc.rpt
save_stage 12_eco

# counts against the release
set added_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $release_cells $name]} {
    incr added_cells
  } elseif {[lindex [dict get $release_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
report_line "cells added: $added_cells, resized: $resized, removed: [llength $removed]"
set vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
  }
}
report_line "logic cells by threshold voltage: $vt"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/12_eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out/12_eco.spef
}
set violations 0
if {[file exists $out/12_eco_drc.rpt]} {
  set report [open $out/12_eco_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
report_line "router violations after fill: $violations"
report_line [timing_line extracted]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/12_eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/12_eco_hold.txt
