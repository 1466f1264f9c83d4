# ============================================================================
# save_picture.tcl : layout picture of a DEF, with a heat map
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# A DEF holds no route guides, so the congestion map takes a global route
# of its own. The map is rebuilt after it, or it stays empty. A few rounds
# of rip-up show where the die is short of tracks, and more would only take
# time on a die that cannot close.
if {$::env(PICTURE_HEATMAP) eq "Routing"} {
  set_thread_count $::env(PICTURE_THREADS)
  set_routing_layers -signal $::env(PICTURE_LAYERS)
  global_route -allow_congestion -congestion_iterations 3
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
}

# Without a window the view has no size, so the image names its area.
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                       [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
           -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
