# Threshold-voltage recovery on the routed database, before fill and GDS. LVT cells become their RVT twins,
# and SLVT cells their LVT twins,
# where setup at SS and hold at FF, in both modes and on an extraction with the platform's via resistances, stay above the floors that
# the specification's Threshold voltage plan derives; no cell moves and no wire changes. Clock tree cells
# and the registers at the ports keep their cells, because the tree's skew and the port budgets were closed
# on them. Candidates go in batches, those with most setup slack through them first and, within a batch,
# those that save most leakage first; a batch's swaps behind an endpoint under its floor are taken back
# until none is. The stage stops with an error if a floor, an electrical limit, a place or a wire is not
# as it should be, and writes 10_recover_report.txt with timing, leakage, power and the Vt mix before and
# after.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $out/10_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source flow/scenes.tcl
add_shift_scenes

# typical corner for power
# Once scenes exist read_liberty wants one of them, but only the list of define_scene decides which
# libraries time a scene.
set typical_libraries {}
foreach library $slow_libraries {
  set file [get_property [get_libs $library] filename]
  if {[string match *_SS_* $file]} {
    set file [string map {_SS_ _TT_} $file]
    read_liberty -corner slow $file
    lappend typical_libraries $file
  } else {
    lappend typical_libraries $library
  }
}
define_scene typical -mode func -liberty $typical_libraries
set_scene slow
set scenes {slow fast shift_slow shift_fast typical}

# Floors in ps, derived at 625 ps from the flow's slack against sign-off's per endpoint (the specification's
# threshold voltage plan for the grade). An endpoint under its floor before the stage may lose at most 0.5 ps. Swaps off its paths still move it
# a little, because the timer carries the slowest slew through a gate and an RVT register has a smaller
# clock pin.
set setup_floor 16
set hold_floor 17
if {[info exists ::env(RECOVER_SETUP_FLOOR)]} {
  set setup_floor $::env(RECOVER_SETUP_FLOOR)
}
if {[info exists ::env(RECOVER_HOLD_FLOOR)]} {
  set hold_floor $::env(RECOVER_HOLD_FLOOR)
}
set held_loss 0.5

# extraction
# The cuts get the platform's via resistances (setRC.tcl gives kilohms, the database holds ohms), which the
# technology LEF lacks, so that a swap is judged with the vias' delay counted. They are set for the
# extraction only, so that the database leaves with what it came with.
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
if {[llength $saved_resistance] < 8} {
  error "$platform/setRC.tcl gives [expr {[llength $saved_resistance] / 2}] via resistances, fewer than V1 to V8"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_recover.spef
foreach {cut ohms} $saved_resistance {
  $cut setResistance $ohms
}

# The SDC measures the mean clock arrival of the port budgets as it is read, so both modes are read again
# with the wires in. The SPEF is read once more after them, since a load set by the SDC is only timed
# right after parasitics are read.
foreach scene $scenes {
  read_spef -corner $scene $out/10_recover.spef
}
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach scene $scenes {
  read_spef -corner $scene $out/10_recover.spef
}
set_scene slow

# workload activity
# Sign-off writes densities per second, and the session counts time in ps.
set activity_note "the timer's default activity"
if {[info exists ::env(RECOVER_ACTIVITY)] && $::env(RECOVER_ACTIVITY) ne ""} {
  set file [open $::env(RECOVER_ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set activity([subst -nocommands -novariables $name]) [list $density $duty]
    }
  }
  close $file
  set groups {}
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      dict lappend groups $activity($name) $pin
    }
  }
  dict for {value pins} $groups {
    lassign $value density duty
    set_power_activity -pins $pins -density [expr {$density * 1e-12}] -duty $duty
  }
  set annotated [llength [concat {*}[dict values $groups]]]
  set inputs 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
      incr inputs
    }
  }
  if {!$annotated} {
    error "$::env(RECOVER_ACTIVITY) names no pin of the design"
  }
  set activity_note "workload activity on $annotated pins and $inputs inputs ($::env(RECOVER_ACTIVITY))"
  array unset activity
}

