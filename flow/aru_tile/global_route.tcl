# ============================================================================
# global_route.tcl : tile hook after global routing and its repair
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]
set reports  $::env(REPORTS_DIR)

# The route stops with an error where it overflows, so a stage that gets
# here has none. The count of the report's entries is kept as a check.
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set handle [open $::global_route_congestion_report]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr overflow
    }
  }
  close $handle
}

report_clock_latency -scenes WC -digits 1 > $reports/5_grt_latency.rpt
report_clock_latency -scenes BC -digits 1 >> $reports/5_grt_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/5_grt_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/5_grt_hold.rpt

set ::summary_stage  5_1_grt
set ::summary_extra  [dict create congested_gcells $overflow]
source $flow_dir/stage_summary.tcl
