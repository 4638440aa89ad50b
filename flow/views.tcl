set platform $::env(PLATFORM_DIR)
set out $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set views $out/12_views
set_thread_count $::env(LAYOUT_THREADS)
file mkdir $views

# One corner a session. With both loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the next level up.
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
read_db $out/$::env(FINAL_STAGE).odb

# The timing model would count the SDC's port driver into every arc (about 25 ps), so the views are
# written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC)]
set copy [open $views/mvi_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/mvi_views.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mvi_$corner.spef
read_spef $views/mvi_$corner.spef
write_timing_model -library_name mvi_$corner $views/mvi_$corner.lib

# corner-free views, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mvi.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mvi.v
  write_sdc $views/mvi_func.sdc

  # the shift mode's constraints, written the same way
  read_sdc -mode shift $::env(SDC_SHIFT)
  write_sdc -mode shift $views/mvi_shift.sdc
}
