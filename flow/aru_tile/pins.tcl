# ============================================================================
# pins.tcl : tile pins on the spine edge, in data order
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend found [list $index $name]
    } elseif {$name eq $pattern} {
      lappend found [list 0 $name]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# ----------------------------------------------------------------------------
# Order along the edge
# ----------------------------------------------------------------------------
# West to east: the broadcast (port states, new slots, retire slots), then
# each lane's valid, side fields, entry and decision next to one another,
# then configuration, reset and scan. The upper row is placed MX, so both
# rows show the spine the same order.
set order [bits bcast]

set lanes       [llength [bits lane_valid]]
set side_width  [expr {[llength [bits lane_side]]  / $lanes}]
set entry_width [expr {[llength [bits lane_entry]] / $lanes}]
set dec_width   [expr {[llength [bits dec_data]]   / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend order [lindex [bits lane_valid] $lane]
  lappend order {*}[lrange [bits lane_side]  [expr {$lane * $side_width}]  [expr {($lane + 1) * $side_width - 1}]]
  lappend order {*}[lrange [bits lane_entry] [expr {$lane * $entry_width}] [expr {($lane + 1) * $entry_width - 1}]]
  lappend order [lindex [bits dec_valid] $lane]
  lappend order {*}[lrange [bits dec_data]   [expr {$lane * $dec_width}]   [expr {($lane + 1) * $dec_width - 1}]]
}

lappend order {*}[bits cfg] {*}[bits tile_id] {*}[bits core_rst_n]
lappend order {*}[bits scan_en] {*}[bits scan_in] {*}[bits scan_out]

# The clock pin goes to the middle of the edge, where its tree is shortest.
set order [linsert $order [expr {[llength $order] / 2}] core_clk]

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {[llength [lsort -unique $order]] != $signals} {
  error "pins: [llength $order] ports in the order, $signals signal ports in the design"
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# Pins alternate between the two layers, and each one sits on the nearest
# track of its own layer.
set layers       [split [lindex [split $::env(PIN_LAYERS) :] 1] ,]
set corner_space $::env(PIN_CORNER_SPACE)
set west         [expr {double([$die xMin]) / $dbu + $corner_space}]
set east         [expr {double([$die xMax]) / $dbu - $corner_space}]
set north        [expr {double([$die yMax]) / $dbu}]
set slot         [expr {($east - $west) / [llength $order]}]

foreach layer $layers {
  set grid_x [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  set origin($layer) [expr {double([lindex $grid_x 0]) / $dbu}]
  set pitch($layer)  [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
  set width($layer)  [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
}

set index 0
foreach name $order {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set x     [expr {$west + ($index + 0.5) * $slot}]
  set track [expr {round(($x - $origin($layer)) / $pitch($layer))}]
  set x     [expr {$origin($layer) + $track * $pitch($layer)}]
  set depth [expr {4 * $width($layer)}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$north - $depth / 2}]] \
            -pin_size [list $width($layer) $depth] -force_to_die_boundary
  incr index
}

puts [format "pins: %d on the north edge, %.3f um apart, on %s" [llength $order] $slot $layers]
