# ============================================================================
# pins.tcl : top pins on the edges of their interfaces
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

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

proc lane_bits {pattern lane width} {
  lrange [bits $pattern] [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]
}

# Pins of one run alternate between the edge's layers, evenly from one end
# to the other, each on the nearest track of its layer.
proc place_run {names side from to} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set dbu    [expr {double([$block getDbUnitsPerMicron])}]
  set die    [$block getDieArea]
  set layers [split [dict get [string map {: " "} $::env(PIN_LAYERS)] $side] ,]
  set slot   [expr {($to - $from) / [llength $names]}]
  set index  0
  foreach name $names {
    set layer  [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width  [expr {[$layer getWidth] / $dbu}]
    set pitch  [expr {[$layer getPitch] / $dbu}]
    set depth  [expr {4 * $width}]
    set along  [expr {$from + ($index + 0.5) * $slot}]
    set along  [expr {round($along / $pitch) * $pitch}]
    switch $side {
      left   { set at [list [expr {[$die xMin] / $dbu + $depth / 2}] $along]; set size [list $depth $width] }
      right  { set at [list [expr {[$die xMax] / $dbu - $depth / 2}] $along]; set size [list $depth $width] }
      top    { set at [list $along [expr {[$die yMax] / $dbu - $depth / 2}]]; set size [list $width $depth] }
      bottom { set at [list $along [expr {[$die yMin] / $dbu + $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $at -pin_size $size -force_to_die_boundary
    incr index
  }
  return [llength $names]
}

# ----------------------------------------------------------------------------
# Spine span
# ----------------------------------------------------------------------------
set tile_height [expr {[[[ord::get_db] findMaster aru_tile] getHeight] / $dbu}]
set spine_low   [expr {[$core yMin] / $dbu + $tile_height}]
set spine_high  [expr {[$core yMax] / $dbu - $tile_height}]
set spine_mid   [expr {($spine_low + $spine_high) / 2}]
set centre      [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# ----------------------------------------------------------------------------
# West: headers and decisions
# ----------------------------------------------------------------------------
# Each lane's header, ready and decision pins stand together. Lanes 0 to 7
# feed the upper SRAM band and enter the upper half of the spine, from the
# top down, and lanes 8 to 15 the lower half.
set lanes  [llength [bits hdr_valid]]
set header [expr {[llength [bits hdr_data]] / $lanes}]
set result [expr {[llength [bits dec_data]] / $lanes}]
set upper {}
set lower {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set group [concat [lane_bits hdr_valid $lane 1] [lane_bits hdr_data $lane $header] \
                    [lane_bits hdr_ready $lane 1] [lane_bits dec_valid $lane 1] \
                    [lane_bits dec_data $lane $result]]
  if {$lane < $lanes / 2} {
    set upper [concat $upper $group]
  } else {
    set lower [concat $lower $group]
  }
}
set placed 0
incr placed [place_run [lreverse $upper] left $spine_mid $spine_high]
incr placed [place_run [lreverse $lower] left $spine_low $spine_mid]

# ----------------------------------------------------------------------------
# South: depth updates and hints
# ----------------------------------------------------------------------------
# The channels enter under the merge at the middle of the spine, so their
# pins are centred on the die and run up the middle channel. They stand one
# track of the coarser layer apart, alternating between the layers, so that
# all of them lie within the channel. Spread over the tiles beside it, the
# pins were joined along the die's edge, where the first global route of the
# clock-tree database found its tightest gcells.
set south {}
for {set channel 0} {$channel < [llength [bits dep_valid]]} {incr channel} {
  set south [concat $south [lane_bits dep_valid $channel 1] \
                           [lane_bits dep_port $channel [expr {[llength [bits dep_port]] / [llength [bits dep_valid]]}]] \
                           [lane_bits dep_depth $channel [expr {[llength [bits dep_depth]] / [llength [bits dep_valid]]}]]]
}
for {set channel 0} {$channel < [llength [bits hint_valid]]} {incr channel} {
  set south [concat $south [lane_bits hint_valid $channel 1] \
                           [lane_bits hint_port $channel [expr {[llength [bits hint_port]] / [llength [bits hint_valid]]}]] \
                           [lane_bits hint_level $channel [expr {[llength [bits hint_level]] / [llength [bits hint_valid]]}]]]
}
set bottom_layers [split [dict get [string map {: " "} $::env(PIN_LAYERS)] bottom] ,]
set bottom_pitch  [tcl::mathfunc::max {*}[lmap name $bottom_layers { expr {[[$tech findLayer $name] getPitch] / $dbu} }]]
set span [expr {[llength $south] * 2.0 * $bottom_pitch / [llength $bottom_layers]}]
incr placed [place_run $south bottom [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]]

# ----------------------------------------------------------------------------
# North: core clock and reset
# ----------------------------------------------------------------------------
incr placed [place_run {core_rst_n core_clk} top [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

# ----------------------------------------------------------------------------
# East: AHB-Lite, TAP and scan
# ----------------------------------------------------------------------------
set east [concat [bits ahb_hsel] [bits ahb_htrans] [bits ahb_hwrite] [bits ahb_hsize] [bits ahb_haddr] \
                 [bits ahb_hwdata] [bits ahb_hready] [bits ahb_hrdata] [bits ahb_hreadyout] [bits ahb_hresp] \
                 [bits fab_clk] [bits fab_rst_n] \
                 [bits tap_tck] [bits tap_trst_n] [bits tap_tms] [bits tap_tdi] [bits tap_tdo] \
                 [bits scan_en] [bits scan_in] [bits scan_out]]
incr placed [place_run [lreverse $east] right $spine_low $spine_high]

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "pins: $placed pins placed, $signals signal ports in the design"
}
puts "pins: $placed on four edges"
