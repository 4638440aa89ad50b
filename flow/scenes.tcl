# Both corners in one session, so that every repair sees the fast corner's hold as well. The fast corner
# reads the FF twin of each slow library. The memories have a single view, which serves both.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
set fast_libraries {}
foreach library [get_libs *] {
  set file [get_property $library filename]
  if {[string match *_SS_* $file]} {
    read_liberty [string map {_SS_ _FF_} $file]
  } else {
    lappend fast_libraries [get_name $library]
  }
}
foreach library [get_libs *] {
  if {[get_name $library] ni $slow_libraries} {
    lappend fast_libraries [get_name $library]
  }
}

read_sdc -mode func $::env(SDC)
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_libraries

# The shift mode is only reported. Its hold checks on the crossings between clk and pclk, which carry no
# shift data, would otherwise be padded by some 250 ps and break functional setup on the same paths.
proc add_shift_scenes {} {
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene shift_slow -mode shift -liberty $::slow_libraries
  define_scene shift_fast -mode shift -liberty $::fast_libraries
  set_scene slow
}

proc timing_line {label} {
  set line [format "%-10s setup slow %7.1f  hold slow %7.1f fast %7.1f  tns %9.1f" $label \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
    [total_negative_slack -max -scene slow]]
  if {"shift_slow" in [lmap scene [get_scenes *] {get_name $scene}]} {
    append line [format "  shift hold slow %7.1f fast %7.1f" \
      [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]
  }
  return $line
}
