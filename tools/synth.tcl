# gatesyn script; inputs come from the environment set by tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner, RVT first so that it sets the units, memories last
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# SLVT is kept for closure, DFFHQx4 and DFFLQx4 have no scan twin, scan flops come from the layout, and the
# fractional drive strengths have poor pin access in the router
set_dont_use {*SLVT* DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# for the size report by unit, modules stay as groups of cells, with logic optimized across their borders
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers keep the names and values of the RTL, so sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
