# Per-endpoint difference between sign-off's slack and the flow's, on one layout, mode and corner.
# The flow's slack is timed here from the layout, the flow's own SPEF and the mode's SDC; sign-off's
# comes from the per-endpoint rows ("slack" lines) of its timing folder. Every endpoint whose sign-off
# slack is under GAP_LIMIT ps is compared. The report gives the spread of sign-off minus flow and the
# endpoints where sign-off reads least against the flow. It is a measurement for the recovery floors
# (specification, Threshold voltage plan), not a pass or fail.
#   GAP_DEF, GAP_SPEF, GAP_SDC, GAP_CORNER (SS or FF), GAP_SIDE (max or min), GAP_SIGNOFF (sta.tsv),
#   GAP_LIMIT (ps), GAP_REPORT
set platform $::env(PLATFORM_DIR)
set corner $::env(GAP_CORNER)
set side $::env(GAP_SIDE)
set limit $::env(GAP_LIMIT)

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
read_def $::env(GAP_DEF)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
read_spef $::env(GAP_SPEF)

# sign-off's rows: slack, max or min, check, a flag, slack in ns, endpoint, startpoint
set signoff {}
set file [open $::env(GAP_SIGNOFF)]
set rows 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
  incr rows
  if {[scan [lindex $fields 4] %f slack] != 1} {
    error "unparsed slack row: $line"
  }
  set slack [expr {$slack * 1e3}]
  set end [lindex $fields 5]
  if {$slack < $limit && (![dict exists $signoff $end] || $slack < [dict get $signoff $end])} {
    dict set signoff $end $slack
  }
}
close $file
if {!$rows} {
  error "$::env(GAP_SIGNOFF) has no $side slack rows"
}

# the flow's slack at each of those endpoints
set gaps {}
set missing 0
foreach {end slack} $signoff {
  set pins [get_pins -quiet $end]
  if {![llength $pins]} {
    set pins [get_ports -quiet $end]
  }
  if {![llength $pins]} {
    incr missing
    continue
  }
  # one path for each path group that ends here; the least slack counts
  set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
  if {![llength $paths]} {
    incr missing
    continue
  }
  set flow [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  lappend gaps [list $end $slack $flow [expr {$slack - $flow}]]
}
if {![llength $gaps]} {
  error "no endpoint compared"
}

set gaps [lsort -real -index 3 $gaps]
set values [lmap gap $gaps {lindex $gap 3}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set report [open $::env(GAP_REPORT) w]
puts $report "sign-off minus flow, $side slack at $corner, [file tail $::env(GAP_SDC)], endpoints under $limit ps at sign-off"
puts $report [format "endpoints %d (%d not found in the layout)" [llength $gaps] $missing]
puts $report [format "least %.2f ps, mean %.2f ps, most %.2f ps" [lindex $values 0] $mean [lindex $values end]]
puts $report [format "%-64s %9s %9s %9s" endpoint sign-off flow gap]
foreach gap [lrange $gaps 0 9] {
  lassign $gap end slack flow difference
  puts $report [format "%-64s %9.2f %9.2f %9.2f" $end $slack $flow $difference]
}
close $report
puts [read [open $::env(GAP_REPORT)]]
