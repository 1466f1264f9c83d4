# ============================================================================
# report_place.tcl : placed timing and congestion estimate
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Timing at SS on placed wires
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} \
              -digits 1 -format full > $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
              > $reports/3_place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt

# The level names its own loop, from its decision registers through the
# choice back to them, in LOOP_REGISTERS.
set loop_slack {}
if {[info exists ::env(LOOP_REGISTERS)] && $::env(LOOP_REGISTERS) ne ""} {
  set loop [get_cells -quiet $::env(LOOP_REGISTERS)]
  if {[llength $loop]} {
    report_checks -path_delay max -from $loop -to $loop -group_path_count 5 \
                  -fields {slew cap fanout} -digits 1 > $reports/3_place_loop.rpt
    set paths [find_timing_paths -from $loop -to $loop -path_delay max]
    if {[llength $paths]} {
      set loop_slack [get_property [lindex $paths 0] slack]
    }
  }
}

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A trial global route of the placement, not kept, counts the gcells that
# would overflow.
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
set congested 0
if {[file exists $reports/3_place_congestion.rpt]} {
  set handle [open $reports/3_place_congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} { incr congested }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-18s %s"    design          $::env(DESIGN_NAME)]
puts $summary [format "%-18s %d"    cells           $cells]
puts $summary [format "%-18s %.1f"  slvt_pct        [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-18s %.1f"  utilization_pct [expr {100.0 * $area / $core_area}]]
puts $summary [format "%-18s %.1f"  wns_ps          [worst_slack -max]]
puts $summary [format "%-18s %.1f"  tns_ps          [total_negative_slack -max]]
if {$loop_slack ne {}} {
  puts $summary [format "%-18s %.1f"  loop_slack_ps   $loop_slack]
}
puts $summary [format "%-18s %d"    congested_gcells $congested]
close $summary

write_def $results/3_place.def
