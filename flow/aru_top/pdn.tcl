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
# M8 and M9 carry power only, one strap of each rail under every bump
# column and row of the 50 um array. M7 straps cross the whole die and meet
# the tiles' M6 straps. The spine's cells get the tile's own rails and M5
# and M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072  -pitch 5.40  -offset 1.20
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096  -pitch 10.80 -offset 2.70
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544  -pitch 10.80 -offset 2.70
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 23.400 -pitch 50.00 -offset 12.50
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 23.400 -pitch 50.00 -offset 12.50

# Cut pitches keep the vias of M6 to M7 and M8 to M9 apart by the deck's
# spacing, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Tiles bring their M6 straps as pins, which the M7 straps join.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells aru_tile -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs have their rails on M4, which the M5 straps above them join.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
