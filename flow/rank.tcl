# Misses at the clock's period by unit, on the placed design before the clock tree: the placement's sizes and
# buffers stay, and every logic cell is given one threshold voltage in turn (RVT, LVT, SLVT) besides the
# placement's own mix. For each unit, the failing endpoints and the worst slack under each tell whether a
# threshold-voltage change closes it, or whether it needs a restructuring or a register stage.
source flow/setup.tcl
open_stage $::env(RANK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# a unit is the lane's interpolator, the rest of the lane, or the top-level instance; ports are their own
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^lane_slice\[\d+\]\.u_lane\.u_fma\.} $name]} { return "lane: mvi_fma3" }
  if {[regexp {^lane_slice\[\d+\]\.u_lane\.} $name]} { return "lane: operand, queue, sequencer" }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
  if {![string match */* $name]} { return "output ports" }
  return "top"
}

# start and end registers by word, bit indexes dropped
proc word_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\\?\[\d+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

proc swap_all {flavour} {
  global db block
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base old]} continue
    if {$old eq $flavour} continue
    set twin [$db findMaster ${base}$flavour]
    if {$twin ne "NULL" && $twin ne ""} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

set report [open $::env(RANK_OUT) w]
set units {}
set worst_paths {}
foreach mix {placed R L SL} {
  if {$mix ne "placed"} {
    puts "swapped [swap_all $mix] cells to $mix"
  }
  estimate_parasitics -placement
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100] {
    set unit [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $rows $unit]} { dict set rows $unit [list $slack 0] }
    lassign [dict get $rows $unit] worst count
    dict set rows $unit [list [expr {min($worst, $slack)}] [expr {$slack < 0 ? $count + 1 : $count}]]
    if {$slack >= 0} continue
    if {$mix eq "R"} {
      set key "[word_of [get_property $path startpoint]] -> [word_of [get_property $path endpoint]]"
      if {![dict exists $worst_paths $key]} { dict set worst_paths $key [list $slack 0 $unit] }
      lassign [dict get $worst_paths $key] worst count unit
      dict set worst_paths $key [list [expr {min($worst, $slack)}] [incr count] $unit]
    }
    if {$unit ni $units} { lappend units $unit }
  }
  set result($mix) $rows
  set wns($mix) [worst_slack -max]
}

puts $report [format "Failing endpoints with every logic cell RVT, with the placement's own mix, all LVT and all SLVT (%s), by unit: failing endpoints and worst slack in ps (slacks above 100 ps not listed)" $::env(RANK_DB)]
puts $report [format "%-34s %18s %18s %18s %18s" unit "all RVT" "placed mix" "all LVT" "all SLVT"]
foreach unit $units {
  set line [format "%-34s" $unit]
  foreach mix {R placed L SL} {
    if {[dict exists $result($mix) $unit]} {
      lassign [dict get $result($mix) $unit] worst count
      append line [format " %8d %9.1f" $count $worst]
    } else {
      append line [format " %8d %9s" 0 ">100"]
    }
  }
  puts $report $line
}
puts $report [format "%-34s %18.1f %18.1f %18.1f %18.1f" "worst slack, whole design" \
  $wns(R) $wns(placed) $wns(L) $wns(SL)]
puts $report "\nWorst 40 path classes with every cell RVT (worst slack ps, failing endpoints, unit)"
foreach {key value} [lrange [lsort -stride 2 -index {1 0} -real $worst_paths] 0 79] {
  lassign $value worst count unit
  puts $report [format "%9.1f %6d  %-30s %s" $worst $count $unit $key]
}
close $report
puts [read [open $::env(RANK_OUT)]]
