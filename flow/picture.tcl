set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, with the supply layers named
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(PICTURE_LAYERS)}]]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
lappend options -display_option {Misc/Instances/Names false}
if {$::env(PICTURE_HEATMAP) ne ""} {
  set_routing_layers -signal M2-M7
  lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
