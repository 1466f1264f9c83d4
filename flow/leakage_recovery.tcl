# ============================================================================
# leakage_recovery.tcl : threshold-voltage swap on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set flow_dir [file dirname $::env(DESIGN_DIR)]
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set started  [clock seconds]

# ----------------------------------------------------------------------------
# Routed design on extracted wires
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_leakage.spef

# The constraints are read on the extracted wires, so that the port budgets
# take the same reference register as sign-off does. The wires are read
# again after them, because a load set later is timed wrongly until then.
read_spef -corner WC $::env(OBJECTS_DIR)/5_4_leakage.spef
read_spef -corner BC $::env(OBJECTS_DIR)/5_4_leakage.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner WC $::env(OBJECTS_DIR)/5_4_leakage.spef
read_spef -corner BC $::env(OBJECTS_DIR)/5_4_leakage.spef

# ----------------------------------------------------------------------------
# Figures before and after
# ----------------------------------------------------------------------------
proc vt_of {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
    return $vt
  }
  return ""
}

proc figures {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master isBlock]} {
      continue
    }
    set vt [vt_of [$master getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set power [sta::design_power [sta::find_corner WC]]
  dict create \
    leakage_mw    [expr {1e3 * [lindex $power 2]}] \
    setup_wns_ps  [worst_slack -max -scene WC] \
    setup_tns_ps  [total_negative_slack -max -scene WC] \
    hold_wns_ps   [worst_slack -min -scene BC] \
    hold_tns_ps   [total_negative_slack -min -scene BC] \
    slvt_cells    [dict get $counts SL] \
    lvt_cells     [dict get $counts L] \
    rvt_cells     [dict get $counts R] \
    slvt_pct      [expr {100.0 * [dict get $counts SL] / $cells}] \
    slew_faults   [sta::max_slew_violation_count] \
    cap_faults    [sta::max_capacitance_violation_count]
}

set before [figures]
with_output_to_variable power_before { report_power -corner WC }

# ----------------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------------
# A swap must leave every path through the cell this far above the present
# worst slack, which covers the gap between this extraction and sign-off's.
# An end that already lies below the threshold may lose no more than the
# tolerance (ps), the resolution of the reports.
set setup_floor [expr {max([dict get $before setup_wns_ps], 0.0) + $::env(LEAKAGE_SETUP_MARGIN)}]
set hold_floor  [expr {max([dict get $before hold_wns_ps], 0.0) + $::env(LEAKAGE_HOLD_MARGIN)}]
set tolerance   0.1

proc pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc cell_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set worst [expr {min($worst, [pin_slack $pin $kind])}]
  }
  return $worst
}

# Slack and pin of each end below the floor
proc ends_below {delay floor} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max $floor \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set name  [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $name] || [lindex [dict get $found $name] 0] > $slack} {
      dict set found $name [list $slack [$end pin]]
    }
  }
  return $found
}

