# ============================================================================
# pdn.tcl : top power grid, bumps on M9 down to rails, tiles and SRAMs
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry power only, fed from a bump array of 50 um pitch with VDD
# and VSS alternating. The sign-off solver takes 0.4 ohm a square on M7 to
# M9, and with one 1.6 um strap of each rail every 50 um the first
# full-load run dropped 6.7% on VDD and 19% on VSS, most of it along the
# straps between the bumps and the M7 straps that they feed. The kit allows
# 2 um at most on M8 and M9, and wide wires keep 1 um apart, so both layers
# are filled with straps of that size, VDD and VSS alternating: a third of
# each layer for each rail, and every pad lands on three or four straps of
# its rail. M7 straps cross the whole die and meet the tiles' M6 straps. The
# spine's cells get the tile's own rails and M5 and M6 straps.
set strap $::env(POWER_STRAP)
set gap   $::env(POWER_STRAP_GAP)
set pitch [expr {2 * ($strap + $gap)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072  -pitch 5.40  -offset 1.20
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096  -pitch 10.80 -offset 2.70
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544  -pitch 10.80 -offset 2.70
add_pdn_stripe -grid top -layer M8 -width $strap -spacing $gap -pitch $pitch -offset $gap -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $gap -pitch $pitch -offset $gap -starts_with POWER

# Cut pitches keep the vias of M6 to M7 and M8 to M9 apart by the deck's
# spacing, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The thousands of crossings of M8 and M9 take 36 cuts each, which keeps
# the database small.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Tiles bring their M6 straps as pins, which the M7 straps join.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells aru_tile -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs have their rails on M4, which the M5 straps above them join.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
