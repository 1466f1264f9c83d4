# ============================================================================
# scan_chains.tcl : top scan chains by clock domain and location
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_bit {name index} {
  set bterm [[ord::get_db_block] findBTerm "${name}\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan chains: no port ${name}\[$index\]"
  }
  return $bterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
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
    set inst [$driver getInst]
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

# ----------------------------------------------------------------------------
# Chains and domains
# ----------------------------------------------------------------------------
# Chains 32 to 38 hold the core domain and chain 39 the fabric domain.
# Chains 0 to 31 run inside the tiles, four to a tile.
set tile_chains 4
set core_first  32
set core_chains 7
set fab_chain   39
set max_flops   1500

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
# The two stages of a synchronizer go into a chain together, first stage
# ahead, so that the first stage feeds its own second stage and nothing
# else, and no chain ends on it.
set units(core_clk) {}
set units(fab_clk)  {}
set flop_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {sync\.q\$} $name]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![info exists units($domain)]} {
    error "scan chains: $name is clocked from '$domain', which has no chain"
  }
  set members [list $inst]
  if {[regexp {^(.*sync)\.first_stage\$} $name -> base]} {
    set partner {}
    foreach candidate [$block getInsts] {
      if {[string first "$base.q\$" [$candidate getName]] == 0} {
        set partner $candidate
      }
    }
    if {$partner eq {}} {
      error "scan chains: no second stage beside $name"
    }
    lappend members $partner
  }
  lappend units($domain) [list {*}[centre $inst] $members]
  incr flop_count [llength $members]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A chain starts and ends at the east edge, where its pins are. It runs west
# through the upper half of its band and back east through the lower half,
# in columns of ten microns taken alternately downwards and upwards.
proc snake {units direction column} {
  set columns [dict create]
  foreach unit $units {
    dict lappend columns [expr {int([lindex $unit 0] / $column)}] $unit
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set sequence {}
  set downwards 1
  foreach key $keys {
    set sorted [lsort -integer -index 1 [dict get $columns $key]]
    if {$downwards} {
      set sorted [lreverse $sorted]
    }
    lappend sequence {*}$sorted
    set downwards [expr {!$downwards}]
  }
  return $sequence
}

proc chain_order {units column} {
  set by_y   [lsort -integer -index 1 $units]
  set middle [expr {[llength $by_y] / 2}]
  set lower  [lrange $by_y 0 [expr {$middle - 1}]]
  set upper  [lrange $by_y $middle end]
  concat [snake $upper west $column] [snake $lower east $column]
}

set column [expr {10 * $dbu}]
set chains {}

set core_units [lsort -integer -index 1 $units(core_clk)]
set total      [llength $core_units]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $total / $core_chains}]
  set last  [expr {($band + 1) * $total / $core_chains - 1}]
  lappend chains [list [expr {$core_first + $band}] core_clk [chain_order [lrange $core_units $first $last] $column]]
}
lappend chains [list $fab_chain fab_clk [chain_order $units(fab_clk) $column]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every scan port gets a buffer beside its pin, as the other ports have. The
# tie cells that held the scan outputs low in the RTL go.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set pin   [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc input_buffer {chain buffer} {
  set block [ord::get_db_block]
  set bterm [port_bit scan_in $chain]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_port_$chain]
    $bterm connect $net
  }
  set inst    [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
  set output  [odb::dbNet_create $block scan_in_buffered_$chain]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_at_pin $inst $bterm
  return $output
}

proc output_buffer {chain buffer source} {
  set block [ord::get_db_block]
  set bterm [port_bit scan_out $chain]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_out_port_$chain]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set inst [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  place_at_pin $inst $bterm
  return $inst
}

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------
# The tiles' scan inputs already hang on their ports. Each scan output of a
# tile goes to its own port.
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst "g_tile\[$tile\].u_tile"]
  for {set bit 0} {$bit < $tile_chains} {incr bit} {
    set pin [$inst findITerm "scan_out\[$bit\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block tile_scan_out_${tile}_$bit]
      $pin connect $net
    }
    output_buffer [expr {$tile * $tile_chains + $bit}] $buffer $net
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-9s %-7s %-9s %s" chain domain flops wire_um "first / last"]
set listing {}

foreach entry $chains {
  lassign $entry chain domain sequence
  set previous [input_buffer $chain $buffer]
  set last_xy  [centre [$block findInst scan_in_buffer_$chain]]
  set wire     0.0
  set position 0
  set flops    {}
  foreach unit $sequence {
    foreach inst [lindex $unit 2] {
      lappend flops $inst
    }
  }
  if {[llength $flops] > $max_flops} {
    error "scan chains: chain $chain holds [llength $flops] flops, above $max_flops"
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [centre $inst] x y
    set wire [expr {$wire + (abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])) / double($dbu)}]
    set last_xy [list $x $y]
    lappend listing [format "%-6d %-6d %s" $chain $position [$inst getName]]
    incr position
  }
  set out_buffer [output_buffer $chain $buffer $previous]
  lassign [centre $out_buffer] x y
  set wire [expr {$wire + (abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])) / double($dbu)}]

  if {[string match {*sync.first_stage*} [[lindex $flops end] getName]]} {
    error "scan chains: chain $chain ends on a synchronizer's first stage"
  }
  puts $report [format "%-6d %-9s %-7d %-9.1f %s / %s" $chain $domain [llength $flops] $wire \
                  [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
for {set chain 0} {$chain < $core_first} {incr chain} {
  puts $report [format "%-6d %-9s %-7s %-9s %s" $chain core_clk tile - \
                  "g_tile\[[expr {$chain / $tile_chains}]\].u_tile scan_in/scan_out\[[expr {$chain % $tile_chains}]\]"]
}

puts $report ""
puts $report [format "%-6s %-6s %s" chain place flop]
puts $report [join $listing \n]
close $report

puts [format "scan chains: %d top flops on %d chains, %d tile chains to their ports" \
             $flop_count [llength $chains] $core_first]

# ----------------------------------------------------------------------------
# Enable
# ----------------------------------------------------------------------------
# A clock gate samples its test enable against its own clock, which runs
# ahead of its registers, so the gates get a branch of the enable of their
# own from the port buffer. Repair gives both branches a buffer tree.
set enable_net [[$block findBTerm scan_en] getNet]
set loads      [$enable_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# Placement has already put repeaters on the enable. Every load of the
# enable takes it true, so the gates' pins can be taken from wherever they
# hang.
proc repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
set gate_pins {}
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
    if {[repeater $inst]} {
      lappend repeaters $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend gate_pins $iterm
    }
  }
}
if {[llength $gate_pins]} {
  set gate_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_gate_buffer]
  set gate_net    [odb::dbNet_create $block scan_en_gates]
  [$gate_buffer findITerm A] connect $enable_net
  [$gate_buffer findITerm Y] connect $gate_net
  set sum_x 0
  set sum_y 0
  foreach iterm $gate_pins {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $gate_net
  }
  $gate_buffer setLocation [expr {$sum_x / [llength $gate_pins]}] [expr {$sum_y / [llength $gate_pins]}]
  $gate_buffer setPlacementStatus PLACED
}

# Repeaters left without loads go, the last of a branch first.
set removed 0
foreach inst [lreverse $repeaters] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan enable: [llength $gate_pins] clock gates on a branch of their own, $removed idle repeaters removed"
