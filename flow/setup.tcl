set platform $::env(PLATFORM_DIR)
set out $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# technology, cells and memories
set flavours {R L SL}
set macros {fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# slow corner
foreach flavour $flavours {
  set lib $platform/lib/NLDM/asap7sc7p5t
  read_liberty ${lib}_AO_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty ${lib}_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
  read_liberty ${lib}_OA_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty ${lib}_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty ${lib}_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# plain flops are swapped for their scan twins, while synchronizers stay plain and off the chains
proc scan_twin {inst} {
  if {[regexp {sync_stage|mvi_reset_sync} [$inst getName]]} {
    return ""
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$flavour
}

# each stage opens the one before it, timed in the functional mode at the slow corner
proc open_stage {db} {
  global platform
  if {[string match *.odb $db]} {
    read_db $db
  } else {
    read_verilog $db
    link_design mvi
  }
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  # SLVT serves only the repairs from the clock tree on, where the tree's derated share of the period is known
  set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
  if {![info exists ::allow_slvt] || !$::allow_slvt} {
    lappend dont_use *_ASAP7_75t_SL
  }
  set_dont_use $dont_use
  if {[llength [[ord::get_db_block] getRows]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}
