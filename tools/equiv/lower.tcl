yosys read_verilog -icells $::env(EQUIV_WORDS)
yosys techmap

# an x becomes 0, and the lower job proves that no x of the reference reaches a register or an output
yosys setundef -zero
yosys write_verilog -noattr -noexpr $::env(EQUIV_GATES)
