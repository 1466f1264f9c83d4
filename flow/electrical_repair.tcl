# ============================================================================
# electrical_repair.tcl : slew and load repair on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set flow_dir [file dirname $::env(DESIGN_DIR)]
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set started  [clock seconds]

source $flow_dir/limit_faults.tcl

# ----------------------------------------------------------------------------
# Routed design on extracted wires
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_4_leakage.odb

proc extract_and_time {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef -corner WC $::env(OBJECTS_DIR)/$name.spef
  read_spef -corner BC $::env(OBJECTS_DIR)/$name.spef
}

# The constraints are read on the extracted wires, and the wires again
# after them, as in the leakage stage.
extract_and_time 5_5_before
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner WC $::env(OBJECTS_DIR)/5_5_before.spef
read_spef -corner BC $::env(OBJECTS_DIR)/5_5_before.spef

set setup_before [worst_slack -max -scene WC]
set hold_before  [worst_slack -min -scene BC]
set faults       [limit_faults]
set faults_found [dict size $faults]

set report [open $reports/5_5_electrical.rpt w]
puts $report "Pins over a limit on the routed layout (kind, pin, slack in ps or fF)"
dict for {key slack} $faults {
  puts $report [format "%-6s %-44s %9.1f" {*}$key $slack]
}

# ----------------------------------------------------------------------------
# Drivers of the faulty nets
# ----------------------------------------------------------------------------
proc driver_of {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "electrical: $name is a port; its net has no cell driver to repair"
  }
  set net [get_nets -of_objects $pin]
  foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $source is_port]} {
      return $source
    }
  }
  error "electrical: no cell drives the net of $name"
}

proc location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "electrical: [get_full_name $pin] has no shape"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ----------------------------------------------------------------------------
# Faster threshold voltage for each driver
# ----------------------------------------------------------------------------
# A driver of the same size on a lower threshold voltage has the same
# footprint and pins, so its swap needs no new placement or routing.
set swaps 0
dict for {key slack} $faults {
  set driver [driver_of [lindex $key 1]]
  set inst   [$driver instance]
  set cell   [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt]} {
    replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
    puts $report "swap   [get_full_name $inst] $cell -> ${stem}SL"
    incr swaps
  }
}

# ----------------------------------------------------------------------------
# Buffers half way along the nets still over a limit
# ----------------------------------------------------------------------------
# The new buffer takes the loads of the far half of the net, measured from
# the driver to the farthest faulty pin, and stands at its middle. That cuts
# the wire behind each driver to about half, and its delay to a quarter.
set faults  [limit_faults]
set buffers {}
set touched {}
set nets    [dict create]
dict for {key slack} $faults {
  set driver [driver_of [lindex $key 1]]
  set net    [get_nets -of_objects $driver]
  dict lappend nets [get_full_name $net] [lindex $key 1]
}

if {[dict size $nets]} {
  remove_fillers
  global_route -start_incremental
}

dict for {net_name pins} $nets {
  set net    [get_nets $net_name]
  set driver [driver_of [lindex $pins 0]]
  set start  [location $driver]
  set reach  0.0
  foreach name $pins {
    set reach [expr {max($reach, [distance $start [location [get_pins $name]]])}]
  }
  set loads {}
  set far   {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set place [location $load]
    if {[distance $start $place] >= $reach / 2.0} {
      lappend loads $load
      lappend far   $place
    }
  }
  set x [expr {([lindex $start 0] + [tcl::mathop::+ {*}[lmap place $far { lindex $place 0 }]] / [llength $far]) / 2.0}]
  set y [expr {([lindex $start 1] + [tcl::mathop::+ {*}[lmap place $far { lindex $place 1 }]] / [llength $far]) / 2.0}]
  set buffer [insert_buffer -buffer_cell $::env(ELECTRICAL_BUFFER) -load_pins $loads \
                -location [list $x $y] -buffer_name eco_limit -net_name eco_limit]
  lappend buffers [get_full_name $buffer]
  lappend touched $net_name
  puts $report [format "buffer %-20s on %-32s %2d loads, %6.1f um reach, at %.2f %.2f" \
                  [get_full_name $buffer] $net_name [llength $loads] $reach $x $y]
}

# ----------------------------------------------------------------------------
# Placement and routing of the new buffers
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only the new buffers move into legal
# sites. The wires of each split net are routed again.
if {[llength $buffers]} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set block [ord::get_db_block]
  foreach buffer $buffers {
    foreach iterm [[$block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_5_electrical_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

write_db $results/5_5_electrical.odb

# ----------------------------------------------------------------------------
# Result on the wires extracted again
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $reports/5_5_electrical_drc.rpt]} {
  set handle [open $reports/5_5_electrical_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}

if {[llength $buffers]} {
  extract_and_time 5_5_after
}
set left [limit_faults]

puts $report ""
puts $report [format "%-22s %12s %12s" figure before after]
puts $report [format "%-22s %12.1f %12.1f" setup_wns_ps $setup_before [worst_slack -max -scene WC]]
puts $report [format "%-22s %12.1f %12.1f" hold_wns_ps $hold_before [worst_slack -min -scene BC]]
puts $report [format "%-22s %12d %12d" limit_faults $faults_found [dict size $left]]
puts $report [format "%-22s %12d" driver_swaps $swaps]
puts $report [format "%-22s %12d" buffers [llength $buffers]]
puts $report [format "%-22s %12d" router_violations $violations]
puts $report [format "%-22s %12.1f" run_time_min [expr {([clock seconds] - $started) / 60.0}]]
close $report

if {[dict size $left] || $violations} {
  error "electrical: [dict size $left] pins over a limit and $violations router violations left"
}
if {[worst_slack -max -scene WC] < min(0.0, $setup_before) || [worst_slack -min -scene BC] < min(0.0, $hold_before)} {
  error "electrical: the repair lost slack below zero"
}

set ::summary_stage 5_5_electrical
set ::summary_extra [dict create router_violations $violations]
source $flow_dir/stage_summary.tcl
