# ============================================================================
# pdn.tcl : tile power grid, rails to M6 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The M1 rails are doubled on M2, as the cells' rails are laid, which halves
# their resistance and gives the stacks to M5 a landing in every row. Most of
# the static drop lies in the rails and stacks between M5 straps: with straps
# every 5.4 um on M5 and 10.8 um on M6 the full-load run dropped 0.83%
# against the tile's 0.6%. Straps every 2.7 um on M5 and 5.4 um on M6 take
# the drop to about half of that, for 14% of the M5 tracks and 12% of M6.
# The M6 straps are the tile's supply pins, met by the top's M7 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 1.20
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 2.70

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
