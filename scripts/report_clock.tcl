set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# extracted wires where a SPEF is given, placement estimates otherwise
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Targets of the 1.60 GHz grade. Sign-off holds every register on a port path within 5% of the period
# (31.25 ps) of the mean arrival at each corner, and a spread of 30 ps keeps all of them inside that. Early
# and late derates differ by 10% on the part of the tree that launch and capture do not share, so the grade
# holds the insertion delay at SS to 360 ps, 58% of the period, where release 1.0 had 426 ps, 60% of 714 ps.
set skew_limit 30.0
set insertion_limit 360.0

# Mean arrivals of release 2.0, to which the chip balances its interface registers. A later release keeps
# each within 10 ps of them.
array set reference_mean {SS,clk 311.2 FF,clk 198.8 SS,pclk 55.1 FF,pclk 34.2}
set mean_tolerance 10.0

# Latency is taken midway between the early and late arrival of the rising edge. Memories are reported
# apart, and latches (clock gates and lockups) are left out.
proc latency {pin {clock clk}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set key "($clock ^) r "
  set at [string first $key $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $key]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# the clock gate above a register, found through the buffers and inverters of its leaf, or none
proc clock_gate {pin} {
  set term [sta::sta_to_db_pin $pin]
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set term ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set term $input
        break
      }
    }
    if {$term eq ""} {
      return ""
    }
  }
}

