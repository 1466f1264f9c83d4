# ============================================================================
# write_abstract.tcl : a level's LEF and one corner's timing view
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# view, and the cell named is the slow library's, so the view is timed from
# a copy of the constraints without those lines.
set source [open $::env(SDC_FILE)]
set copy   [open $::env(OBJECTS_DIR)/abstract_$::env(CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_sdc $::env(OBJECTS_DIR)/abstract_$::env(CORNER).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
if {$::env(CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
