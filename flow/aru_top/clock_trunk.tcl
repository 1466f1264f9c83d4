# ============================================================================
# clock_trunk.tcl : core clock trunk to the tiles, before the tree
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

proc pin_centre {object} {
  set box [$object getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# One buffer of the trunk at a place of its own, driven from a given net.
# Legalization moves it by a row or two at most. A net never takes the name
# of a cell, which some netlist readers refuse.
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master clock_trunk_$name]
  set net   [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells clock_trunk_$name
  lappend ::trunk_nets  clock_$name
  return $net
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks the
# SRAMs far from the registers around them. Their clock pins are taken off
# here and hung on the register tree once it is built.
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    [$inst findITerm clk] disconnect
    incr srams
  }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# The trunk runs from the clock pin at the north centre down the middle
# channel to the spine centre, and from there as an H to the four columns of
# tiles. Each column buffer drives one buffer at each of its two tiles'
# clock pins, in the pin-access band. Every tile is so reached through the
# same five cells over the same length of wire.
set port_net  [[$block findBTerm core_clk] getNet]
lassign [pin_centre [$block findBTerm core_clk]] port_x port_y

set tile_master [$db findMaster aru_tile]
set tile_height [expr {[$tile_master getHeight] / $dbu}]
set spine_low   [expr {[$core yMin] / $dbu + $tile_height}]
set spine_high  [expr {[$core yMax] / $dbu - $tile_height}]
set spine_mid   [expr {($spine_low + $spine_high) / 2.0}]
set edge_gap    [expr {$::env(MACRO_KEEPOUT) + $::env(PIN_ACCESS) / 2.0}]

set tile_pins {}
for {set tile 0} {$tile < 8} {incr tile} {
  set pin [[$block findInst "g_tile\[$tile\].u_tile"] findITerm core_clk]
  lappend tile_pins $pin
  lassign [pin_centre $pin] x y
  set column_x([expr {$tile % 4}]) $x
}
set half_x(west) [expr {($column_x(0) + $column_x(1)) / 2.0}]
set half_x(east) [expr {($column_x(2) + $column_x(3)) / 2.0}]
set centre_x     [expr {($half_x(west) + $half_x(east)) / 2.0}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set leaf_master  [$db findMaster $::env(CLOCK_TILE_CELL)]
set ::trunk_cells {}
set ::trunk_nets  {}

set north  [trunk_buffer north  $trunk_master $port_net $port_x \
                         [expr {[$core yMax] / $dbu - 1.0}]]
set centre [trunk_buffer centre $trunk_master $north $centre_x $spine_mid]

foreach half {west east} {
  set half_net($half) [trunk_buffer $half $trunk_master $centre $half_x($half) $spine_mid]
}
for {set column 0} {$column < 4} {incr column} {
  set half [expr {$column < 2 ? "west" : "east"}]
  set column_net($column) [trunk_buffer column_$column $trunk_master $half_net($half) \
                                        $column_x($column) $spine_mid]
}

# Tiles 0 to 3 stand above the spine, mirrored, with their clock pins on
# their lower edge.
set tile 0
foreach pin $tile_pins {
  lassign [pin_centre $pin] x y
  set y [expr {$tile < 4 ? $y - $edge_gap : $y + $edge_gap}]
  set net [trunk_buffer tile_$tile $leaf_master $column_net([expr {$tile % 4}]) $x $y]
  $pin disconnect
  $pin connect $net
  incr tile
}

# ----------------------------------------------------------------------------
# Register tree root
# ----------------------------------------------------------------------------
# Every other load of the core clock moves to the root of the register
# tree at the spine centre, which the tree builder grows from.
set registers [trunk_buffer registers $trunk_master $centre $centre_x $spine_mid]
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_north"} {
    continue
  }
  $iterm disconnect
  $iterm connect $registers
  incr moved
}

set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets [lrange $::trunk_nets 0 end-1]]

puts [format "clock trunk: %d cells from (%.1f, %.1f) to 8 tile pins, %d loads on the register root, %d SRAM clocks off" \
             [llength $::trunk_cells] $port_x $port_y $moved $srams]
