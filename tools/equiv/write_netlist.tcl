set_thread_count $::env(EQUIV_THREADS)
read_db $::env(EQUIV_ODB)

# physical cells carry no logic and have no liberty function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)

# the copy for the check lacks the scan outputs, which the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_CHECKED)
