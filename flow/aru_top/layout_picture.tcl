# ============================================================================
# layout_picture.tcl : top layout picture without the power-only layers
# ============================================================================

# M8 and M9 are filled with power straps, which would hide everything below
# them, so the picture leaves them and the supply nets out.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}

save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                       [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
           -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
