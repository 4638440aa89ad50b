source flow/setup.tcl
set allow_slvt 1
open_stage $out/7_place.odb
set block [ord::get_db_block]

# A net that shares its name with an instance makes the written netlist illegal Verilog, so it is renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

source flow/scenes.tcl
estimate_parasitics -placement

set summary [open $out/8_cts_summary.txt w]
puts $summary [timing_line placed]

# Clock wires are priced on M5 (19 ohm/um), where the trunks run, and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder puts the memories on a tree of their own, clocked well ahead of the registers that feed
# them. Their clock pins come off the net for the build and are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# Clock gates take the tree's threshold voltage before the tree is built, so that it balances them as they
# stay. An RVT gate in an SLVT tree would clock its registers early at FF against a tree balanced at SS.
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
  if {$flavour ne "SL"} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
  incr clock_gates
}
puts "$clock_gates clock gates on SLVT"

# Leaf buffers drive up to 24 flops within 30 um (about 11 fF of pins and 5 fF of wire), which keeps the
# clock pins under the 60 ps slew limit even at SS. Trunk buffers stand at most 150 um apart on M5. At 100 um
# (release 2.0's spans) the latest gated branches ran through one trunk level more than the rest and the mean
# register arrival came 13.8 ps after release 2.0's at SS; at 150 um it is within 2 ps of it at SS and FF,
# which the chip's view of the block needs. SLVT keeps the insertion delay, and with it the derated share of
# it, short.
# Skew is bounded at 30 ps, inside the 35 ps that holds every register within 5% of the period of the mean
# arrival. The bound reaches the tree builder through the tool's hook, where the tool has that option.
set clock_skew_limit 30
proc tree_options {size diameter} {
  set options [list \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_buffer BUFx4_ASAP7_75t_SL \
    -sink_clustering_size $size \
    -sink_clustering_max_diameter $diameter \
    -distance_between_buffers 150 \
    -apply_ndr root_only]
  set clock_skew_limit $::clock_skew_limit
  set cts_options $options
  set hook $::env(LAYOUT_HOOKS)/cts.tcl
  if {[file exists $hook]} {
    source $hook
  }
  return $cts_options
}

# release 2.0's mean register arrivals at SS and FF, to which the chip balances its interface registers
set reference_means {clk {311.2 198.8} pclk {55.1 34.2}}
# The means are read on wires priced by the extraction rules, which came within 4.4 ps of the extracted clk
# means of releases 2.1 to 2.3, where the flow's own placement estimate read them 10.7 to 15.4 ps late. The
# rules stay in force once read, so they are read in a trial that is then taken back.
proc clock_means {clock label} {
  global platform summary
  begin_trial
  set_extraction_rules_file $platform/rcx_patterns.rules
  estimate_parasitics -placement
  set means {}
  foreach scene {slow fast} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr {($early + $late) / 2}]
    }
    lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
  }
  end_trial -undo
  lassign $means slow latest fast
  lassign [dict get $::reference_means $clock] slow_reference fast_reference
  set offset [expr {max(abs($slow - $slow_reference), abs($fast - $fast_reference))}]
  puts $summary [format "%-26s mean %6.1f ps at SS, %6.1f at FF, latest %6.1f at SS, %5.1f from release 2.0" \
    $label $slow $fast $latest $offset]
  return [list $offset $latest]
}

# The tree builder's levels, and with them the mean arrival, jump with small changes of the netlist: release
# 2.4's first placement gave 333.5 ps at SS with leaf clusters of 24 flops and 313.0 ps with 16. The standard
# clusters stay when their tree's means lie within 5 ps of release 2.0's at both corners. Otherwise trees with
# smaller clusters, which keep the slew limit, are built in trials too, and the clustering whose means lie
# nearest stays. A tree that still comes out early is delayed at its root after the repairs.
set clusterings {{24 30} {16 20} {20 25}}
set chosen {}
foreach clustering $clusterings {
  lassign $clustering size diameter
  begin_trial
  clock_tree_synthesis {*}[tree_options $size $diameter]
  set offset [lindex [clock_means clk "clk, leaf clusters of $size"] 0]
  end_trial -undo
  if {$chosen eq "" || $offset < [lindex $chosen 1]} {
    set chosen [list $clustering $offset]
  }
  if {$offset <= 5.0} break
}
set cts_options [tree_options {*}[lindex $chosen 0]]
clock_tree_synthesis {*}$cts_options
report_cts -out_file $out/8_cts_tree.txt
puts $summary "clk: leaf clusters of [lindex $chosen 0 0] flops within [lindex $chosen 0 1] um"

# The timing-driven build gave release 2.3's 62 pclk registers, which stand in one column beside their port, a
# third level (four buffers between the root and the 12 leaves, 18 ps at SS). Their paths have nanoseconds of
# slack at 5 ns, so the tree is also built without the data paths in view, and the build whose mean lies
# nearer release 2.0's stays.
set timed [clock_means pclk "pclk, timing-driven"]
begin_trial
clock_tree_synthesis {*}$cts_options -clk_nets pclk -no_timing
if {[lindex [clock_means pclk "pclk, built without timing"] 0] < [lindex $timed 0]} {
  end_trial -keep
  report_cts -out_file $out/8_cts_tree_pclk.txt
  puts $summary "pclk: the tree built without timing stays"
} else {
  end_trial -undo
  puts $summary "pclk: the timing-driven tree stays"
}

