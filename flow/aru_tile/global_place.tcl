# ============================================================================
# global_place.tcl : tile hook after global placement
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]

source $flow_dir/place_ports.tcl
source $flow_dir/scan_stitch.tcl
