# ============================================================================
# eco_picture.tcl : changed tile around the ECO's nets and spares
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# What is left out
# ----------------------------------------------------------------------------
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Wires of other nets are faint, so that the changed nets stand out.
foreach layer {M2 M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" color #80808030
}
gui::set_display_controls "Layers/M1" color #b0b0b0ff

# ----------------------------------------------------------------------------
# Changed nets and taken spares
# ----------------------------------------------------------------------------
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
set handle [open $::env(PICTURE_NETS)]
foreach name [split [read $handle] \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "#*" $name]} {
    continue
  }
  select -type Net -name $name -highlight 1
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }
}
close $handle

set handle [open $::env(PICTURE_SPARES)]
foreach name [split [read $handle] \n] {
  set name [string trim $name]
  if {$name ne "" && ![string match "#*" $name]} {
    select -type Inst -name $name -highlight 0
  }
}
close $handle

set margin [expr {2.0 * $dbu}]
save_image -area [list [expr {($xmin - $margin) / $dbu}] [expr {($ymin - $margin) / $dbu}] \
                       [expr {($xmax + $margin) / $dbu}] [expr {($ymax + $margin) / $dbu}]] \
           -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
