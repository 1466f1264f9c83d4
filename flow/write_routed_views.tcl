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
