# ============================================================================
# spares.tcl : spare cell clusters at fixed sites
# ============================================================================

# The flow sources this hook inside a procedure, so what the procedures
# below share is global.
global db block dbu cluster_cells cluster_width taken gated scan_en clusters

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Kind, count and cell, in their order along the row. The ties sit in the
# middle, so that no tied input lies more than half a cluster away.
set cluster_cells {
  inv   0 INVx1_ASAP7_75t_R
  nand  0 NAND2xp33_ASAP7_75t_R
  nor   0 NOR2xp33_ASAP7_75t_R
  aoi   0 AOI22xp33_ASAP7_75t_R
  xor   0 XOR2xp5_ASAP7_75t_R
  buf   0 BUFx4_ASAP7_75t_R
  tielo 0 TIELOx1_ASAP7_75t_R
  tiehi 0 TIEHIx1_ASAP7_75t_R
  xnor  0 XNOR2xp5_ASAP7_75t_R
  oai   0 OAI22xp33_ASAP7_75t_R
  nor   1 NOR2xp33_ASAP7_75t_R
  nand  1 NAND2xp33_ASAP7_75t_R
  inv   1 INVx1_ASAP7_75t_R
  flop  0 SDFHx1_ASAP7_75t_R
}
set gate_master [$db findMaster ICGx1_ASAP7_75t_R]

set cluster_width 0
foreach {kind index cell} $cluster_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  incr cluster_width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Free row segments
# ----------------------------------------------------------------------------
# Taps and macros are the only placed cells at this point. A cluster takes
# the free stretch of one row nearest its target, searched outward along
# the rows nearest the target's height.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend taken [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend taken [$blockage getBBox]
  }
}

proc is_free {x_low y_low x_high y_high} {
  foreach box $::taken {
    if {$x_low < [$box xMax] && [$box xMin] < $x_high && $y_low < [$box yMax] && [$box yMin] < $y_high} {
      return 0
    }
  }
  return 1
}

proc place_cluster {name x y} {
  set block [ord::get_db_block]
  set width $::cluster_width
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set away_x [expr {max(0, [$box xMin] - $target_x, $target_x - [$box xMax])}]
    set away_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    lappend rows [list [expr {$away_x + $away_y}] $row]
  }

  foreach candidate [lsort -integer -index 0 $rows] {
    set row   [lindex $candidate 1]
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set x_low [expr {$start + $sign * $step * $site}]
        set x_high [expr {$x_low + $width}]
        if {$x_low < [$box xMin] || $x_high > [$box xMax]} {
          continue
        }
        if {[is_free $x_low [$box yMin] $x_high [$box yMax]]} {
          return [list $row $x_low]
        }
      }
    }
  }
  error "spares: no free row segment near ($x, $y) for cluster $name"
}

