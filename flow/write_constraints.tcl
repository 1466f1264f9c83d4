# ============================================================================
# write_constraints.tcl : one mode's constraints as timed on the layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)

read_db $::env(FINAL_DIR)/$design.odb
read_spef $::env(CONSTRAINTS_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival
# of the routed tree, which differs between corners, so each corner is read
# alone and its reference pins are written out.
set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(MODE_SDC_OUT)
