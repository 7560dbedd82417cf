# The flow's own synthesis script, run again with the inner stages written for eqcheck. The stages
# guide the proof and leave the netlist as the flow's.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(SYNTH_STAGES) {*}$args
}
source tools/synth.tcl
