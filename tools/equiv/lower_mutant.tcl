yosys read_verilog -lib $::env(EQUIV_BOXES)
yosys read_verilog $::env(EQUIV_MUTANT)
yosys hierarchy -top $::env(EQUIV_TOP)

# registers reached from the mutant's gate
# The gate's input is cut off while the cone is traced, since constant folding would remove it. The
# registers that it reaches get new names, so that none is paired by name with the design's. The trace
# stops at the memories' read data too, since the memories are compared at their pins.
set moved_file $::env(EQUIV_GATES).moved
file delete -force $moved_file
set words [open $::env(EQUIV_MUTANT)]
set has_point [regexp {wire mutant_point;} [read $words]]
close $words
if {$has_point} {
  yosys proc -noopt
  yosys connect -unset mutant_point
  yosys flatten
  yosys opt_clean
  set stops {}
  foreach macro $::env(EQUIV_MACROS) {
    append stops ":-${macro}\[rd_out\]"
  }
  yosys select -set moved w:mutant_point %co*:-\$dff\[Q\]:-\$dlatch\[Q\]:-\$adff\[Q\]:-\$dffe\[Q\]:-\$adffe\[Q\]:-\$sdff\[Q\]:-\$aldff\[Q\]:-\$dffsr\[Q\]$stops \
    t:\$dff t:\$dlatch t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$aldff t:\$dffsr %u %u %u %u %u %u %u %i
  yosys select -write $moved_file @moved %co:+\[Q\] w:* %i
  yosys select -clear
  yosys cd $::env(EQUIV_TOP)
  set moved [open $moved_file]
  foreach line [split [read $moved] "\n"] {
    if {$line ne ""} {
      set wire [lindex [split $line /] end]
      yosys rename $wire ${wire}_moved
    }
  }
  close $moved
  yosys cd ..
  yosys connect -set mutant_point 1'1
}

yosys proc
yosys flatten
yosys techmap

# as in lower.tcl, an x becomes 0
yosys setundef -zero
yosys write_verilog -noattr -noexpr $::env(EQUIV_GATES)
