# ============================================================================
# mbist_copies.tcl : MBIST register copies held to their SRAM pairs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

# Placed freely, half of the copies stayed beside the controller, pulled by
# the address selects of their lanes, and the long wires to the SRAMs came
# back behind the copy. Each copy's flops and clock gate are therefore
# guided into the gap between its tile's two SRAMs, where the write-data
# select and the SRAM pins stand. Other cells may still use the gap.
set regions {}
for {set tile 0} {$tile < 8} {incr tile} {
  set left  [[$block findInst "g_lane\[[expr {2 * $tile}]\].u_table_ram.u_ram"] getBBox]
  set right [[$block findInst "g_lane\[[expr {2 * $tile + 1}]\].u_table_ram.u_ram"] getBBox]

  set region [odb::dbRegion_create $block "mbist_copy_$tile"]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {[$left xMax] + $halo}] [$left yMin] \
                            [expr {[$right xMin] - $halo}] [$left yMax]
  lappend regions $region
}

set guided 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_sram_pair\[(\d+)\]\.u_mbist_copy\.} $name -> tile]} {
    [lindex $regions $tile] addInst $inst
    incr guided
  }
}

puts "mbist copies: $guided cells guided into the gaps of [llength $regions] SRAM pairs"
