# ============================================================================
# spare_report.tcl : spare cells of one level, counted and traced
# ============================================================================

set check    $::env(SPARE_CHECK)
set corner   SS
set failures {}
set lines    {}

proc fail {key text} {
  lappend ::failures $key
  lappend ::lines "FAIL $key: $text"
  puts "FAIL $key: $text"
}

proc pass {key text} {
  lappend ::lines "PASS $key: $text"
  puts "PASS $key: $text"
}

proc note {text} {
  lappend ::lines "  $text"
  puts "  $text"
}

proc say {text} {
  lappend ::lines $text
}

proc verdict {key faults text} {
  if {[llength $faults]} {
    set count [llength $faults]
    fail $key "$count [expr {$count == 1 ? "fault" : "faults"}]: [join [lrange $faults 0 2] {; }][expr {$count > 3 ? " ..." : ""}]"
    foreach fault $faults {
      say "    $fault"
    }
  } else {
    pass $key $text
  }
}

proc write_report {} {
  set handle [open $::env(SPARE_REPORT) w]
  puts $handle [join $::lines \n]
  close $handle
}

proc stop {text} {
  fail $::check $text
  write_report
  exit 1
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Kind, cells a cluster, master. The flop may be resized or swapped to
# another threshold voltage, since it is not dont_touch.
set plan {
  inv   2 INVx1_ASAP7_75t_R
  buf   1 BUFx4_ASAP7_75t_R
  nand  2 NAND2xp33_ASAP7_75t_R
  nor   2 NOR2xp33_ASAP7_75t_R
  aoi   1 AOI22xp33_ASAP7_75t_R
  oai   1 OAI22xp33_ASAP7_75t_R
  xor   1 XOR2xp5_ASAP7_75t_R
  xnor  1 XNOR2xp5_ASAP7_75t_R
  flop  1 SDFH*_ASAP7_75t_*
  tielo 1 TIELOx1_ASAP7_75t_R
  tiehi 1 TIEHIx1_ASAP7_75t_R
}
set kinds {}
foreach {kind count cell} $plan {
  lappend kinds $kind
  set per_cluster($kind) $count
  set cell_of($kind)     $cell
}
set clusters_planned $::env(SPARE_CLUSTERS)
set limit            $::env(SPARE_LIMIT)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set database $::env(SPARE_DB)
if {![file isfile $database]} {
  stop "no database $database"
}
if {[catch { read_db $database } message]} {
  stop "cannot read $database: $message"
}
if {[catch { source $::env(PROJECT)/checks/corner_liberty.tcl } message]} {
  stop "cannot read the Liberty files: $message"
}

set block [ord::get_db_block]
set level [$block getName]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
say "Spare cells of $level"
say ""
note "database $database"
note "sha256 [string range [lindex [exec sha256sum $database] 0] 0 15],\
      written [clock format [file mtime $database] -format %Y-%m-%dT%H:%M:%S],\
      last commit [exec git -C $::env(PROJECT) rev-parse --short HEAD]"

# ----------------------------------------------------------------------------
# Bad copy
# ----------------------------------------------------------------------------
# With SPARE_MISWIRE set, the named spare's output takes over one input of
# the nearest functional cell from its driver, and the copy is written to
# SPARE_COPY in place of a report.
if {[info exists ::env(SPARE_MISWIRE)] && $::env(SPARE_MISWIRE) ne ""} {
  set spare [$block findInst $::env(SPARE_MISWIRE)]
  if {$spare eq "NULL"} {
    stop "no instance $::env(SPARE_MISWIRE)"
  }
  lassign [$spare getLocation] spare_x spare_y
  set victim ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set away [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($victim eq "" || $away < $nearest)} {
        set victim  $iterm
        set nearest $away
      }
    }
  }
  # The database refuses to connect a dont_touch cell, so the spare drops
  # dont_touch for the change and takes it back.
  set output [$spare getFirstOutput]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::env(SPARE_MISWIRE)_miswired]
    $spare setDoNotTouch 0
    $output connect $net
    $spare setDoNotTouch 1
  }
  $victim disconnect
  $victim connect $net
  write_db $::env(SPARE_COPY)
  puts "bad copy: [$spare getName] now drives [[$victim getInst] getName]/[[$victim getMTerm] getName],\
        written to $::env(SPARE_COPY)"
  exit 0
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------
# A register has a register clock pin in its Liberty cell, which leaves out
# the clock gates. A repeater is a Liberty buffer or inverter.
set unknown {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set is_register($name) 0
    set repeater($name)    ""
    if {[$master isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      if {[$master isSequential]} {
        lappend unknown $name
      }
      continue
    }
    if {[get_property $cell is_buffer]} {
      set repeater($name) buffer
    } elseif {[get_property $cell is_inverter]} {
      set repeater($name) inverter
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set is_register($name) 1
      }
    }
  }
}
if {[llength $unknown]} {
  stop "sequential masters without a Liberty cell: [join $unknown {, }]"
}