# Instances on the nets of every cell along the worst path to an end. A
# swapped load changes a net's delay, and a swapped driver of a side input
# changes the slew that a cell on the path passes on.
proc near_path {delay end} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -to $end -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set sides $pin
      if {![get_property $pin is_port]} {
        set sides [get_pins -quiet -of_objects [$pin instance]]
      }
      foreach side $sides {
        foreach net [get_nets -quiet -of_objects $side] {
          foreach other [get_pins -quiet -of_objects $net] {
            dict set cells [get_full_name [$other instance]] 1
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

set setup_ends [ends_below max $setup_floor]
set hold_ends  [ends_below min $hold_floor]

# Pins over a slew or capacitance limit, with their slack. A swap may add
# none and may make none of them worse, because a driver moved to a higher
# threshold voltage drives its net more slowly and may have a lower limit.
source $flow_dir/limit_faults.tcl

# Instances on the net of a pin, and the drivers of its driver's inputs,
# whose slew the driver passes on
proc near_pin {name} {
  set cells [dict create]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_port]} {
        continue
      }
      set inst [$other instance]
      dict set cells [get_full_name $inst] 1
      if {[get_property $other direction] ne "output"} {
        continue
      }
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        foreach upstream [get_nets -quiet -of_objects $input] {
          foreach source [get_pins -quiet -of_objects $upstream -filter "direction == output"] {
            if {![get_property $source is_port]} {
              dict set cells [get_full_name [$source instance]] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

set limit_baseline [limit_faults]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Clock buffers, inverters and gates, the flops and every other cell with a
# pin on a clock net keep their threshold voltage. A swap there would move
# the clock arrival at the registers, which the tree was balanced for and
# the top's tree was balanced against, and would shift the skew that hold
# repair and the port budgets rest on.
set lib_cells [dict create]
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  if {![dict exists $lib_cells [get_name $lib_cell]]} {
    dict set lib_cells [get_name $lib_cell] $lib_cell
  }
}

set candidates {}
set clock_cells 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[vt_of $cell] ni {SL L} || [string match ICG* $cell]} {
    continue
  }
  set pins [get_pins -of_objects $inst]
  if {![llength $pins]} {
    continue
  }
  if {1 in [lmap pin $pins { sta::is_clock $pin }]} {
    incr clock_cells
    continue
  }
  lappend candidates $inst
}

# ----------------------------------------------------------------------------
# Swaps in batches
# ----------------------------------------------------------------------------
proc swap {inst cell} {
  replace_cell $inst [dict get $::lib_cells $cell]
}

# Ends that fell below a threshold, or lost more than the tolerance below
# it, each with the instances near its worst path, and pins that went over
# a limit or further over it, each with the instances near the pin
proc regressions {} {
  set lost {}
  dict for {key slack} [limit_faults] {
    if {![dict exists $::limit_baseline $key] || $slack < [dict get $::limit_baseline $key] - $::tolerance} {
      set near [near_pin [lindex $key 1]]
      lappend lost $near
      set swaps {}
      foreach name $near {
        if {[dict exists $::swapped $name]} {
          lassign [dict get $::swapped $name] inst cell
          lappend swaps "$name $cell -> [get_property $inst ref_name]"
        }
      }
      puts $::limits_log [format "%-6d %-6s %-44s %9.1f  %s" $::batches {*}$key $slack [join $swaps ", "]]
    }
  }
  foreach {delay floor baseline} [list max $::setup_floor $::setup_ends min $::hold_floor $::hold_ends] {
    set regressed {}
    dict for {name entry} [ends_below $delay $floor] {
      lassign $entry slack pin
      set limit $floor
      if {[dict exists $baseline $name]} {
        set limit [expr {min($floor, [lindex [dict get $baseline $name] 0])}]
      }
      if {$slack < $limit - $::tolerance} {
        lappend regressed $pin
      }
    }
    foreach name $regressed {
      lappend lost [near_path $delay $name]
    }
  }
  return $lost
}

set kept    0
set refused 0
set batches 0
set log [open $reports/5_4_leakage_batches.rpt w]
set limits_log [open $reports/5_4_leakage_limits.rpt w]
puts $limits_log "Pins over a limit before the swaps (kind, pin, slack in ps or fF)"
dict for {key slack} $limit_baseline {
  puts $limits_log [format "%-10s %-44s %9.1f" {*}$key $slack]
}
puts $limits_log "\nSwaps undone for a limit (batch, kind, pin, slack, swapped cells near it)"
puts $log [format "%-6s %-6s %8s %8s %8s %8s %10s" pass batch tried kept "own" "ends" "slack from"]

# SLVT and LVT cells try RVT first, in batches that shrink from pass to
# pass, because cells that share a path are refused together and may pass
# apart. The SLVT cells that RVT refuses then try LVT in the same way.
set large  $::env(LEAKAGE_BATCH)
set passes [list {SL R L R} $large {SL R L R} [expr {$large / 5}] {SL R L R} [expr {$large / 25}] \
                 {SL L}     $large {SL L}     [expr {$large / 5}] {SL L}     [expr {$large / 25}]]
set pass 0
foreach {targets size} $passes {
  incr pass
  set queue {}
  foreach inst $candidates {
    set cell [get_property $inst ref_name]
    set vt   [vt_of $cell]
    if {![dict exists $targets $vt]} {
      continue
    }
    set target [regsub {_(SL|L)$} $cell _[dict get $targets $vt]]
    set slack  [cell_slack $inst slack_max]
    if {[dict exists $lib_cells $target] && $slack >= $setup_floor} {
      lappend queue [list $inst $cell $target $slack]
    }
  }
  set queue [lsort -real -decreasing -index 3 $queue]

  for {set first 0} {$first < [llength $queue]} {incr first $size} {
    set batch [lrange $queue $first [expr {$first + $size - 1}]]
    incr batches
    set swapped [dict create]
    foreach entry $batch {
      lassign $entry inst cell target
      swap $inst $target
      dict set swapped [get_full_name $inst] [list $inst $cell]
    }

    # Cells whose own paths fell below a threshold
    set own 0
    for {set round 0} {$round < 4} {incr round} {
      set failed {}
      dict for {name entry} $swapped {
        set inst [lindex $entry 0]
        if {[cell_slack $inst slack_max] < $setup_floor || [cell_slack $inst slack_min] < $hold_floor} {
          lappend failed $name
        }
      }
      foreach name $failed {
        lassign [dict get $swapped $name] inst cell
        swap $inst $cell
        dict unset swapped $name
        incr own
      }
      if {![llength $failed]} {
        break
      }
    }

    # Cells near the paths of ends that went below a threshold. A slew can
    # also reach a path through several cells of a side input, so where no
    # swapped cell stands near it the later half of the batch is undone.
    set ends 0
    while {[llength [set lost [regressions]]]} {
      if {![dict size $swapped]} {
        error "leakage: batch $batches left ends below the thresholds after undoing it"
      }
      set near {}
      foreach cells $lost {
        foreach name $cells {
          if {[dict exists $swapped $name]} {
            lappend near $name
          }
        }
      }
      if {![llength $near]} {
        set names [dict keys $swapped]
        set near  [lrange $names [expr {[llength $names] / 2}] end]
      }
      foreach name [lsort -unique $near] {
        lassign [dict get $swapped $name] inst cell
        swap $inst $cell
        dict unset swapped $name
        incr ends
      }
    }

    incr kept    [dict size $swapped]
    incr refused [expr {$own + $ends}]
    puts $log [format "%-6d %-6d %8d %8d %8d %8d %10.1f" $pass $batches [llength $batch] \
                 [dict size $swapped] $own $ends [lindex $batch 0 3]]
  }
}
close $log
close $limits_log

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set after [figures]
with_output_to_variable power_after { report_power -corner WC }

dict for {key slack} [limit_faults] {
  if {![dict exists $limit_baseline $key] || $slack < [dict get $limit_baseline $key] - $tolerance} {
    error "leakage: the swaps put $key [format %.1f $slack] over its limit"
  }
}
if {[dict get $after setup_wns_ps] < min($setup_floor, [dict get $before setup_wns_ps]) - $tolerance ||
    [dict get $after hold_wns_ps] < min($hold_floor, [dict get $before hold_wns_ps]) - $tolerance} {
  error "leakage: the swaps lost slack"
}

write_db $results/5_4_leakage.odb

set minutes [expr {([clock seconds] - $started) / 60.0}]
set report [open $reports/5_4_leakage.rpt w]
puts $report [format "%-22s %12s %12s" figure before after]
foreach key [dict keys $before] {
  puts $report [format "%-22s %12.3f %12.3f" $key [dict get $before $key] [dict get $after $key]]
}
puts $report [format "%-22s %12.1f" setup_threshold_ps $setup_floor]
puts $report [format "%-22s %12.1f" hold_threshold_ps $hold_floor]
puts $report [format "%-22s %12d" candidates [llength $candidates]]
puts $report [format "%-22s %12d" clock_cells_kept $clock_cells]
puts $report [format "%-22s %12d" swaps_kept $kept]
puts $report [format "%-22s %12d" swaps_undone $refused]
puts $report [format "%-22s %12d" batches $batches]
puts $report [format "%-22s %12.1f" run_time_min $minutes]
puts $report "\nPower at SS before the swaps\n$power_before"
puts $report "Power at SS after the swaps\n$power_after"
close $report

set ::summary_stage 5_4_leakage
source $flow_dir/stage_summary.tcl
