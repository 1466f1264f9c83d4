# ============================================================================
# cts.tcl : tile hook after the clock tree, repair on the built tree
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]
set reports  $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# the tree has only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -scenes WC -digits 1 > $reports/4_cts_latency_before_repair.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Legalization leaves a few ends inside the hold margin, which a pass of
# hold repair alone on the legal placement takes.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_latency -scenes WC -digits 1 > $reports/4_cts_latency.rpt
report_clock_latency -scenes BC -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -scenes WC -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -hold -scenes BC -digits 1 >> $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/4_cts_hold.rpt

set ::summary_stage 4_cts
source $flow_dir/stage_summary.tcl
