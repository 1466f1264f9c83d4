# ============================================================================
# scan_enable.tcl : scan enable branches by clock domain and kind
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers and clock gates
proc enable_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return {}
}

# Group of a load of the enable
proc enable_group {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return tiles
  }
  if {[string match spare_* [$inst getName]]} {
    return spares
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [enable_clock_port $clock] eq "fab_clk"} {
    return fabric
  }
  if {[string match ICG* [$master getName]]} {
    return gates
  }
  return registers
}

# ----------------------------------------------------------------------------
# Loads and repeaters
# ----------------------------------------------------------------------------
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan enable: scan_en has no port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set enable_net  [[$port_buffer findITerm Y] getNet]

# Placement leaves buffers on the enable. An inverter would turn the
# enable over for the loads behind it, so it stops the script.
set loads     {}
set repeaters {}
set pending   [list $enable_net]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match INV* $cell]} {
      error "scan enable: inverter [$inst getName] on the enable"
    }
    if {[string match BUF* $cell]} {
      lappend repeaters $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}

set groups {}
foreach iterm $loads {
  dict lappend groups [enable_group $iterm] $iterm
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# Repair builds one tree over every load of a net, so the fabric chain's
# registers at the east edge came to lie behind the hold delay that the
# spare flops needed, and the gates' own branch was merged back into the
# registers' tree. Each group gets a root buffer on the port buffer's net,
# at the centre of its loads, kept with dont_touch so that no repair removes
# it and joins the groups again. Repair still buffers each group below its
# root.
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The roots are RVT cells, which leakage recovery never swaps. A swap of a
# dont_touch cell stops the stage, and the electrical stage would stop the
# same way on a root whose net is over a limit.
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
foreach group {fabric gates registers tiles spares} {
  if {![dict exists $groups $group]} {
    continue
  }
  set members [dict get $groups $group]
  set root    [odb::dbInst_create $block $root_master scan_enable_$group]
  set net     [odb::dbNet_create $block scan_enable_$group]
  [$root findITerm A] connect $enable_net
  [$root findITerm Y] connect $net

  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    $iterm connect $net
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $root setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $root setPlacementStatus PLACED
  $root setDoNotTouch 1
  puts [format "scan enable: %-9s %5d loads" $group [llength $members]]
}
puts "scan enable: [llength $repeaters] placement buffers removed"
