# ============================================================================
# layout_picture.tcl : tile pin edge with cells, pins and signal wires
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# What is left out
# ----------------------------------------------------------------------------
# Supply rails and straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Taps, fill and decaps
gui::set_display_controls "Instances/Physical/*" visible false

# Labels and vias
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false

# ----------------------------------------------------------------------------
# Layer colours
# ----------------------------------------------------------------------------
# The tile routes no signal on M1, so M1 holds only the cells' own shapes.
# It is drawn opaque and light, and the signal layers translucent, so that
# a cell stays visible under the wires that cross it.
set colours {
  M1  #c8c8c8ff
  M2  #d0404080
  M3  #40d04080
  M4  #5070ff60
  M5  #e040e050
  M6  #40d0d050
}
foreach {layer colour} $colours {
  gui::set_display_controls "Layers/$layer" color $colour
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# The pins are highlighted bus by bus, because a plain * would also take the
# supply terminals, which are the straps.
set buses {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[.*} [$bterm getName] {} bus
  if {$bus ni $buses} {
    lappend buses $bus
  }
}
foreach bus $buses {
  select -type BTerm -name "${bus}*" -highlight 1
}

# ----------------------------------------------------------------------------
# North-west corner
# ----------------------------------------------------------------------------
# The whole tile at a scale where single wires show would take several
# megabytes, so the picture holds the west third of the pin edge.
set width  19.2
set height 12.8
set x_min  [expr {[$die xMin] / $dbu}]
set y_max  [expr {[$die yMax] / $dbu}]

save_image -area [list $x_min [expr {$y_max - $height}] [expr {$x_min + $width}] $y_max] \
           -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
