# ============================================================================
# detail_route.tcl : top hook after detailed routing
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]

# The router writes the violations that it leaves, one entry each. Timing
# waits for the extraction of the final stage, which must not run here: it
# would drop the router's patches before the database is written.
set violations 0
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $handle

set ::summary_stage  5_2_route
set ::summary_timing 0
set ::summary_extra  [dict create router_violations $violations]
source $flow_dir/stage_summary.tcl
