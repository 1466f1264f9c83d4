# ============================================================================
# power.tcl : standard-cell power of one level from window activity
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries at SS, every threshold voltage
# ----------------------------------------------------------------------------
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach kind [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $nldm/asap7sc7p5t_$kind
  }
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $macro
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and clock
# ----------------------------------------------------------------------------
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Each pair is an instance path, or - for the level itself, and its SPEF.
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The period is in the library's unit, ps.
create_clock -name core_clk -period $::env(POWER_PERIOD_PS) [get_ports core_clk]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope window $::env(POWER_SAIF)
report_power

# Every cell pin that the activity file lists must be annotated.
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set count_file [open $::env(POWER_PINS_FILE)]
set listed [string trim [read $count_file]]
close $count_file

# Groups: total, sequential, combinational, clock, macro; each internal,
# switching, leakage and total. Leakage is written for the cells alone.
set power [sta::design_power [sta::cmd_corner]]
set result [open $::env(POWER_RESULT) w]
puts -nonewline $result [format "%s annotated %d listed %d" $::env(POWER_NAME) $annotated $listed]
foreach group {total sequential combinational clock macro} offset {0 4 8 12 16} {
  puts -nonewline $result [format " %s %.6e" $group [lindex $power [expr {$offset + 3}]]]
}
puts $result [format " leakage %.6e" [expr {[lindex $power 2] - [lindex $power 18]}]]
close $result