set registers {}
set memories {}
set slew {0 ""}
array set gated {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend memories [list [get_full_name $pin] [latency $pin]]
  } else {
    set arrival [latency $pin]
    lappend registers [list [get_full_name $pin] $arrival]
    set gate [clock_gate $pin]
    set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    lappend table [list [get_full_name $pin] $arrival $gate [$leaf getName]]
    if {$gate eq ""} {
      lappend class(ungated) $arrival
    } else {
      lappend class(gated) $arrival
      lappend gated($gate) $arrival
    }
    if {[get_property $pin slew_max] > [lindex $slew 0]} {
      set slew [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
if {[llength $registers] == 0} {
  puts "no register clock pins on clk"
  exit 1
}
set registers [lsort -real -index 1 $registers]
set times [lmap register $registers {lindex $register 1}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [lindex $registers 0]
set latest [lindex $registers end]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

set report [open $::env(CLOCK_REPORT) w]
puts $report "clk at $corner, rising edge, [llength $registers] register clock pins"
puts $report [format "insertion mean  %7.1f ps" $mean]
puts $report [format "earliest        %7.1f ps  %s" [lindex $earliest 1] [lindex $earliest 0]]
puts $report [format "latest          %7.1f ps  %s" [lindex $latest 1] [lindex $latest 0]]
puts $report [format "skew            %7.1f ps  (target %.1f)" $skew $skew_limit]
puts $report [format "insertion       %7.1f ps  (target %.1f, latest pin)" [lindex $latest 1] $insertion_limit]
puts $report [format "largest slew    %7.1f ps  %s" {*}$slew]
puts $report "\nmemory clock pins against the register mean"
foreach memory [lsort -index 0 $memories] {
  puts $report [format "  %-44s %7.1f ps  %+6.1f" {*}$memory [expr {[lindex $memory 1] - $mean}]]
}
set class(memories) [lmap memory $memories {lindex $memory 1}]
set missed {}
if {$skew > $skew_limit} {
  lappend missed skew
}
if {[lindex $latest 1] > $insertion_limit} {
  lappend missed insertion
}

# sink classes, each with its own spread and its place against the register mean
puts $report "\nsink classes"
foreach name {gated ungated memories} {
  if {![info exists class($name)] || [llength $class($name)] == 0} {
    puts $report [format "  %-9s %6d pins" $name 0]
    continue
  }
  set times [lsort -real $class($name)]
  set class_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "  %-9s %6d pins  mean %7.1f ps (%+6.1f)  earliest %7.1f  latest %7.1f  skew %6.1f ps" \
    $name [llength $times] $class_mean [expr {$class_mean - $mean}] [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
set counts [lmap gate [array names gated] {llength $gated($gate)}]
if {[llength $counts]} {
  set counts [lsort -integer $counts]
  puts $report [format "  %d clock gates with %d registers behind them, %d to %d a gate" [llength $counts] \
    [tcl::mathop::+ {*}$counts] [lindex $counts 0] [lindex $counts end]]
  set cells {}
  set spans {}
  foreach gate [array names gated] {
    dict incr cells [[[[ord::get_db_block] findInst $gate] getMaster] getName]
    set times [lsort -real $gated($gate)]
    lappend spans [list $gate [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [lindex $times 0] [lindex $times end]]
  }
  puts $report "  gate cells: [join [lmap {cell count} [lsort -stride 2 $cells] {format "%s %d" $cell $count}] {, }]"
  set spans [lsort -real -index 2 $spans]
  puts $report "  earliest and latest gates by the mean of their registers (registers, mean, earliest, latest)"
  foreach span [concat [lrange $spans 0 4] [lrange $spans end-4 end]] {
    puts $report [format "    %-60s %5d %7.1f %7.1f %7.1f" {*}$span]
  }
} else {
  puts $report "  no clock gates"
}

puts $report "\nmean arrivals against release 2.0 (target within $mean_tolerance ps)"

# Hold at the ports. The minimum input and output delays count from the mean register arrival above, as
# the constraints set them, and each interface's worst hold path is given with its slack.
set interfaces {
  plane  {plane_valid plane_data[*]}        {plane_ready}
  quad   {quad_valid quad_data[*]}          {quad_ready}
  result {res_credit[*]}                    {res_valid[*] res_data[*]}
  slot   {}                                 {slot_credit_valid slot_credit_id[*]}
  apb    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
}
set apb_times [lmap pin [all_registers -clock pclk -edge_triggered -clock_pins] {latency $pin pclk}]
if {[llength $apb_times] == 0} {
  error "no register clock pins on pclk"
}
set apb_mean [expr {[tcl::mathop::+ {*}$apb_times] / [llength $apb_times]}]
foreach {name value} [list clk $mean pclk $apb_mean] {
  set shift [expr {$value - $reference_mean($corner,$name)}]
  puts $report [format "  %-4s %7.1f ps, release 2.0 %7.1f ps, %+5.1f ps" $name $value $reference_mean($corner,$name) $shift]
  if {abs($shift) > $mean_tolerance} {
    lappend missed "$name mean"
  }
}
puts $report [expr {[llength $missed] ? "missed: [join $missed {, }]" : "all targets met"}]

puts $report "\nhold at the ports, minimum delays from the register mean"
puts $report [format "  pclk insertion mean %.1f ps over %d register clock pins (apb ports)" $apb_mean [llength $apb_times]]
foreach {name inputs outputs} $interfaces {
  foreach {direction ports} [list in $inputs out $outputs] {
    if {$ports eq ""} {
      continue
    }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay min $option [get_ports $ports] -group_path_count 1] 0]
    if {$path eq ""} {
      error "no hold path $option $name ports"
    }
    puts $report [format "  %-6s %-3s slack %6.1f ps  %s -> %s" $name $direction [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]

# every register with its arrival, clock gate and leaf driver, for the spread by branch
if {[info exists ::env(CLOCK_TABLE)]} {
  set stream [open $::env(CLOCK_TABLE) w]
  puts $stream "pin\tarrival_ps\tgate\tleaf"
  foreach row $table {
    puts $stream [join $row \t]
  }
  close $stream
}
# A layout may carry a known miss that signoff/pending lists under the key given in CLOCK_PENDING, with its
# figure and cause; it is then printed as pending and does not fail the report.
if {[llength $missed] && [info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
  set file [open signoff/pending]
  set listed [regexp -line "^$::env(CLOCK_PENDING)\\s" [read $file]]
  close $file
  if {$listed} {
    puts "missed [join $missed {, }], listed in signoff/pending as $::env(CLOCK_PENDING)"
    exit 0
  }
}
exit [expr {[llength $missed] > 0}]
