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

# Skew between the levels: the tiles' registers lie the tile's own mean
# insertion behind their pins
set source [open $::env(TILE_INSERTION_FILE)]
regexp {^mean ([0-9.]+) } [gets $source] line tile_insertion
close $source
set pin_sum 0.0
set pins    [get_pins {g_tile*/core_clk}]
foreach pin $pins {
  set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
}
set register_sum 0.0
set registers    0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
    continue
  }
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr registers
}
set tile_side [expr {$pin_sum / [llength $pins] + $tile_insertion}]
set top_side  [expr {$register_sum / $registers}]
puts $arrivals ""
puts $arrivals [format "tile registers, mean at SS   %8.1f (pins %.1f + inside %.1f)" \
                  $tile_side [expr {$pin_sum / [llength $pins]}] $tile_insertion]
puts $arrivals [format "top registers, mean at SS    %8.1f (%d registers)" $top_side $registers]
puts $arrivals [format "top minus tile               %8.1f" [expr {$top_side - $tile_side}]]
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
