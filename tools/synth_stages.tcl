# The flow's own synthesis script, with its inner stages written as hints for
# the equivalence check. The stages leave the netlist as it is.
rename synthesize synthesize_netlist
proc synthesize {args} { synthesize_netlist {*}$args -stages $::env(STAGES_DIR) }
source $::env(SYNTH_SCRIPT)
