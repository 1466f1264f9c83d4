# ============================================================================
# stage_summary.tcl : figures of one layout stage for the run table
# ============================================================================

# The caller names the stage in ::summary_stage and may add lines of its own
# (overflow, router violations) in the dict ::summary_extra. Timing is taken
# on whatever parasitics the session holds, and left out where
# ::summary_timing is 0.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells   0
set slvt    0
set buffers 0
set area    0.0
set placed  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set placed [expr {$placed + $size}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $::env(REPORTS_DIR)/${::summary_stage}_summary.rpt w]
puts $summary [format "%-22s %s"   stage            $::summary_stage]
puts $summary [format "%-22s %d"   cells            $cells]
puts $summary [format "%-22s %d"   buffers          $buffers]
puts $summary [format "%-22s %.1f" slvt_pct         [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-22s %.1f" cell_area_um2    $area]
puts $summary [format "%-22s %.1f" utilization_pct  [expr {100.0 * $area / $core_area}]]
foreach scene [lmap item [sta::scenes] { $item name }] {
  if {[info exists ::summary_timing] && !$::summary_timing} {
    break
  }
  puts $summary [format "%-22s %.1f" setup_wns_ps_$scene [worst_slack -max -scene $scene]]
  puts $summary [format "%-22s %.1f" setup_tns_ps_$scene [total_negative_slack -max -scene $scene]]
  puts $summary [format "%-22s %.1f" hold_wns_ps_$scene  [worst_slack -min -scene $scene]]
  puts $summary [format "%-22s %.1f" hold_tns_ps_$scene  [total_negative_slack -min -scene $scene]]
}
if {[info exists ::summary_extra]} {
  dict for {name value} $::summary_extra {
    puts $summary [format "%-22s %s" $name $value]
  }
}
close $summary

puts "summary: $::env(REPORTS_DIR)/${::summary_stage}_summary.rpt"
