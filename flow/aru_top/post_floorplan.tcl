# ============================================================================
# post_floorplan.tcl : scan swap and macro placement of the top
# ============================================================================

source $::env(DESIGN_DIR)/../scan_swap.tcl
source $::env(DESIGN_DIR)/macros.tcl
