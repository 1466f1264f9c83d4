# ============================================================================
# eco.tcl : vc 3 detour term wired from the tile's spares
# ============================================================================

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A load serves only the scan chains if it is a scan input, a scan output
# port, or a buffer whose own loads all serve them (hold buffers on the
# chain).
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc register_output {name} {
  set inst [$::block findInst "${name}\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "ECO: no register $name"
  }
  return [list $inst [[$inst findITerm QN] getNet]]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Free spares by cluster
# ----------------------------------------------------------------------------
# A spare is free while every input sits on its cluster's tie nets and its
# output is open.
set free [dict create]
set cluster_centre [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend cluster_centre $cluster [list $x $y]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match "spare_${cluster}_*" [[$iterm getNet] getName]]} {
      set tied 0
    }
  }
  if {$tied && [output_net $inst] eq "NULL"} {
    dict lappend free $cluster $kind [$inst getName]
  }
}
dict for {cluster points} $cluster_centre {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  dict set cluster_centre $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc take_spare {cluster kind} {
  set names [dict get $::free $cluster]
  foreach {spare_kind name} $names {
    if {$spare_kind eq $kind} {
      set index [lsearch -exact $names $name]
      dict set ::free $cluster [lreplace $names [expr {$index - 1}] $index]
      return [$::block findInst $name]
    }
  }
  error "ECO: cluster $cluster has no free $kind"
}

proc count_free {cluster kind} {
  set count 0
  if {![dict exists $::free $cluster]} {
    return 0
  }
  foreach {spare_kind name} [dict get $::free $cluster] {
    if {$spare_kind eq $kind} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Change of each lane
# ----------------------------------------------------------------------------
# The registers hold their values on QN, so the term is built inverted:
#   vc3        = NOR2(vc[0]_n, vc[1]_n)
#   detour     = INV(detour_n)
#   as_detour_n = NOR2(detour, vc3)
# and every functional load of detour_n moves to as_detour_n. The scan
# chain keeps the register's own output.
set changed_nets {}
set taken {}
set report [open $eco_dir/eco_change.rpt w]
puts $report "ECO on [file tail $::env(ECO_START_DB)]: vc 3 headers are routed as detours"
puts $report ""

foreach lane {0 1} {
  set prefix "g_lane\[$lane\].u_lane"
  lassign [register_output $prefix.t3_detour] detour_reg detour_n
  lassign [register_output "$prefix.t3_vc\[0\]"] vc0_reg vc0_n
  lassign [register_output "$prefix.t3_vc\[1\]"] vc1_reg vc1_n

  set loads {}
  foreach iterm [$detour_n getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "ECO: $prefix.t3_detour has no functional load"
  }

  # nearest cluster with two NOR2 and one inverter free
  set points {}
  foreach inst [list $detour_reg $vc0_reg $vc1_reg] {
    lappend points [centre $inst]
  }
  foreach iterm $loads {
    lappend points [centre [$iterm getInst]]
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set lx [expr {$sx / [llength $points]}]
  set ly [expr {$sy / [llength $points]}]
  set best ""
  set best_distance 0
  dict for {cluster xy} $cluster_centre {
    if {[count_free $cluster nor] < 2 || [count_free $cluster inv] < 1} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - $lx) + abs([lindex $xy 1] - $ly)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no cluster has the gates of lane $lane"
  }

  set vc3_gate    [take_spare $best nor]
  set detour_gate [take_spare $best inv]
  set join_gate   [take_spare $best nor]
  set tie_nets {}
  foreach gate [list $vc3_gate $detour_gate $join_gate] {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tie_nets [$iterm getNet]
      }
    }
  }

  # new nets
  set vc3_net       [odb::dbNet_create $block eco_lane${lane}_vc3]
  set detour_net    [odb::dbNet_create $block eco_lane${lane}_detour]
  set as_detour_net [odb::dbNet_create $block eco_lane${lane}_as_detour_n]

  # gates and tie nets, kept dont_touch once wired
  foreach object [concat [list $vc3_gate $detour_gate $join_gate] $tie_nets] {
    $object setDoNotTouch 0
  }
  move_pin [$vc3_gate findITerm A] $vc0_n
  move_pin [$vc3_gate findITerm B] $vc1_n
  [$vc3_gate findITerm Y] connect $vc3_net
  move_pin [$detour_gate findITerm A] $detour_n
  [$detour_gate findITerm Y] connect $detour_net
  move_pin [$join_gate findITerm A] $detour_net
  move_pin [$join_gate findITerm B] $vc3_net
  [$join_gate findITerm Y] connect $as_detour_net
  foreach object [concat [list $vc3_gate $detour_gate $join_gate] $tie_nets] {
    $object setDoNotTouch 1
  }

  # loads
  set moved {}
  foreach iterm $loads {
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    move_pin $iterm $as_detour_net
  }

  foreach net [concat [list $detour_n $vc0_n $vc1_n $vc3_net $detour_net $as_detour_net] $tie_nets] {
    if {[lsearch -exact $changed_nets [$net getName]] < 0} {
      lappend changed_nets [$net getName]
    }
  }
  foreach gate [list $vc3_gate $detour_gate $join_gate] {
    lappend taken [$gate getName]
  }

  puts $report "lane $lane: cluster $best, [format %.1f [expr {$best_distance / $dbu}]] um from the lane's registers and loads"
  puts $report "  [$vc3_gate getName] ([[$vc3_gate getMaster] getName]) A [$vc0_n getName] B [$vc1_n getName] Y eco_lane${lane}_vc3"
  puts $report "  [$detour_gate getName] ([[$detour_gate getMaster] getName]) A [$detour_n getName] Y eco_lane${lane}_detour"
  puts $report "  [$join_gate getName] ([[$join_gate getMaster] getName]) A eco_lane${lane}_detour B eco_lane${lane}_vc3 Y eco_lane${lane}_as_detour_n"
  puts $report "  loads moved from [$detour_n getName] ($prefix.t3_detour QN): [join $moved {, }]"
  puts $report ""
}

# ----------------------------------------------------------------------------
# Changed nets lose their wires
# ----------------------------------------------------------------------------
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

puts $report "changed nets ([llength $changed_nets]): [join $changed_nets {, }]"
puts $report "spares taken ([llength $taken]): [join $taken {, }]"
close $report

set out [open $eco_dir/eco_nets.txt w]
puts $out "# nets whose pins the ECO changed, routed again"
puts $out [join $changed_nets \n]
close $out

set out [open $eco_dir/spares_taken.txt w]
puts $out "# spare cells that the ECO connected"
puts $out [join $taken \n]
close $out

write_db  $eco_dir/1_netlist.odb
write_def $eco_dir/1_netlist.def
