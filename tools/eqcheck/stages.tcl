# ============================================================================
# stages.tcl : the flow's synthesis again, with its inner stages
# ============================================================================
#
# EQCHECK_STAGES=DIR gatesyn tools/eqcheck/stages.tcl ARGUMENTS OF tools/synth.tcl

# The stages guide the checker and leave the netlist as it was, so this run
# gives the flow's netlist byte for byte when its inputs are the same.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(EQCHECK_STAGES) {*}$args
}

source tools/synth.tcl
