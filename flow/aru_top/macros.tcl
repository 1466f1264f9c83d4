# ============================================================================
# macros.tcl : tiles in two rows, SRAM pairs in the spine bands
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# The macro placer moves each macro by less than a pitch, so that every pin
# of the tiles and SRAMs lies on a track of its layer. Set in place by hand,
# half of the tiles' pins and all of the SRAMs' had no access point.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set tile_master [$db findMaster aru_tile]
set sram_master [$db findMaster fakeram_256x64]
set tile_width  [expr {[$tile_master getWidth]  / $dbu}]
set tile_height [expr {[$tile_master getHeight] / $dbu}]
set sram_width  [expr {[$sram_master getWidth]  / $dbu}]
set sram_height [expr {[$sram_master getHeight] / $dbu}]
set halo        $::env(MACRO_KEEPOUT)
set access      $::env(PIN_ACCESS)
set channel     $::env(TILE_CHANNEL)

set west  [expr {[$core xMin] / $dbu}]
set south [expr {[$core yMin] / $dbu}]
set north [expr {[$core yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tiles 0 to 3 form the upper row, mirrored about the x axis so that their
# pin edge faces the spine, and tiles 4 to 7 the lower row. The mirror keeps
# x, so both rows show the spine one pin order.
for {set tile 0} {$tile < 8} {incr tile} {
  set inst   [$block findInst "g_tile\[$tile\].u_tile"]
  set column [expr {$tile % 4}]
  set x      [expr {$west + $column * ($tile_width + $channel)}]
  if {$tile < 4} {
    place_fixed $inst $x [expr {$north - $tile_height}] MX
  } else {
    place_fixed $inst $x $south R0
  }
}

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------
# A tile's two SRAMs sit in the band at its pin edge, centred under its lane
# pins as far as the tile's width allows. The left one is mirrored, so both
# pin edges face the lane logic between them.
set lane_x {}
foreach mterm [$tile_master getMTerms] {
  if {[string match {lane_entry*} [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend lane_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set lane_centre [expr {([tcl::mathfunc::min {*}$lane_x] + [tcl::mathfunc::max {*}$lane_x]) / 2.0}]
set gap         $::env(SRAM_PAIR_GAP)
set half_pair   [expr {$sram_width + $gap / 2.0}]
set lane_centre [expr {min(max($lane_centre, $half_pair), $tile_width - $half_pair)}]

for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set centre [expr {$west + $column * ($tile_width + $channel) + $lane_centre}]
  if {$tile < 4} {
    set y [expr {$north - $tile_height - $halo - $access - $sram_height}]
  } else {
    set y [expr {$south + $tile_height + $halo + $access}]
  }
  set left  [$block findInst "g_lane\[[expr {2 * $tile}]\].u_table_ram.u_ram"]
  set right [$block findInst "g_lane\[[expr {2 * $tile + 1}]\].u_table_ram.u_ram"]
  place_fixed $left  [expr {$centre - $half_pair}] $y MY
  place_fixed $right [expr {$centre + $gap / 2.0}] $y R0
}

puts [format "macros: 8 tiles and 16 SRAMs placed, pairs centred %.1f um into each tile" $lane_centre]