# unconditioned Liberty leakage in pW
proc liberty_leakage {file} {
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set leakage {}
  set cell ""
  set inside 0
  while {[gets $channel line] >= 0} {
    if {$inside} {
      if {[regexp {value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
        continue
      }
      if {[string first when $line] >= 0} {
        set conditional 1
      } elseif {[regexp {related_pg_pin\s*:\s*"?VDD} $line]} {
        set supply 1
      } elseif {[string first "\}" $line] >= 0} {
        if {!$conditional && $supply} {
          dict set leakage $cell $value
        }
        set inside 0
      }
    } elseif {[string first leakage_power $line] >= 0 && [regexp {^\s*leakage_power\s*\(} $line]} {
      lassign {1 0 0 0} inside conditional supply value
    } elseif {[string first "cell (" $line] >= 0} {
      regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell
    }
  }
  close $channel
  return $leakage
}

# slow-corner leakage of RVT, LVT and SLVT
set leakage {}
foreach library $slow_libraries {
  set file [get_property [get_libs $library] filename]
  if {[regexp {_S?[LR]VT_} $file]} {
    set leakage [dict merge $leakage [liberty_leakage $file]]
  }
}

# power in mW
proc design_power {scene} {
  set power [sta::design_power [sta::find_scene $scene]]
  lassign $power internal switching leakage total
  set macro_leakage [lindex $power 18]
  list [expr {$leakage * 1e3}] [expr {($leakage - $macro_leakage) * 1e3}] [expr {$total * 1e3}]
}

# logic cells by threshold voltage
proc vt_mix {} {
  set counts {RVT 0 LVT 0 SLVT 0 SRAM 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
      dict incr counts [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavour]
    }
  }
  return $counts
}

proc electrical {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc worst {} {
  list [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow] [worst_slack -min -scene fast] \
    [worst_slack -min -scene shift_fast]
}

proc wiring {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend wires [$net getName] [$wire length] [$wire getLength]
    }
  }
  return $wires
}

# endpoints under their floor
proc violations {side scenes floor held} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max $floor] {
    set pin [get_full_name [get_property $end endpoint]]
    set limit $floor
    if {[dict exists $held $pin]} {
      set limit [dict get $held $pin]
    }
    if {[get_property $end slack] < $limit} {
      lappend found [list $end [expr {$limit - [get_property $end slack]}] $side]
    }
  }
  return $found
}

proc held_endpoints {side scenes floor loss} {
  set held {}
  foreach end [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max $floor] {
    set pin [get_full_name [get_property $end endpoint]]
    set limit [expr {[get_property $end slack] - $loss}]
    if {![dict exists $held $pin] || $limit < [dict get $held $pin]} {
      dict set held $pin $limit
    }
  }
  return $held
}

# state before the swaps
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wiring_before [wiring]
set worst_before [worst]
set electrical_before [electrical]
set vt_before [vt_mix]
foreach scene {slow typical fast} {
  dict set power_before $scene [design_power $scene]
}
set held_setup [held_endpoints max {slow shift_slow} $setup_floor $held_loss]
set held_hold [held_endpoints min {fast shift_fast} $hold_floor $held_loss]
puts [timing_line before]

# clock tree cells
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# kind of each master
set kinds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      dict set kinds $master none
    } elseif {[get_property $cell is_buffer]} {
      dict set kinds $master buffer
    } elseif {[get_property $cell is_sequential]} {
      dict set kinds $master register
    } else {
      dict set kinds $master logic
    }
  }
}

# registers at the ports
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [dict get $kinds [[$inst getMaster] getName]]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {$kind eq "register" && $pin in {D SI}} {
          dict set port_registers [$inst getName] 1
        } elseif {$kind eq "buffer"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$kind eq "register"} {
          dict set port_registers [$inst getName] 1
        } elseif {$kind eq "buffer"} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
}

# candidates, most leakage saved first
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[dict exists $clock_cells $name] || [dict exists $port_registers $name] || [$inst isDoNotTouch]} continue
  set twin ${base}_ASAP7_75t_[dict get {L R SL L} $flavour]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
  foreach cell [list $master $twin] {
    if {![dict exists $leakage $cell]} {
      error "no leakage for $cell in the slow corner's Liberty"
    }
  }
  set saving [expr {[dict get $leakage $master] - [dict get $leakage $twin]}]
  if {$saving > 0} {
    lappend candidates [list $name $saving $master $twin]
  }
}
set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
puts "candidates: [llength $candidates] of [dict get $vt_before LVT] LVT and [dict get $vt_before SLVT] SLVT cells;\
  [dict size $clock_cells] clock cells and [dict size $port_registers] port registers left out"