# ----------------------------------------------------------------------------
# Spare clock gate
# ----------------------------------------------------------------------------
# The gate hangs on the ungated core_clk net with its enable tied low, so its
# flops shift with scan_en and stand still in function. Gate and tie are
# left for the placer to put, and the gate is not dont_touch, because the
# tree builder stops at a dont_touch cell.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_en   [[$block findBTerm scan_en] getNet]
set gate      [odb::dbInst_create $block $gate_master spare_clock_icg0]
set gate_tie  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_clock_tielo0]
set gated     [odb::dbNet_create $block spare_clock_gclk]
set enable    [odb::dbNet_create $block spare_clock_low]
$gated setSigType CLOCK
[$gate_tie findITerm L] connect $enable
[$gate findITerm CLK]   connect $clock_net
[$gate findITerm ENA]   connect $enable
[$gate findITerm SE]    connect $scan_en
[$gate findITerm GCLK]  connect $gated
$gate_tie setDoNotTouch 1
$enable   setDoNotTouch 1

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
proc add_cluster {name x y} {
  set block [ord::get_db_block]
  lassign [place_cluster $name $x $y] row x_low
  set row_y  [[$row getBBox] yMin]
  set orient [$row getOrient]

  set tie_low  [odb::dbNet_create $block spare_${name}_low]
  set tie_high [odb::dbNet_create $block spare_${name}_high]
  set cells {}
  foreach {kind index cell} $::cluster_cells {
    set master [[ord::get_db] findMaster $cell]
    set inst   [odb::dbInst_create $block $master spare_${name}_$kind$index]
    $inst setOrient $orient
    $inst setLocation $x_low $row_y
    $inst setPlacementStatus FIRM
    incr x_low [$master getWidth]
    lappend cells $inst
    lappend ::taken [$inst getBBox]
  }

  foreach inst $cells {
    set kind [regsub {^spare_.*_([a-z]+)[0-9]+$} [$inst getName] {\1}]
    switch $kind {
      tielo {
        [$inst findITerm L] connect $tie_low
        $inst setDoNotTouch 1
      }
      tiehi {
        [$inst findITerm H] connect $tie_high
        $inst setDoNotTouch 1
      }
      flop {
        set output [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm CLK] connect $::gated
        [$inst findITerm D]   connect $tie_low
        [$inst findITerm SE]  connect $::scan_en
        [$inst findITerm SI]  connect $output
        [$inst findITerm QN]  connect $output
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_low
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_low  setDoNotTouch 1
  $tie_high setDoNotTouch 1
  incr ::clusters
}

set clusters 0
set core_x_low  [expr {[$core xMin] / $dbu}]
set core_y_low  [expr {[$core yMin] / $dbu}]
set core_x_high [expr {[$core xMax] / $dbu}]
set core_y_high [expr {[$core yMax] / $dbu}]

# Tile: an even grid over the core
if {[info exists ::env(SPARE_GRID)]} {
  lassign $::env(SPARE_GRID) columns rows
  set pitch_x [expr {($core_x_high - $core_x_low) / $columns}]
  set pitch_y [expr {($core_y_high - $core_y_low) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      add_cluster $clusters [expr {$core_x_low + ($column + 0.5) * $pitch_x}] \
                            [expr {$core_y_low + ($row + 0.5) * $pitch_y}]
    }
  }
}

# Top: rows along the logic strip between the SRAM bands, and one cluster in
# the gap of each SRAM pair
if {[info exists ::env(SPARE_STRIP)]} {
  lassign $::env(SPARE_STRIP) strip_rows strip_pitch
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_SRAM)} {
      set box [$inst getBBox]
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [$iterm getBBox]
          lappend outputs [$pin yMin] [$pin yMax]
        }
      }
      set output_y [expr {([tcl::mathfunc::min {*}$outputs] + [tcl::mathfunc::max {*}$outputs]) / 2}]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $output_y]
    }
  }
  if {[llength $srams] == 0} {
    error "spares: no $::env(SPARE_SRAM) placed"
  }

  set middle     [expr {($core_y_low + $core_y_high) / 2.0 * $dbu}]
  set strip_low  [$core yMin]
  set strip_high [$core yMax]
  foreach sram $srams {
    lassign $sram x_low y_low x_high y_high
    if {$y_high <= $middle} {
      set strip_low [expr {max($strip_low, $y_high)}]
    } else {
      set strip_high [expr {min($strip_high, $y_low)}]
    }
  }
  set strip_low  [expr {$strip_low / $dbu}]
  set strip_high [expr {$strip_high / $dbu}]
  set columns    [expr {int(round(($core_x_high - $core_x_low) / $strip_pitch))}]
  set pitch_x    [expr {($core_x_high - $core_x_low) / $columns}]
  set pitch_y    [expr {($strip_high - $strip_low) / $strip_rows}]
  for {set row 0} {$row < $strip_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      add_cluster $clusters [expr {$core_x_low + ($column + 0.5) * $pitch_x}] \
                            [expr {$strip_low + ($row + 0.5) * $pitch_y}]
    }
  }

  # Pairs: SRAMs on one height whose facing edges are closer than either's
  # width. The gap cluster stands level with the SRAMs' read data outputs.
  # In the middle of the gap it took rows in front of the write data inputs,
  # where hold repair puts the delay buffers of those pins.
  set pairs 0
  foreach sram [lsort -integer -index 0 $srams] {
    lassign $sram x_low y_low x_high y_high output_y
    foreach other $srams {
      lassign $other other_x_low other_y_low
      if {$other_y_low == $y_low && $other_x_low > $x_high \
            && $other_x_low - $x_high < $x_high - $x_low} {
        add_cluster $clusters [expr {($x_high + $other_x_low) / 2.0 / $dbu}] [expr {$output_y / $dbu}]
        incr pairs
      }
    }
  }
  puts [format "spares: strip %.1f to %.1f um, %d SRAM pairs" $strip_low $strip_high $pairs]

  # Bands: a row of clusters along each pin-access band, between an SRAM
  # band and its row of tiles, and clusters side by side in each stretch of
  # the SRAM band that is wider than an SRAM
  if {[info exists ::env(SPARE_BANDS)]} {
    lassign $::env(SPARE_BANDS) band_pitch stretch_clusters
    set blocks {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] ne $::env(SPARE_SRAM)} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    set stretches 0
    foreach side {lower upper} {
      set band {}
      foreach sram $srams {
        if {($side eq "lower") == ([lindex $sram 3] <= $middle)} {
          lappend band $sram
        }
      }
      set band_low  [tcl::mathfunc::min {*}[lmap sram $band { lindex $sram 1 }]]
      set band_high [tcl::mathfunc::max {*}[lmap sram $band { lindex $sram 3 }]]
      if {$side eq "lower"} {
        set access_low  [$core yMin]
        set access_high $band_low
        foreach other $blocks {
          if {[lindex $other 3] <= $band_low} {
            set access_low [expr {max($access_low, [lindex $other 3])}]
          }
        }
      } else {
        set access_low  $band_high
        set access_high [$core yMax]
        foreach other $blocks {
          if {[lindex $other 1] >= $band_high} {
            set access_high [expr {min($access_high, [lindex $other 1])}]
          }
        }
      }

      set access_y [expr {($access_low + $access_high) / 2.0 / $dbu}]
      set columns  [expr {int(ceil(($core_x_high - $core_x_low) / $band_pitch))}]
      set pitch_x  [expr {($core_x_high - $core_x_low) / $columns}]
      for {set column 0} {$column < $columns} {incr column} {
        add_cluster $clusters [expr {$core_x_low + ($column + 0.5) * $pitch_x}] $access_y
      }

      set band_y [expr {($band_low + $band_high) / 2.0 / $dbu}]
      set edges  [list [$core xMin]]
      foreach sram [lsort -integer -index 0 $band] {
        lappend edges [lindex $sram 0] [lindex $sram 2]
      }
      lappend edges [$core xMax]
      foreach {from to} $edges {
        set sram_width [expr {[lindex $band 0 2] - [lindex $band 0 0]}]
        if {$to - $from <= $sram_width} {
          continue
        }
        set step [expr {($to - $from) / double($stretch_clusters) / $dbu}]
        for {set index 0} {$index < $stretch_clusters} {incr index} {
          add_cluster $clusters [expr {$from / $dbu + ($index + 0.5) * $step}] $band_y
        }
        incr stretches
      }
    }
    puts "spares: $columns clusters along each pin-access band, $stretches SRAM band stretches"
  }
}

global_connect

puts "spares: $clusters clusters of [expr {[llength $cluster_cells] / 3}] cells and one clock gate"
