# ============================================================================
# spare_picture.tcl : routed tile with its spare clusters marked
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# What is left out
# ----------------------------------------------------------------------------
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false

# Signal wires are faint, so that the cells and the clusters stand out.
foreach layer {M2 M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" color #80808018
}
gui::set_display_controls "Layers/M1" color #b0b0b0ff

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
select -type Inst -name "spare_*" -highlight 0

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                       [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
           -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
