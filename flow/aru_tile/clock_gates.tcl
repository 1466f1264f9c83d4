# ============================================================================
# clock_gates.tcl : tile hook before the clock tree, buffers behind gates
# ============================================================================

# The tree builder leaves a gate with ten registers or fewer to drive them
# itself, and sign-off wants a built tree at every register. Each such gate
# gets one buffer here, among its registers, so that the builder balances
# the rest of the tree against it.
set block    [ord::get_db_block]
set buffered 0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net   [[$inst findITerm GCLK] getNet]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $sinks] == 0 || [llength $sinks] > 10} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set x   [expr {double($sum_x) / [llength $sinks] / $dbu}]
  set y   [expr {double($sum_y) / [llength $sinks] / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
                -buffer_name gate_leaf -net_name gate_leaf
  incr buffered
}

puts "clock gates: $buffered small branches get a buffer of their own"
