source flow/setup.tcl
set ::clock_tree_built 1
open_stage $out/10_detail_route.odb

# fast corner beside the slow one, the memories' single view in both
set slow_libraries [get_libs *]
set fast_libraries {}
foreach library $slow_libraries {
  set file [get_property $library filename]
  if {[string match *_SS_* $file]} {
    read_liberty [string map {_SS_ _FF_} $file]
  } else {
    lappend fast_libraries [get_name $library]
  }
}
set slow_libraries [lmap library $slow_libraries {get_name $library}]
foreach library [get_libs *] {
  if {[get_name $library] ni $slow_libraries} {
    lappend fast_libraries [get_name $library]
  }
}
define_scene slow -mode default -liberty $slow_libraries
define_scene fast -mode default -liberty $fast_libraries

# Every row is filled with plain fillers of each threshold voltage in use, since a gap takes the implant
# of its neighbours. Decap cells placed after routing can break spacing to wires.
filler_placement [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose
drt::check_drc -output_file $out/11_finish_drc.rpt
save_stage 11_finish

# Both corners are timed on one extraction, since the kit has a single set of wire rules. The file is
# read once for each corner, because one read for all corners has left fast-corner hold a few ps off
# the sign-off figure.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_finish.spef
read_spef -corner slow $out/11_finish.spef
read_spef -corner fast $out/11_finish.spef

set violations 0
if {[file exists $out/11_finish_drc.rpt]} {
  set report [open $out/11_finish_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
set summary [open $out/11_finish_summary.txt w]
puts $summary [format "setup slow %7.1f fast %7.1f  hold slow %7.1f fast %7.1f  tns slow %9.1f" \
  [worst_slack -max -scene slow] [worst_slack -max -scene fast] [worst_slack -min -scene slow] \
  [worst_slack -min -scene fast] [total_negative_slack -max -scene slow]]
puts $summary "router violations after fill: $violations"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/11_finish_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $out/11_finish_hold.txt
report_design_area
puts [read [open $out/11_finish_summary.txt]]
