# ============================================================================
# power_instances.tcl : power of every leaf cell from window activity
# ============================================================================

# The check's own script reads the libraries, netlists, parasitics and
# activity, so both see exactly the same design.
source [file join [file dirname [info script]] power.tcl]

# ----------------------------------------------------------------------------
# Leaf cells
# ----------------------------------------------------------------------------
# One line a cell: name, library cell, internal, switching and leakage in W.
# The tool charges the switching power of a net to the cell that drives it.
set corner [sta::cmd_corner]
set dump [open $::env(POWER_INSTANCES) w]
set count 0
foreach instance [sta::network_leaf_instances] {
  lassign [sta::instance_power $instance $corner] internal switching leakage
  puts $dump [format "%s %s %.6e %.6e %.6e" [get_full_name $instance] [get_property $instance ref_name] \
                $internal $switching $leakage]
  incr count
}
close $dump
puts "power_instances: $count leaf cells written to $::env(POWER_INSTANCES)"
