# ============================================================================
# floorplan.tcl : tile outline and its starting utilization
# ============================================================================

# The flow sizes cells in this step before it reads the barred cells, so
# they are barred here first.
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------
# The flops become their scan twins right after this step, so each one is
# counted at the size it will have. Otherwise the scan swap alone would push
# the start above the utilization target.
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth])  / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# The outline was sized from release 1.1's netlist at the starting
# utilization and is frozen since, so that the die, the pins and the top's
# floorplan stay as they are when the netlist changes.
set sites       $::env(FLOORPLAN_SITES)
set rows        $::env(FLOORPLAN_ROWS)
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows  * $row_height}]

set margin      $::env(FLOORPLAN_MARGIN)
set die_width   [expr {$core_width  + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "tile: %.1f um2 of cells with %d scan flops, core %.3f x %.3f um (%d rows), %.1f%% used" \
             $cell_area $flops $core_width $core_height $rows \
             [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
