# ============================================================================
# post_floorplan.tcl : scan swap, macros and MBIST copies of the top
# ============================================================================

source $::env(DESIGN_DIR)/../scan_swap.tcl
source $::env(DESIGN_DIR)/macros.tcl
source $::env(DESIGN_DIR)/mbist_copies.tcl
