# ============================================================================
# global_place.tcl : top hook after global placement
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]

source $flow_dir/place_ports.tcl
source $::env(DESIGN_DIR)/scan_chains.tcl
