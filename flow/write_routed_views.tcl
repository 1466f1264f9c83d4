# ============================================================================
# write_routed_views.tcl : a routed level's LEF and one corner's timing view
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# view, and the cell named is the slow library's, so the view is timed from
# a copy of the constraints without those lines.
set source [open $::env(CONSTRAINTS_FILE)]
set copy   [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# ----------------------------------------------------------------------------
# Routed design at one corner
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $views/$design.odb
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/$design.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model $views/${design}_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

report_clock_latency -digits 1 > $views/${design}_$corner.latency.rpt

# ----------------------------------------------------------------------------
# Register clock arrival
# ----------------------------------------------------------------------------
# The top balances its register tree against the mean arrival at the tile's
# registers behind the clock pin, read here from the routed timing. Spare
# flops take no data and are left out.
set arrival_sum 0.0
set arrival_min 1e9
set arrival_max 0.0
set registers   0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set arrival_sum [expr {$arrival_sum + $arrival}]
  set arrival_min [expr {min($arrival_min, $arrival)}]
  set arrival_max [expr {max($arrival_max, $arrival)}]
  incr registers
}
if {$registers == 0} {
  error "views: no register clock pin in $design"
}
set insertion [open $views/${design}_$corner.insertion w]
puts $insertion [format "mean %.1f min %.1f max %.1f registers %d" \
  [expr {$arrival_sum / $registers}] $arrival_min $arrival_max $registers]
close $insertion
