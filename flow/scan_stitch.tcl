# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [expr {double([[[lindex [$block getRows] 0] getSite] getHeight])}]

proc port_bits {block name} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops and pins
# ----------------------------------------------------------------------------
set inputs  [port_bits $block scan_in]
set outputs [port_bits $block scan_out]
set chains  [llength $inputs]
if {$chains == 0 || [llength $outputs] != $chains} {
  error "scan stitch: $chains scan inputs against [llength $outputs] scan outputs"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
if {[llength $flops] < $chains} {
  error "scan stitch: [llength $flops] scan flops for $chains chains"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain takes one column of the tile, west to east, with an equal share
# of the flops. It runs south through the west half of its column and back
# north through the east half, in bands of ten rows taken alternately west to
# east and east to west, so both of its ends lie near the pin edge.
set band   [expr {10 * $row}]
set order  {}
set by_x   [lsort -integer -index 0 $flops]
set total  [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first  [expr {$chain * $total / $chains}]
  set last   [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $by_x $first $last]
  set middle [expr {[llength $column] / 2}]
  set halves [list [lrange $column 0 [expr {$middle - 1}]] [lrange $column $middle end]]

  set sequence {}
  foreach half $halves direction {south north} {
    set bands [dict create]
    foreach flop $half {
      dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set sorted [lsort -integer -index 0 [dict get $bands $key]]
      if {!$eastward} {
        set sorted [lreverse $sorted]
      }
      lappend sequence {*}$sorted
      set eastward [expr {!$eastward}]
    }
  }
  lappend order $sequence
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each scan port gets a buffer of its own beside its pin, as every other
# port has. The tie cell that held a scan output low in the RTL goes.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc place_at_pin {inst bterm block} {
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y    [expr {min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [[$inst getMaster] getHeight])}]
  set x    [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-8s %-12s %s" chain flops wire_um "first / last"]
set listing {}
set total_wire 0.0

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_bterm  [lindex $inputs $chain]
  set out_bterm [lindex $outputs $chain]

  set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
  set in_net    [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  [$in_buffer findITerm Y] connect $in_net
  place_at_pin $in_buffer $in_bterm $block

  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$out_buffer findITerm Y] connect $out_net
  place_at_pin $out_buffer $out_bterm $block

  set previous $in_net
  set wire     0.0
  set last_xy  [centre $in_buffer]
  set position 0
  foreach flop [lindex $order $chain] {
    lassign $flop x y inst
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + (abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])) / double($dbu)}]
    set last_xy [list $x $y]
    lappend listing [format "%-6d %-6d %s" $chain $position [$inst getName]]
    incr position
  }
  [$out_buffer findITerm A] connect $previous
  set out_xy [centre $out_buffer]
  set wire [expr {$wire + (abs([lindex $out_xy 0] - [lindex $last_xy 0]) + abs([lindex $out_xy 1] - [lindex $last_xy 1])) / double($dbu)}]
  set total_wire [expr {$total_wire + $wire}]

  set sequence [lindex $order $chain]
  puts $report [format "%-6d %-8d %-12.1f %s / %s" $chain [llength $sequence] $wire \
                  [[lindex $sequence 0 2] getName] [[lindex $sequence end 2] getName]]
}

puts $report ""
puts $report [format "%-6s %-6s %s" chain place flop]
puts $report [join $listing \n]
close $report

puts [format "scan stitch: %d flops on %d chains, %.0f um of chain wire by estimate" \
             $total $chains $total_wire]

# ----------------------------------------------------------------------------
# Enable
# ----------------------------------------------------------------------------
# A clock gate samples its test enable against its own clock, which runs
# well ahead of the flops' clock, and with a long setup time. The gates
# therefore get a branch of the enable of their own, from the port buffer,
# and the flops keep the rest. Repair buffers both branches later.
set enable_net [[$block findBTerm scan_en] getNet]
set loads      [$enable_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# Walk the buffers and inverters that placement has already put on the
# enable, and take the clock gates' pins from wherever they hang.
proc repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
set gate_pins {}
set repeaters {}
set pending   [list $enable_net]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend repeaters $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend gate_pins $iterm
    }
  }
}

set sum_x 0
set sum_y 0
if {[llength $gate_pins]} {
  set gate_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_gate_buffer]
  set gate_net    [odb::dbNet_create $block scan_en_gates]
  [$gate_buffer findITerm A] connect $enable_net
  [$gate_buffer findITerm Y] connect $gate_net
  foreach iterm $gate_pins {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $gate_net
  }
  $gate_buffer setLocation [expr {$sum_x / [llength $gate_pins]}] [expr {$sum_y / [llength $gate_pins]}]
  $gate_buffer setPlacementStatus PLACED
}

# Repeaters left without loads go, the last of a branch first.
set removed 0
foreach inst [lreverse $repeaters] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan enable: [llength $gate_pins] clock gates on a branch of their own, $removed repeaters left idle removed"
