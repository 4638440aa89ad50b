source flow/setup.tcl
set ::clock_tree_built 1

# The gate reads the finished database, or another one given in GATE_DB. A miss fails the flow unless
# signoff/pending lists the sign-off check that judges it.
set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$out/11_finish.odb"}]
set drc_report [expr {[info exists ::env(GATE_DRC)] ? $::env(GATE_DRC) : "$out/11_finish_drc.rpt"}]
set spef [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : "$out/11_finish.spef"}]
set gate_out [expr {[info exists ::env(GATE_OUT)] ? $::env(GATE_OUT) : "$out/gate"}]
file mkdir $gate_out

set pending_file [expr {[info exists ::env(GATE_PENDING)] ? $::env(GATE_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

# rows of signoff/pending that the gate honours start with this name, the configuration's by default
set gate_name [expr {[info exists ::env(GATE_NAME)] && $::env(GATE_NAME) ne "" ? $::env(GATE_NAME) : "mvi"}]
set results {}
proc verdict {check name failures detail} {
  global pending results
  set status pass
  if {$failures > 0} {
    set status fail
    foreach key $pending {
      if {[string match $key $::gate_name:$check] || [string match $key $::gate_name:$check:$name]} {
        set status pending
      }
    }
  }
  lappend results [format "%-8s %-12s %-14s %s" $status $check $name $detail]
}

# constraints of both modes, read with their warnings kept
sta::redirect_file_begin $gate_out/sdc_func.txt
open_stage $database
source flow/scenes.tcl
if {[info exists ::env(GATE_EXTRA_SDC)]} {
  read_sdc -mode func $::env(GATE_EXTRA_SDC)
}
sta::redirect_file_end
sta::redirect_file_begin $gate_out/sdc_shift.txt
add_shift_scenes
sta::redirect_file_end
set warnings {}
foreach mode {func shift} {
  set file [open $gate_out/sdc_$mode.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing)} $line]} {
      lappend warnings "$mode: $line"
    }
  }
  close $file
}
verdict sdc matched [llength $warnings] "[llength $warnings] constraints that match nothing [lrange $warnings 0 4]"

# every endpoint timed, where an input port that drives nothing is no endpoint
check_setup -verbose -unconstrained_endpoints > $gate_out/unconstrained.txt
set file [open $gate_out/unconstrained.txt]
set unconstrained {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    continue
  }
  lappend unconstrained $name
}
close $file
verdict constrained endpoints [llength $unconstrained] \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"

# macros placed and fixed inside the core, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[lindex $edges 0] < [$core xMin] || [lindex $edges 1] < [$core yMin] ||
      [lindex $edges 2] > [$core xMax] || [lindex $edges 3] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach {other other_edges} $macro_boxes {
    if {[lindex $edges 0] < [lindex $other_edges 2] && [lindex $other_edges 0] < [lindex $edges 2] &&
        [lindex $edges 1] < [lindex $other_edges 3] && [lindex $other_edges 1] < [lindex $edges 3]} {
      lappend illegal "[$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] $edges
}
verdict macros placement [llength $illegal] "[expr {[llength $macro_boxes] / 2}] macros, [llength $illegal] illegal $illegal"
if {[catch {check_placement} message]} {
  verdict placement legal 1 $message
} else {
  verdict placement legal 0 "every instance placed legally"
}

# supply pins on supply nets, and each supply net with its grid
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    lappend unconnected "[$net getName] has no grid"
  }
}
verdict grid supplies [llength $unconnected] \
  "$supply_pins supply pins, [llength $unconnected] unconnected [lrange $unconnected 0 4]"

# every signal net with two or more pins routed, and the router's last check clean
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
verdict routing nets [llength $unrouted] "$routed nets routed, [llength $unrouted] unrouted [lrange $unrouted 0 4]"
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  verdict routing drc $violations "$violations router violations in [file tail $drc_report]"
} else {
  verdict routing drc 1 "no router report $drc_report"
}

# slack at the flow's extraction, every scene of both modes
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $spef
}
foreach scene {slow fast shift_slow shift_fast} {
  foreach {check kind} {setup max hold min} {
    set slack [worst_slack -$kind -scene $scene]
    verdict slack $scene:$check [expr {$slack < 0}] [format "worst %.1f ps" $slack]
  }
}

set file [open $gate_out/gate.txt w]
puts $file [join $results "\n"]
close $file
puts [join $results "\n"]
set failed [llength [lsearch -all -regexp $results {^fail}]]
if {$failed > 0} {
  error "$failed of [llength $results] flow checks failed"
}
