# ============================================================================
# export.tcl : netlist of a layout database for the checker
# ============================================================================

read_db $::env(EQCHECK_DB)

# Taps, fillers and decaps have supply pins alone
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
        break
      }
    }
    if {!$logic} {
      lappend physical [$master getName]
    }
  }
}

set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "export: $left_out instances without logic pins left out"

write_verilog -remove_cells $physical $::env(EQCHECK_NETLIST)
