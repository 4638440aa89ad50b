source flow/setup.tcl
set ::clock_tree_built 1
open_stage $out/10_recover.odb

source flow/scenes.tcl

# Every row is filled with plain fillers of each threshold voltage in use, since a gap takes the implant
# of its neighbours. Decap cells placed after routing can break spacing to wires.
filler_placement [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose
drt::check_drc -output_file $out/11_finish_drc.rpt
save_stage 11_finish

# Every scene is timed on one extraction, since the kit has a single set of wire rules. The file is read
# once for each scene, because one read for all corners has left fast-corner hold a few ps off the
# sign-off figure.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_finish.spef
add_shift_scenes
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $out/11_finish.spef
}

set violations 0
if {[file exists $out/11_finish_drc.rpt]} {
  set report [open $out/11_finish_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
set summary [open $out/11_finish_summary.txt w]
puts $summary [timing_line extracted]
puts $summary "router violations after fill: $violations"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/11_finish_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/11_finish_hold.txt
report_design_area
puts [read [open $out/11_finish_summary.txt]]