# ----------------------------------------------------------------------------
# Spares and registers
# ----------------------------------------------------------------------------
set misnamed  {}
set registers {}
array set member  {}
array set cluster {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} $name -> number kind] && $kind in $kinds} {
      set member($inst) [list $number $kind]
      lappend cluster($number) $inst
    } elseif {$name ni {spare_clock_icg0 spare_clock_tielo0}} {
      lappend misnamed $name
    }
    continue
  }
  if {$is_register([[$inst getMaster] getName])} {
    set box [$inst getBBox]
    lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set numbers [lsort -integer [array names cluster]]

proc spare_of {inst number} {
  return [expr {[info exists ::member($inst)] && [lindex $::member($inst) 0] == $number}]
}

proc kind_of {inst} {
  if {[info exists ::member($inst)]} {
    return [lindex $::member($inst) 1]
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  return [$net getName]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set faults {}
foreach kind $kinds {
  set total_of($kind) 0
}
foreach number $numbers {
  foreach kind $kinds {
    set held($kind) 0
  }
  foreach inst $cluster($number) {
    set kind [kind_of $inst]
    set master [[$inst getMaster] getName]
    if {[string match $cell_of($kind) $master]} {
      incr held($kind)
      incr total_of($kind)
    } else {
      lappend faults "[$inst getName] is a $master"
    }
  }
  foreach kind $kinds {
    if {$held($kind) < $per_cluster($kind)} {
      lappend faults "cluster $number holds $held($kind) $kind of $per_cluster($kind)"
    }
  }
}
if {[llength $numbers] < $clusters_planned} {
  lappend faults "[llength $numbers] clusters of $clusters_planned"
}
foreach name $misnamed {
  lappend faults "$name fits no spare name"
}

say ""
say "Spares by kind"
say [format "  %-6s %-22s %8s %8s %8s" Kind Cell Cluster Plan Found]
set total 0
foreach kind $kinds {
  say [format "  %-6s %-22s %8d %8d %8d" $kind $cell_of($kind) $per_cluster($kind) \
         [expr {$per_cluster($kind) * $clusters_planned}] $total_of($kind)]
  incr total $total_of($kind)
}
set cells_planned [expr {$clusters_planned * [tcl::mathop::+ {*}[lmap kind $kinds { set per_cluster($kind) }]]}]
say [format "  %-6s %-22s %8s %8d %8d" all "" "" $cells_planned $total]
verdict ${check}_counts $faults "[llength $numbers] clusters (plan $clusters_planned), $total cells (plan $cells_planned)"

# ----------------------------------------------------------------------------
# Traces through repeaters
# ----------------------------------------------------------------------------
# The repair steps put buffers and pairs of inverters on scan_en, and hold
# repair buffers on the scan paths, so every trace passes both kinds and
# counts the inversions.
proc repeater_of {inst} {
  if {[info exists ::member($inst)]} {
    return ""
  }
  return $::repeater([[$inst getMaster] getName])
}

# Backward from a net to the pin or port that drives it: source, repeaters,
# inversions
proc source_of {net} {
  set repeaters  0
  set inversions 0
  while {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] > 1} {
      return [list "[llength $drivers] drivers on [$net getName]" $repeaters $inversions]
    }
    if {[llength $drivers] == 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list "port [$bterm getName]" $repeaters $inversions]
        }
      }
      return [list "nothing on [$net getName]" $repeaters $inversions]
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set kind   [repeater_of $inst]
    if {$kind eq ""} {
      return [list "pin [pin_name $driver]" $repeaters $inversions]
    }
    incr repeaters
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net "NULL"
    foreach iterm [signal_pins $inst] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "no net" $repeaters $inversions]
}

