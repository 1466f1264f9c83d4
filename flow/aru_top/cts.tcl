# ============================================================================
# cts.tcl : top hook after the tree, SRAM clocks, balance, repair
# ============================================================================

set flow_dir [file dirname $::env(DESIGN_DIR)]
set reports  $::env(REPORTS_DIR)
set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]

proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]}
}

# The clock port behind a net, through buffers and, where asked, through
# clock gates
proc clock_source {net {through_gates 1}} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" && $through_gates} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# the tree has only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the tile's registers behind its clock pin, from the
# tile's routed views
set source [open $::env(TILE_INSERTION_FILE)]
if {![regexp {^mean ([0-9.]+) } [gets $source] line ::tile_insertion]} {
  error "cts: no mean arrival in $::env(TILE_INSERTION_FILE)"
}
close $source
puts [format "cts: tile registers %.1f ps behind the tile pin" $::tile_insertion]

proc mean_arrivals {} {
  set tile_sum 0.0
  set tiles    0
  foreach pin [get_pins {g_tile*/core_clk}] {
    set tile_sum [expr {$tile_sum + [get_property $pin arrival_max_rise]}]
    incr tiles
  }
  set register_sum 0.0
  set registers    0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[clock_source [$iterm getNet]] ne "core_clk"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr registers
  }
  list [expr {$tile_sum / $tiles + $::tile_insertion}] [expr {$register_sum / $registers}]
}

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes a buffer fed from the input of a leaf buffer of the core
# clock's register tree, so that it is clocked with the registers of that
# leaf. Only leaves ahead of every clock gate serve, since the SRAM's clock
# is never gated. The buffer stands in the gap of the SRAM pair, in front of
# the clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_trunk* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[register_clock $iterm]} {
      incr registers
    }
  }
  if {$registers && [clock_source [[$inst findITerm A] getNet] 0] eq "core_clk"} {
    set arrival [get_property [sta::db_to_sta_pin [$inst findITerm Y]] arrival_max_rise]
    lappend leaves [list {*}[centre_of $inst] $inst $arrival]
  }
}

# The nearest leaf clocked the SRAMs of the eastern pairs up to 50 ps after
# the top's registers at SS, and hold repair then put chains of delay
# buffers on the shared table write data ahead of its split to all 16
# SRAMs, which cost the far pairs their setup. Each SRAM therefore takes
# the leaf within SRAM_TAP_REACH whose registers are clocked nearest the
# mean of the top's registers, and the nearest leaf where none is in reach.
set tap_reach $::env(SRAM_TAP_REACH)
lassign [mean_arrivals] tile_side register_side

set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [centre_of $pin] pin_x pin_y
  set best {}
  set best_score {}
  foreach leaf $leaves {
    lassign $leaf x y leaf_inst arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance <= $tap_reach} {
      set score [expr {abs($arrival - $register_side)}]
    } else {
      set score [expr {1e6 + $distance}]
    }
    if {$best eq {} || $score < $best_score} {
      set best $leaf_inst
      set best_score $score
    }
  }
  if {$best eq {}} {
    error "cts: no leaf buffer of the core clock for [$inst getName]"
  }
  set lane   [regsub -all {[^0-9]+} [$inst getName] {}]
  set master [$db findMaster $::env(SRAM_CLOCK_CELL)]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$lane]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_$lane]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # In front of the pin, outside the halo, on the side that faces the gap
  set box    [$inst getBBox]
  set offset [expr {round(($::env(MACRO_KEEPOUT) + 1.0) * $dbu)}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers sram_clock_buffer_$lane
}

# The tree builder sized each leaf's driver for that leaf alone, and the
# SRAM buffers then load it with their pins and, where no leaf stands near
# a pair, up to 90 um of wire. A slow driver there made the leaf's own
# registers 50 ps late against the mean at SS, so it takes the SRAM clock
# cell.
set tap_master [$db findMaster $::env(SRAM_CLOCK_CELL)]
set upsized 0
foreach name $sram_buffers {
  foreach iterm [[[[$block findInst $name] findITerm A] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$driver isDoNotTouch] && [string match BUF* [[$driver getMaster] getName]]
        && [[$driver getMaster] getWidth] < [$tap_master getWidth]} {
      $driver swapMaster $tap_master
      incr upsized
    }
  }
}
puts "cts: $upsized drivers of SRAM clock taps sized up"

set_dont_touch [get_cells $sram_buffers]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree against the tiles
# ----------------------------------------------------------------------------
# The top's registers and SRAMs are to be clocked with the tiles' own
# registers, which lie the tile's mean insertion behind the tile pins. Where the two sides differ by more than the tolerance, buffers
# are put in front of the early side at the spine centre, one at a time:
# small ones before the register tree's root, and trunk buffers before the
# two halves of the H, whose long wires a small one would drive slowly.
set centre_net   [$block findNet clock_centre]
lassign [centre_of [$block findInst clock_trunk_centre]] centre_x centre_y
set delays {}
for {set step 0} {$step < 12} {incr step} {
  lassign [mean_arrivals] tile_side register_side
  set gap [expr {$tile_side - $register_side}]
  puts [format "clock balance: tile registers %.1f ps, top registers %.1f ps" $tile_side $register_side]
  if {abs($gap) < $::env(CLOCK_BALANCE_TOLERANCE)} {
    break
  }
  set loads {}
  foreach iterm [$centre_net getITerms] {
    set inst [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {($gap > 0) == ($inst eq "clock_trunk_registers" || [string match clock_delay_registers* $inst])} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  set side [expr {$gap > 0 ? "registers" : "tiles"}]
  set name clock_delay_${side}_$step
  set held [concat [get_cells -of_objects $loads] [get_nets clock_centre]]
  unset_dont_touch $held
  set master [expr {$gap > 0 ? $::env(CLOCK_DELAY_CELL) : $::env(CLOCK_TRUNK_CELL)}]
  set cell [insert_buffer -buffer_cell $master -load_pins $loads \
                          -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
                          -buffer_name $name -net_name clock_delayed_${side}_$step]
  set_dont_touch $held
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  lappend delays [get_full_name $cell]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts "clock balance: [llength $delays] delay buffers at the spine centre"

report_clock_latency -scenes WC -digits 1 > $reports/4_cts_latency_before_repair.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Legalization leaves a few ends inside the hold margin, which a pass of
# hold repair alone on the legal placement takes.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set arrivals [open $reports/4_cts_tile_clock.rpt w]
puts $arrivals [format "%-32s %10s %10s" pin "SS late" "FF early"]
foreach pin [concat [get_pins {g_tile*/core_clk}] [get_pins {*u_ram/clk}]] {
  puts $arrivals [format "%-32s %10.1f %10.1f" [get_full_name $pin] \
                    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
lassign [mean_arrivals] tile_side register_side
puts $arrivals [format "\nmean, tile registers %.1f ps, top registers %.1f ps (SS late)" $tile_side $register_side]
close $arrivals

report_clock_latency -scenes WC -digits 1 > $reports/4_cts_latency.rpt
report_clock_latency -scenes BC -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -scenes WC -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -hold -scenes BC -digits 1 >> $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
              > $reports/4_cts_hold.rpt

set ::summary_stage 4_cts
source $flow_dir/stage_summary.tcl
