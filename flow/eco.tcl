source flow/setup.tcl
set allow_slvt 1
set ::clock_tree_built 1
open_stage $out/10_detail_route.odb
set block [ord::get_db_block]

source flow/scenes.tcl

# ECO repair on the routed database, ahead of the leakage recovery. Parasitics from sign-off's extraction
# when given (ECO_SPEF), else from this layout.
set spef $::env(ECO_SPEF)
if {$spef eq ""} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out/10_eco_before.spef
  write_spef $spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
set summary [open $out/10_eco_summary.txt w]
puts $summary [timing_line before]

# state of every cell ahead of the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The edits are a Tcl file of netlist commands (ECO_EDITS). Without one, timing is repaired in place, with
# no hold margin beyond the SDC's uncertainty because the wires are extracted by now.
global_route -start_incremental
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup
  repair_timing -hold
}

# Unchanged cells are locked while the new and resized ones are legalized, so nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are taken up and routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $out/10_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/10_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
}

global_connect
check_placement
set violations 0
if {[file exists $out/10_eco_drc.rpt]} {
  set report [open $out/10_eco_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts $summary "router violations: $violations"
save_stage 10_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out/10_eco.spef
}
puts $summary [timing_line after]
close $summary
puts [read [open $out/10_eco_summary.txt]]