# Forward from a driver's pin to every pin and port behind its repeaters:
# ends as type, object and inversions, then the repeaters passed
proc sinks_of {driver} {
  set ends      {}
  set repeaters 0
  set pending   [list [list $driver 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] from inversions
    set pending [lrange $pending 0 end-1]
    set net     [$from getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $from} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_of $inst]
      if {[$iterm isInputSignal] && $kind ne ""} {
        incr repeaters
        lappend pending [list [$inst getFirstOutput] [expr {$inversions + ($kind eq "inverter")}]]
      } else {
        lappend ends [list pin $iterm $inversions]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port $bterm $inversions]
    }
  }
  return [list $ends $repeaters]
}

proc through {inversions} {
  if {$inversions == 0} {
    return ""
  }
  return " through $inversions inverters"
}

proc end_name {end} {
  lassign $end type object
  if {$type eq "port"} {
    return "port [$object getName]"
  }
  return [pin_name $object]
}

# ----------------------------------------------------------------------------
# Gates and ties
# ----------------------------------------------------------------------------
# Every gate input sits on its cluster's tie-low net, every gate output is
# open, and each tie net reaches its own cluster's spares alone.
set faults  {}
set tied    0
set inputs  0
set open    0
set outputs 0
foreach number $numbers {
  set low spare_${number}_low
  foreach inst $cluster($number) {
    set kind [kind_of $inst]
    set name [$inst getName]
    if {$kind eq "flop"} {
      continue
    }
    foreach iterm [signal_pins $inst] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {[net_name $net] eq $low} {
          incr tied
        } else {
          lappend faults "$name input [[$iterm getMTerm] getName] on [net_name $net], not $low"
        }
        continue
      }
      if {$kind in {tielo tiehi}} {
        set own [expr {$kind eq "tielo" ? $low : "spare_${number}_high"}]
        if {[net_name $net] ne $own} {
          lappend faults "$name output on [net_name $net], not $own"
        }
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && (![spare_of [$load getInst] $number] || ![$load isInputSignal])} {
            lappend faults "tie net [$net getName] reaches [pin_name $load]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend faults "tie net [$net getName] reaches port [$bterm getName]"
        }
        continue
      }
      incr outputs
      set loads {}
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend loads [pin_name $load]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads "port [$bterm getName]"
        }
      }
      if {[llength $loads]} {
        lappend faults "$name output [[$iterm getMTerm] getName] drives [join $loads {, }] on [$net getName]"
      } else {
        incr open
      }
    }
  }
}
if {$outputs == 0} {
  lappend faults "no spare gate"
}
say ""
say "Gates and ties"
say "  gate inputs tied to their cluster's tie-low net  $tied of $inputs"
say "  gate outputs open                                $open of $outputs"
verdict ${check}_gates $faults "$tied of $inputs gate inputs tied low, $open gate outputs open, tie nets reach their own spares alone"

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# D on the tie-low net, QN only to scan inputs and scan-out ports, SE from
# scan_en and CLK from the spare clock gate, each through repeaters at most.
# The scan paths may invert, since the chains' polarity is traced by the
# scan check.
set faults       {}
set flops        {}
set d_tied       0
set qn_repeaters 0
foreach number $numbers {
  foreach inst $cluster($number) {
    if {[kind_of $inst] ne "flop"} {
      continue
    }
    lappend flops $inst
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    if {[net_name $data] eq "spare_${number}_low"} {
      incr d_tied
    } else {
      lappend faults "$name D on [net_name $data], not spare_${number}_low"
    }

    lassign [sinks_of [$inst findITerm QN]] ends repeaters
    incr qn_repeaters $repeaters
    set scan_ends 0
    foreach end $ends {
      lassign $end type object inversions
      if {$type eq "port"} {
        set good [expr {[$object getIoType] eq "OUTPUT" && [string match scan_out* [$object getName]]}]
      } else {
        set pin  [[$object getMTerm] getName]
        set host [$object getInst]
        set good [expr {[$object isInputSignal] && (($pin eq "SI" && $is_register([[$host getMaster] getName])) \
                         || ([[$host getMaster] isBlock] && [string match scan_in* $pin]))}]
      }
      if {$good} {
        incr scan_ends
      } else {
        lappend faults "$name QN reaches [end_name $end]"
      }
    }
    if {$scan_ends == 0} {
      lappend faults "$name QN reaches no scan input"
    }

    lassign [source_of [[$inst findITerm SE] getNet]] source repeaters inversions
    if {$source ne "port scan_en" || $inversions % 2} {
      lappend faults "$name SE comes from $source[through $inversions], not from scan_en"
    }
    lassign [source_of [[$inst findITerm CLK] getNet]] source repeaters inversions
    if {$source ne "pin spare_clock_icg0/GCLK" || $inversions % 2} {
      lappend faults "$name CLK comes from $source[through $inversions], not from spare_clock_icg0/GCLK"
    }
  }
}
if {[llength $flops] == 0} {
  lappend faults "no spare flop"
}
say ""
say "Flops"
say "  data inputs tied low                      $d_tied of [llength $flops]"
say "  repeaters between QN and the scan inputs  $qn_repeaters"
verdict ${check}_flops $faults \
  "[llength $flops] flops, $d_tied with D tied low, QN to scan inputs alone, clocked by spare_clock_icg0"

