# the flow's own synthesis script, with its inner stages written out to guide the equivalence search
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(EQUIV_STAGES) {*}$args
}
source tools/synth.tcl
