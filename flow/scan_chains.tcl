
set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]

# clock domain of each register, gated clocks counted with their source
set domain {}
foreach clock {clk pclk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] $clock
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name has no clock"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter] [dict get $domain $name]]
}

# chain k takes the k-th band of flops from the south, balanced to within one flop. it runs east along the
# lower half of its band and back west along the upper half, which brings both ends to the scan pins on the
# west edge. The APB flops of a band, which lie at the west edge, go just ahead of the last core-clock flop
# of the path, so that every chain starts and ends on a core-clock flop: the ports are timed against that
# clock, and a chain that ended on an APB flop would reach its scan output across clocks
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set start 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set size [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set path [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                   [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set core [lsearch -all -inline -index 3 $path clk]
  set apb [lsearch -all -inline -index 3 $path pclk]
  lappend chains [concat [lrange $core 0 end-1] $apb [lrange $core end end]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set enable [[$block findBTerm scan_en] getNet]
set latch [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lockups 0
set report [open $out/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set previous_domain ""
  set previous_clock ""
  foreach flop [lindex $chains $k] {
    lassign $flop inst x y clock
    # where the chain passes between clocks, a lockup latch on the launching clock, open while it is low,
    # holds the data for half a cycle
    if {$previous_domain ne "" && $clock ne $previous_domain} {
      set name "scan_lockup_[incr lockups]"
      set lockup [odb::dbInst_create $block $latch $name]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      # the output net is named apart from the latch, since a net and an instance of one name make
      # the written netlist illegal Verilog
      set previous [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [net_of $inst QN]
    set previous_domain $clock
    set previous_clock [net_of $inst CLK]
  }

  # the last flop takes over the tied-off scan_out, through its port buffer where there is one
  set port [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $port
  }
  set chain [lindex $chains $k]
  puts $report [format "chain %2d  %5d flops  clocks %-9s  first %s  last %s" $k [llength $chain] \
    [join [lsort -unique [lmap flop $chain {lindex $flop 3}]] ,] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
puts $report "lockup latches: $lockups"
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
