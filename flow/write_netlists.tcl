# ============================================================================
# write_netlists.tcl : routed netlist with and without physical cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set folder $::env(NETLIST_DIR)

read_db $::env(FINAL_DIR)/$design.odb

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------
# Fill, taps and decaps, as the flow leaves them out of its own netlist
set physical [find_physical_only_masters]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts [format "netlists: %-28s %8d" $master $count]
}
if {![dict size $counts]} {
  error "netlists: $design has no physical cell, so the two netlists would be equal"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_verilog $folder/${design}_physical.v
write_verilog -remove_cells $physical $folder/$design.v