# Each memory gets a BUFx12 of its own, two levels above the leaf buffer nearest to its clock pin, beside
# the buffer that feeds that leaf. The memory then sees the edge about one buffer (40 to 50 ps at SS) ahead
# of the registers around it, which the bank read stage needs, while the address and write paths into it
# have some 150 ps to spare. On a leaf its 25 fF clock pin would slow the leaf and its flops, and hung on
# the net right above the leaf it came out up to 20 ps after the registers' mean.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] 1
}
set dbu [$block getDbUnitsPerMicron]
foreach pair $memory_pins {
  lassign $pair iterm root
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {[dict exists $sinks $load]} {
        lappend leaves $net
      } elseif {[regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  lassign [$iterm getAvgXY] -> x y
  set best ""
  foreach leaf [lsort -unique $leaves] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] -> driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $driver $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set feeder [lindex $best 0]
  set parent [[[$feeder getInst] findITerm A] getNet]
  foreach driver [$parent getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feeder $driver
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  $iterm connect $parent
  set pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] -filter "name == [[$iterm getMTerm] getName]"]
  lassign [$feeder getAvgXY] -> x y
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pin -buffer_name memory_clock \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  puts [format "%s on %s through %s, %.1f um away" [[$iterm getInst] getName] [$parent getName] [get_name $buffer] \
    [expr {double([lindex $best 1]) / $dbu}]]
}

# A discrete clock gate is a latch and an AND gate. The tree builder balances the latch with the flops,
# which clocks it some 300 ps after the gate and breaks the gating check, so each such latch moves to the
# net that clocks its gate.
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set nets [list [[$inst findITerm Q] getNet]]
  set gate_clock ""
  while {[llength $nets] && $gate_clock eq ""} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
        continue
      }
      set output [lsearch -inline -all -not [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] ""]
      if {[llength $output] != 1 || ![llength [get_property [sta::db_to_sta_pin $output] clocks]]} continue
      foreach other [$cell getITerms] {
        if {[$other isInputSignal] && $other ne $load && [llength [get_property [sta::db_to_sta_pin $other] clocks]]} {
          set gate_clock [$other getNet]
        }
      }
    }
  }
  if {$gate_clock eq ""} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gate_clock
  puts "[$inst getName] clocked from [$gate_clock getName] with its gate"
}

# A clock that reaches only a few registers can be left with no tree, so a clock net that joins registers
# straight to a port or a gate gets a buffer of its own. A clock gate's own output is left as the tree
# builder made it: the gate is sized for its registers, and a buffer there would clock them one stage late.
set small_clocks 0
foreach net [lsort -unique [lmap iterm [dict keys $sinks] {$iterm getNet}]] {
  if {$net eq "NULL"} continue
  set direct [expr {[llength [$net getBTerms]] > 0}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set direct 0
        break
      }
      if {![regexp {^(BUF|INV)} $master]} {
        set direct 1
      }
    } elseif {![dict exists $sinks $iterm]} {
      set direct 0
      break
    } else {
      incr loads
    }
  }
  if {!$direct || $loads == 0} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name clock_buffer_[incr small_clocks]
  puts "[$net getName]: $loads registers behind clock_buffer_$small_clocks"
}
repair_clock_nets

# The gates keep the tree's threshold voltage and the sizes that the tree gave them through every later repair
# and the leakage recovery, since a slower gate clocks all its registers late. They are taken back to SLVT here,
# as the tree's own repair may have swapped them.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
  if {$flavour ne "SL"} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
  $inst setDoNotTouch 1
}

# port budgets follow the tree from here
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
estimate_parasitics -placement
puts $summary [timing_line tree]

# Setup first. Hold is then padded to 10 ps past the SDC's 8 ps uncertainty at both corners, which covers
# the move from placement estimates to extracted wires.
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# A clk tree that comes a trunk level short of release 2.0's means, as release 2.2's and 2.3's did, gets SLVT
# buffers between the clock port and the tree's root, which delay every sink alike. They go in one at a time
# after the repairs, which the shift leaves unchanged since the port budgets follow the mean arrival, and each
# stays only where it brings the worse corner's mean nearer release 2.0's and keeps the latest register
# within the grade's 360 ps at SS.
set insertion_limit 360.0
set root_buffers 0
set core [clock_means clk "clk, root buffers: $root_buffers"]
while 1 {
  begin_trial
  set buffer [insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_SL -buffer_name clock_root_delay \
    -net_name clk_root_delay]
  set delayed [clock_means clk "clk, root buffers: [expr {$root_buffers + 1}]"]
  if {[lindex $delayed 0] >= [lindex $core 0] || [lindex $delayed 1] > $insertion_limit} {
    end_trial -undo
    break
  }
  end_trial -keep
  set_dont_touch $buffer
  set core $delayed
  incr root_buffers
  puts $summary "clk: [get_name $buffer] between the port and the tree's root"
}
detailed_placement
check_placement
global_connect
read_sdc -mode func $::env(SDC)

estimate_parasitics -placement
puts $summary [timing_line repaired]

# Scan enable tree, held low by case analysis and so passed over by repair. The load bound catches an
# enable left without a tree; its slews and loads are judged with the rest.
set enable_loads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict incr enable_loads [[$pin getNet] getName]
  }
}
set largest [tcl::mathfunc::max {*}[dict values $enable_loads]]
puts $summary "scan enable: [dict size $enable_loads] nets reach the scan flops, at most $largest each"
if {[dict exists $enable_loads scan_en] || $largest > 128} {
  error "scan_en reaches the scan flops without a buffer tree"
}
close $summary

report_clock_skew -scenes slow > $out/8_cts_skew.txt
report_clock_skew -scenes fast >> $out/8_cts_skew.txt
report_clock_latency -scenes slow > $out/8_cts_latency.txt
report_clock_latency -scenes fast >> $out/8_cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/8_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/8_cts_hold.txt
puts [read [open $out/8_cts_summary.txt]]

save_stage 8_cts
