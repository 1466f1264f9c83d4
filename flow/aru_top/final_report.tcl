# ============================================================================
# final_report.tcl : top hook on the extracted final layout
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]
set reports  $::env(REPORTS_DIR)

# The extracted parasitics serve both corners, since the kit has one set of
# rules.
read_spef -corner WC $::env(RESULTS_DIR)/6_final.spef
read_spef -corner BC $::env(RESULTS_DIR)/6_final.spef

set arrivals [open $reports/6_final_tile_clock.rpt w]
puts $arrivals [format "%-32s %10s %10s" pin "SS late" "FF early"]
foreach pin [concat [get_pins {g_tile*/core_clk}] [get_pins {*u_ram/clk}]] {
  puts $arrivals [format "%-32s %10.1f %10.1f" [get_full_name $pin] \
                    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $arrivals

report_clock_latency -scenes WC -digits 1 > $reports/6_final_latency.rpt
report_clock_latency -scenes BC -digits 1 >> $reports/6_final_latency.rpt
report_clock_skew -scenes WC -digits 1 >> $reports/6_final_latency.rpt
report_clock_skew -hold -scenes BC -digits 1 >> $reports/6_final_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
              > $reports/6_final_timing.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
              > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
              > $reports/6_final_electrical.rpt

set ::summary_stage 6_final
source $flow_dir/stage_summary.tcl
