# ============================================================================
# floorplan.tcl : top outline from the tiles and the spine's tracks
# ============================================================================

# The flow sizes cells in this step before it reads the barred cells, so
# they are barred here first.
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------
set tile [$db findMaster aru_tile]
set sram [$db findMaster fakeram_256x64]
set tile_width  [expr {[$tile getWidth]  / $dbu}]
set tile_height [expr {[$tile getHeight] / $dbu}]
set sram_height [expr {[$sram getHeight] / $dbu}]

set broadcast 0
foreach mterm [$tile getMTerms] {
  if {[string match {bcast*} [$mterm getName]]} {
    incr broadcast
  }
}

# ----------------------------------------------------------------------------
# Spine from its track budget
# ----------------------------------------------------------------------------
# At the busiest cut, just west of the merge, the broadcast, the header and
# decision buses of the lanes east of the cut and their new slots run along
# the spine, beside about 280 nets of the table, MBIST, configuration and
# scan buses. Between the SRAM bands only M4 and M6 carry them, less the
# share of the M6 straps, and they may fill SPINE_TRACK_USE of the tracks.
set lane_bits 0
foreach pattern {hdr_valid* hdr_data* dec_valid* dec_data*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr lane_bits
    }
  }
}
set lanes    [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] hdr_valid*]]
set crossing [expr {$broadcast + $lane_bits / 2 + $lanes / 2 * 8 + 280}]

set tracks_per_um 0.0
foreach layer {M4 M6} {
  set pitch [expr {[[$tech findLayer $layer] getPitch] / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set strap_share 0.05
set strip [expr {$crossing / $::env(SPINE_TRACK_USE) / ($tracks_per_um * (1.0 - $strap_share))}]

set halo   $::env(MACRO_KEEPOUT)
set access $::env(PIN_ACCESS)
set spine  [expr {2 * ($sram_height + 2 * $halo + $access) + $strip}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]

set channel     $::env(TILE_CHANNEL)
set core_width  [expr {4 * $tile_width + 3 * $channel}]
set core_height [expr {2 * $tile_height + $spine}]
set core_width  [expr {ceil($core_width  / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin      $::env(FLOORPLAN_MARGIN)
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "top: %d nets cross the spine, strip %.1f um, spine %.1f um, core %.3f x %.3f um" \
             $crossing $strip $spine $core_width $core_height]
