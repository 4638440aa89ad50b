source flow/setup.tcl
set ::clock_tree_built 1
open_stage $out/11_finish.odb
set faults $::env(GATE_OUT)
file mkdir $faults
set block [ord::get_db_block]

# one net unrouted
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL" &&
      [llength [$candidate getITerms]] >= 2} {
    set net $candidate
    break
  }
}
odb::dbWire_destroy [$net getWire]
puts "unrouted: [$net getName]"

# one supply pin open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "supply open: [$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    break
  }
}

# one macro pushed out of the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    puts "macro moved: [$inst getName]"
    break
  }
}

# one output port with no output delay
set port [odb::dbBTerm_create $net gate_fault_out]
$port setIoType OUTPUT
puts "new port: gate_fault_out on [$net getName]"

write_db $faults/faulted.odb

set file [open $faults/faulted.sdc w]
puts $file {set_output_delay 700 -clock clk [get_ports {res_valid[0]}]}
puts $file {set_output_delay -min -700 -clock clk [get_ports {res_valid[1]}]}
puts $file {set_false_path -to [get_pins nosuch_instance/D]}
close $file

set file [open $faults/drc.rpt w]
puts $file "violation type: Short"
puts $file "  srcs: net1 net2"
puts $file "  bbox = ( 10, 10 ) - ( 11, 11 ) on Layer M2"
close $file

set file [open $faults/pending w]
puts $file "mvi:slack            a listed miss, for the gate's own test"
close $file