# ----------------------------------------------------------------------------
# Clock gate
# ----------------------------------------------------------------------------
set faults         {}
set gate           [$block findInst spare_clock_icg0]
set gclk_repeaters 0
set reached        0
if {$gate eq "NULL"} {
  lappend faults "no spare_clock_icg0"
} else {
  set enable [[$gate findITerm ENA] getNet]
  set driver ""
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE_TIELOW"} {
    lappend faults "ENA on [net_name $enable], not driven by a tie-low cell"
  } else {
    foreach iterm [$enable getITerms] {
      if {[$iterm getInst] ni [list $gate $driver]} {
        lappend faults "enable tie net [$enable getName] reaches [pin_name $iterm]"
      }
    }
    foreach bterm [$enable getBTerms] {
      lappend faults "enable tie net [$enable getName] reaches port [$bterm getName]"
    }
  }

  lassign [sinks_of [$gate findITerm GCLK]] ends gclk_repeaters
  foreach end $ends {
    lassign $end type object inversions
    if {$type eq "pin" && [kind_of [$object getInst]] eq "flop" && [[$object getMTerm] getName] eq "CLK" \
          && $inversions % 2 == 0} {
      incr reached
    } else {
      lappend faults "GCLK reaches [end_name $end][through $inversions]"
    }
  }
  if {$reached != [llength $flops]} {
    lappend faults "GCLK reaches $reached spare flops of [llength $flops]"
  }

  lassign [source_of [[$gate findITerm CLK] getNet]] source repeaters inversions
  if {$source ne "port core_clk" || $inversions % 2} {
    lappend faults "CLK comes from $source[through $inversions], not from core_clk"
  }
  lassign [source_of [[$gate findITerm SE] getNet]] source repeaters inversions
  if {$source ne "port scan_en" || $inversions % 2} {
    lappend faults "SE comes from $source[through $inversions], not from scan_en"
  }
}
say ""
say "Clock gate"
say "  repeaters between GCLK and the spare flops  $gclk_repeaters"
verdict ${check}_clock_gate $faults \
  "spare_clock_icg0 enable tied low, GCLK to $reached spare flops alone through $gclk_repeaters repeaters"

