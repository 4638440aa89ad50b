source flow/setup.tcl
open_stage $out/5_pdn.odb

# each chain flop becomes its scan twin under the same name, with D, CLK and QN on their nets. the twin
# has two more pins, which swapMaster refuses, so the flop is built anew
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "flops swapped to scan flops: $swapped"

save_stage 6_scan