# setup slack through a cell
proc slack_through {name} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# The batch's swaps on a failing setup path are taken back, those that save least first, until the delay
# that they give back covers what the path lacks. An RVT cell is about a quarter slower than its LVT twin
# at the slow corner, so a swap taken back gives a fifth of its delay. Twice that is counted, to take back
# too few rather than too many, and the rounds repeat until the path is clear. On a failing hold path
# every swap of the batch is taken back.
proc path_swaps {end deficit side batch} {
  set delays {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $batch $name]} {
        set delay 0
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
          set delay [expr {$arrival - $previous}]
        }
        if {![dict exists $delays $name] || $delay > [dict get $delays $name]} {
          dict set delays $name $delay
        }
      }
    }
    set previous $arrival
  }
  if {$side eq "min"} {
    return [dict keys $delays]
  }
  set taken {}
  set recovered 0
  foreach entry [lsort -real -index 1 [lmap name [dict keys $delays] {list $name [lindex [dict get $batch $name] 0]}]] {
    if {$recovered >= $deficit} break
    set name [lindex $entry 0]
    lappend taken $name
    set recovered [expr {$recovered + 0.4 * [dict get $delays $name]}]
  }
  return $taken
}

# A path that holds none of the batch's swaps was moved by swapped neighbours: loads on its nets, drivers
# of side inputs whose slew the timer carries through the gate, and registers on the clock net of its first
# or last register. The search widens by one net at a time, up to four.
proc neighbour_swaps {end batch} {
  set block [ord::get_db_block]
  set seen {}
  set front {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_property $pin instance]]
      dict set seen $name 1
      lappend front $name
    }
  }
  for {set level 1} {$level <= 4} {incr level} {
    set found {}
    set next {}
    foreach name $front {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set neighbour [[$other getInst] getName]
          if {[dict exists $seen $neighbour]} continue
          dict set seen $neighbour 1
          lappend next $neighbour
          if {[dict exists $batch $neighbour]} {
            lappend found $neighbour
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set front $next
  }
  return {}
}

# swaps on electrical violations
proc electrical_swaps {batch} {
  set found {}
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $text \n] {
    set word [lindex [split [string trim $line]] 0]
    if {$word eq "" || ![llength [set pins [get_pins -quiet $word]]]} continue
    foreach pin [get_pins -of_objects [get_property [lindex $pins 0] net]] {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $batch $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# batches, most slack through a cell first
set swaps {}
set batch_log {}
foreach threshold [list 150 110 80 60 45 35 28 $setup_floor] {
  if {$threshold < $setup_floor} continue
  set chosen {}
  foreach candidate $candidates {
    if {![dict exists $swaps [lindex $candidate 0]] && [slack_through [lindex $candidate 0]] >= $threshold} {
      lappend chosen $candidate
    }
  }
  set batch {}
  foreach candidate $chosen {
    lassign $candidate name saving master twin
    replace_cell $name $twin
    dict set batch $name [list $saving $master $twin]
  }
  set tried [dict size $batch]

  # The batch's swaps behind each failing endpoint are taken back until none fails. After twelve rounds
  # the swaps on a failing path and around it go at once, and after thirty the whole batch goes, so that
  # the back-off ends.
  set reverted 0
  for {set round 1} {$round <= 32} {incr round} {
    set back {}
    foreach failing [concat [violations max {slow shift_slow} $setup_floor $held_setup] \
        [violations min {fast shift_fast} $hold_floor $held_hold]] {
      lassign $failing end deficit side
      if {$round > 12} {
        set deficit 1e30
      }
      set names [path_swaps $end $deficit $side $batch]
      if {![llength $names] || $round > 12} {
        lappend names {*}[neighbour_swaps $end $batch]
      }
      if {![llength $names] || $round > 30} {
        puts "batch at $threshold ps: [get_full_name [get_property $end endpoint]] is still\
          [format %.3f $deficit] ps short in round $round, so the whole batch is taken back"
        set names [dict keys $batch]
      }
      foreach name $names {
        dict set back $name 1
      }
    }
    if {[electrical] ne $electrical_before} {
      foreach name [electrical_swaps $batch] {
        dict set back $name 1
      }
      if {![dict size $back]} {
        puts "batch at $threshold ps: no swap explains the new electrical violations, so the whole batch is taken back"
        set back $batch
      }
    }
    if {![dict size $back]} break
    foreach name [dict keys $back] {
      replace_cell $name [lindex [dict get $batch $name] 1]
      dict unset batch $name
      incr reverted
    }
  }
  if {$round > 32} {
    error "the back-off of the batch at $threshold ps did not settle"
  }
  set swaps [dict merge $swaps $batch]
  lappend batch_log [list $threshold $tried $reverted [dict size $batch] $round]
  puts [format "batch %3.0f ps: %5d swapped, %5d taken back in %2d rounds  %s" $threshold $tried $reverted \
    $round [timing_line swapped]]
}

# floors after the swaps
set setup_failures [llength [violations max {slow shift_slow} $setup_floor $held_setup]]
set hold_failures [llength [violations min {fast shift_fast} $hold_floor $held_hold]]
if {$setup_failures || $hold_failures} {
  error "$setup_failures setup and $hold_failures hold endpoints under their floors after the swaps"
}

# electrical limits
set electrical_after [electrical]
if {$electrical_after ne $electrical_before} {
  error "slew, capacitance and fanout violations went from $electrical_before to $electrical_after"
}

# masters and places
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "$name was not in the routed database"
  }
  lassign [dict get $masters_before $name] master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "$name has moved"
  }
  if {$now ne $master} {
    if {![dict exists $swaps $name] || [lindex [dict get $swaps $name] 2] ne $now} {
      error "$name changed from $master to $now, which is no swap of the stage"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before] || $changed != [dict size $swaps]} {
  error "[llength [$block getInsts]] cells and $changed swaps, against [dict size $masters_before] cells\
    and [dict size $swaps] swaps"
}

# wiring
if {[wiring] ne $wiring_before} {
  error "the wiring changed"
}

save_stage 10_recover

# report
set worst_after [worst]
set vt_after [vt_mix]
foreach scene {slow typical fast} {
  dict set power_after $scene [design_power $scene]
}
set saving [tcl::mathop::+ 0 {*}[lmap {name swap} $swaps {lindex $swap 0}]]
set possible [tcl::mathop::+ 0 {*}[lmap candidate $candidates {lindex $candidate 1}]]
set report [open $out/10_recover_report.txt w]
puts $report "Threshold-voltage recovery of 10_eco\n"

# timing
puts $report "Timing on the stage's extraction, constraints read after it (ps)"
puts $report [format "%-28s %9s %9s %9s" check floor before after]
foreach label {"setup slow" "setup shift_slow" "hold fast" "hold shift_fast"} \
    floor [list $setup_floor $setup_floor $hold_floor $hold_floor] before $worst_before after $worst_after {
  puts $report [format "%-28s %9.2f %9.2f %9.2f" $label $floor $before $after]
}
puts $report "Endpoints under a floor before the stage, held within $held_loss ps: [dict size $held_setup] setup,\
  [dict size $held_hold] hold"
puts $report "Slew, capacitance and fanout violations: $electrical_before before, $electrical_after after\n"

# power
puts $report "Power in mW, with $activity_note"
puts $report [format "%-28s %9s %9s %9s" quantity before after saved]
foreach {label index} {leakage 0 "leakage of logic cells" 1 total 2} {
  foreach {scene corner} {slow SS typical TT fast FF} {
    set before [lindex [dict get $power_before $scene] $index]
    set after [lindex [dict get $power_after $scene] $index]
    puts $report [format "%-28s %9.4f %9.4f %9.4f" "$label $corner" $before $after [expr {$before - $after}]]
  }
}
puts $report "The memories have one view, which serves every corner.\n"

# threshold-voltage mix
puts $report "Threshold-voltage mix of the logic cells"
set total_before [tcl::mathop::+ {*}[dict values $vt_before]]
set total_after [tcl::mathop::+ {*}[dict values $vt_after]]
puts $report [format "%-6s %8s %7s %8s %7s" Vt before share after share]
foreach flavour {RVT LVT SLVT SRAM} {
  set before [dict get $vt_before $flavour]
  set after [dict get $vt_after $flavour]
  puts $report [format "%-6s %8d %6.1f%% %8d %6.1f%%" $flavour $before [expr {100.0 * $before / $total_before}] \
    $after [expr {100.0 * $after / $total_after}]]
}
puts $report ""

# swaps
puts $report "Swaps from LVT to RVT: [dict size $swaps] of [llength $candidates] candidates, which save\
  [format %.1f [expr {$saving * 1e-6}]] of the [format %.1f [expr {$possible * 1e-6}]] uW of slow-corner Liberty\
  leakage that all candidates would save. [dict size $clock_cells] clock tree cells and [dict size $port_registers]\
  port registers are left out."
puts $report [format "%-16s %8s %10s %8s %7s" "slack through" swapped "taken back" kept rounds]
foreach entry $batch_log {
  lassign $entry threshold tried reverted kept rounds
  puts $report [format "%-16s %8d %10d %8d %7d" ">= $threshold ps" $tried $reverted $kept $rounds]
}
close $report
puts [read [open $out/10_recover_report.txt]]
