# ============================================================================
# global_route.tcl : top hook after global routing and its repair
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]
set reports  $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
# The flow's own repair here first rebuffers every net against the slew
# that switching neighbours could add over the tiles, which no limit asks
# for: it added 58,000 buffers and the route after it failed. The flow skips
# it, and only setup and hold are repaired, on the routes themselves.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# The first repair sizes and buffers against routes that its own hold
# buffers and the legalisation then move. On release 1.3's first layout a
# decision bit from tile 2 to its port register went from met to -42.6 ps
# that way, so setup is repaired once more on the routes as they now stand.
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# The route stops with an error where an edge overflows its tracks. Edges
# over the capacity that the layer adjustment leaves, with tracks still
# free, are counted from the report of the last incremental route.
set overflow 0
foreach name {congestion_post_repair_timing.rpt congestion_post_recover_power.rpt congestion.rpt} {
  if {[file exists $reports/$name]} {
    set handle [open $reports/$name]
    foreach line [split [read $handle] \n] {
      if {[string match "*violation type*" $line]} {
        incr overflow
      }
    }
    close $handle
    break
  }
}

report_clock_latency -scenes WC -digits 1 > $reports/5_grt_latency.rpt
report_clock_latency -scenes BC -digits 1 >> $reports/5_grt_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/5_grt_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/5_grt_hold.rpt

# The congestion picture is drawn from this DEF.
write_def $::env(RESULTS_DIR)/5_1_grt.def

set ::summary_stage  5_1_grt
set ::summary_extra  [dict create edges_over_adjusted_capacity $overflow]
source $flow_dir/stage_summary.tcl