# ----------------------------------------------------------------------------
# dont_touch and placement
# ----------------------------------------------------------------------------
# The placer puts the clock gate's tie, so it alone is not FIRM.
set faults  {}
set kept    0
set firm    0
set holders {}
foreach number $numbers {
  foreach inst $cluster($number) {
    if {[kind_of $inst] ne "flop"} {
      lappend holders $inst
      if {[$inst getPlacementStatus] eq "FIRM"} {
        incr firm
      }
    }
  }
}
set placed [llength $holders]
set clock_tie [$block findInst spare_clock_tielo0]
if {$clock_tie eq "NULL"} {
  lappend faults "no spare_clock_tielo0"
} else {
  lappend holders $clock_tie
}
foreach inst $holders {
  if {[$inst isDoNotTouch]} {
    incr kept
  } else {
    lappend faults "[$inst getName] is not dont_touch"
  }
}
say ""
say "Gates and ties held"
say "  dont_touch   $kept of [llength $holders]"
say "  FIRM         $firm of $placed in the clusters"
verdict ${check}_dont_touch $faults "$kept of [llength $holders] gates and ties dont_touch"

# ----------------------------------------------------------------------------
# Register areas of the top
# ----------------------------------------------------------------------------
# The strip runs from the lower SRAMs' tops to the upper SRAMs' bottoms, and
# a gap lies between two SRAMs on one height whose facing edges are closer
# than the left one's width, as the spare placement finds them. The rest of
# the core (the SRAM bands beside the pairs, the pin-access bands and the
# tile channels) is counted as other, under the same limit.
set core  [$block getCoreArea]
set areas {}
if {[info exists ::env(SPARE_SRAM)] && $::env(SPARE_SRAM) ne ""} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_SRAM)} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $srams] == 0} {
    stop "no $::env(SPARE_SRAM) placed"
  }
  set middle     [expr {([$core yMin] + [$core yMax]) / 2.0}]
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
  lappend areas [list strip [$core xMin] $strip_low [$core xMax] $strip_high]
  foreach sram $srams {
    lassign $sram x_low y_low x_high y_high
    foreach other $srams {
      lassign $other other_x_low other_y_low
      if {$other_y_low == $y_low && $other_x_low > $x_high && $other_x_low - $x_high < $x_high - $x_low} {
        lappend areas [list gap $x_high $y_low $other_x_low $y_high]
      }
    }
  }
  set groups {strip gap other}
  set limited {strip gap other}
} else {
  lappend areas [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set groups {core}
  set limited {core}
}

proc area_of {x y} {
  if {$::groups eq "core"} {
    return core
  }
  foreach area $::areas {
    lassign $area name x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return $name
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Distance from each register to the nearest cluster
# ----------------------------------------------------------------------------
# The distance runs from the register's centre to the nearest box of a
# cluster's gates and flop, the ties left out.
proc away {x y box} {
  lassign $box x_low y_low x_high y_high
  expr {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)}
}

set measured {}
foreach number $numbers {
  set boxes($number) {}
  foreach inst $cluster($number) {
    if {[kind_of $inst] ni {tielo tiehi}} {
      set box [$inst getBBox]
      lappend boxes($number) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes($number)] == 0} {
    continue
  }
  lappend measured $number
  set bounds($number) [list [tcl::mathfunc::min {*}[lmap box $boxes($number) { lindex $box 0 }]] \
                            [tcl::mathfunc::min {*}[lmap box $boxes($number) { lindex $box 1 }]] \
                            [tcl::mathfunc::max {*}[lmap box $boxes($number) { lindex $box 2 }]] \
                            [tcl::mathfunc::max {*}[lmap box $boxes($number) { lindex $box 3 }]]]
  set nearest_count($number) 0
  set nearest_worst($number) 0
}
foreach group $groups {
  set group_count($group) 0
  set group_over($group)  0
  set group_worst($group) {-1 "" 0 0 ""}
}

set beyond {}
foreach register $registers {
  lassign $register name x y
  set group [area_of $x $y]
  incr group_count($group)
  if {[llength $measured] == 0} {
    continue
  }

  set best   -1
  set choice ""
  foreach number $measured {
    if {$best >= 0 && [away $x $y $bounds($number)] >= $best} {
      continue
    }
    foreach box $boxes($number) {
      set distance [away $x $y $box]
      if {$best < 0 || $distance < $best} {
        set best   $distance
        set choice $number
      }
    }
  }
  incr nearest_count($choice)
  set nearest_worst($choice) [expr {max($nearest_worst($choice), $best)}]
  if {$best / $dbu > $limit} {
    incr group_over($group)
    lappend beyond [format "  %-6s %9.2f  %s at (%.2f, %.2f), cluster %s" $group [expr {$best / $dbu}] $name \
                      [expr {$x / $dbu}] [expr {$y / $dbu}] $choice]
  }
  if {$best > [lindex $group_worst($group) 0]} {
    set group_worst($group) [list $best $name $x $y $choice]
  }
}

say ""
say "Registers and their nearest cluster (um, from the register's centre)"
say [format "  %-6s %9s %9s %6s %9s  %s" Area Registers Largest Over Limit "Farthest register"]
set faults {}
set headline {}
foreach group $groups {
  lassign $group_worst($group) worst name x y choice
  set bound [expr {$group in $limited ? [format %.1f $limit] : "none"}]
  if {$worst < 0} {
    say [format "  %-6s %9d %9s %6s %9s" $group $group_count($group) - - $bound]
    continue
  }
  set worst_um [expr {$worst / $dbu}]
  say [format "  %-6s %9d %9.2f %6s %9s  %s at (%.2f, %.2f), cluster %s" $group $group_count($group) $worst_um \
         [expr {$group in $limited ? $group_over($group) : "-"}] $bound $name [expr {$x / $dbu}] [expr {$y / $dbu}] $choice]
  lappend headline [format "%s %.2f um over %d registers" $group $worst_um $group_count($group)]
  if {$group in $limited && $worst_um > $limit} {
    lappend faults [format "%d registers of the %s farther than %.1f um, largest %.2f um from %s to cluster %s" \
                      $group_over($group) $group $limit $worst_um $name $choice]
  }
}
if {[llength $beyond]} {
  say ""
  say "Registers beyond the limit (um)"
  foreach line $beyond {
    say $line
  }
}
if {[llength $measured] == 0} {
  lappend faults "no cluster to measure from"
}
if {[llength $registers] == 0} {
  lappend faults "no register found"
}
say ""
say "Clusters"
say [format "  %-7s %9s %9s %10s %9s" Cluster "x um" "y um" "Nearest to" Largest]
foreach number $measured {
  lassign $bounds($number) x_low y_low
  say [format "  %-7s %9.2f %9.2f %10d %9.2f" $number [expr {$x_low / $dbu}] [expr {$y_low / $dbu}] \
         $nearest_count($number) [expr {$nearest_worst($number) / $dbu}]]
}
if {$groups ne "core"} {
  say ""
  say [format "Strip %.2f to %.2f um, %d SRAM gaps" [expr {$strip_low / $dbu}] [expr {$strip_high / $dbu}] \
         [expr {[llength $areas] - 1}]]
}
verdict ${check}_distance $faults "largest distance [join $headline {; }] (limit [format %.1f $limit] um on [join $limited { and }])"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_report
if {[llength $failures]} {
  exit 1
}
