# ============================================================================
# flat_timing.tcl : setup and hold across the tile boundary
# ============================================================================

set mode   $::env(MODE)
set scene  [string tolower $::env(CORNER)]_$mode
set report $::env(REPORT_DIR)
file mkdir $report

if {[catch { source $::env(PROJECT)/checks/flat_design.tcl } message]} {
  puts "FAIL flat_timing_$scene: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Clocks at every register
# ----------------------------------------------------------------------------
with_output_to_variable unclocked { check_setup -no_clock -verbose }
if {[string trim $unclocked] ne ""} {
  fail flat_timing_clocks_$scene "registers without a clock"
  puts $unclocked
}

# ----------------------------------------------------------------------------
# Worst path of every endpoint
# ----------------------------------------------------------------------------
# The level of a pin is the tile whose name leads it, else the top.
proc level {pin} {
  set head [lindex [split $pin /] 0]
  if {$head in $::tile_names && [string first / $pin] > 0} {
    return $head
  }
  return top
}

proc class_of {start end} {
  set from [level $start]
  set to   [level $end]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return inside
  }
  return across
}

# Brackets in a name are literal, not a pattern.
proc find_pin {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  if {$found eq ""} {
    set found [get_ports -quiet $pattern]
  }
  return $found
}

set path_line {^(\S+) \([^)]*\) +(\S+) \([^)]*\) +(-?[0-9]+\.[0-9]+)( \(VIOLATED\))?$}
set labels    {inside "inside tiles" across "across the boundary" top "top only"}

foreach side {max min} check {setup hold} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                  -format summary -digits 3
  }

  # Worst slack of each endpoint, over its path groups
  set worst {}
  set unparsed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line] ||
        [regexp {^Startpoint +Endpoint +Slack$} $line] || [regexp {^No paths found\.$} $line]} {
      continue
    }
    if {![regexp $path_line $line -> start end slack]} {
      incr unparsed
      if {$unparsed <= 3} {
        note "unparsed: $line"
      }
      continue
    }
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 1]} {
      dict set worst $end [list $start $slack]
    }
  }
  if {$unparsed} {
    fail flat_timing_${check}_$scene "$unparsed lines of the path summary not understood"
    continue
  }
  if {[dict size $worst] == 0} {
    fail flat_timing_${check}_$scene "no timed endpoint"
    continue
  }

  # Figures by class
  set figures {}
  foreach class [dict keys $labels] {
    dict set figures $class [list 0 0 {} 0.0 {} {}]
  }
  dict for {end found} $worst {
    lassign $found start slack
    set class [class_of $start $end]
    lassign [dict get $figures $class] count failing wns tns worst_start worst_end
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
      set worst_start $start
      set worst_end $end
    }
    dict set figures $class [list $count $failing $wns $tns $worst_start $worst_end]
  }

  # The timer's own worst slack must agree with the summary read here.
  with_output_to_variable own { report_wns -$side -digits 3 }
  if {![regexp {wns \S+ (-?[0-9.]+)} $own -> own_wns]} {
    fail flat_timing_${check}_$scene "report_wns printed '[string trim $own]'"
    continue
  }
  set all_wns [tcl::mathfunc::min {*}[lmap found [dict values $worst] { lindex $found 1 }]]
  if {abs(min($all_wns, 0.0) - $own_wns) > 0.05} {
    fail flat_timing_${check}_$scene "summary WNS $all_wns ps against report_wns $own_wns ps"
    continue
  }

  # Verdict, classes and the worst path of each
  set all_tns  [tcl::mathop::+ {*}[lmap class [dict keys $labels] { lindex [dict get $figures $class] 3 }]]
  set failing  [tcl::mathop::+ {*}[lmap class [dict keys $labels] { lindex [dict get $figures $class] 1 }]]
  set headline [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing, %s %s" \
                  $all_wns $all_tns $failing [dict size $worst] $::env(CORNER) $mode]
  if {$all_wns < 0} {
    fail flat_timing_${check}_$scene $headline
  } else {
    puts "PASS flat_timing_${check}_$scene: $headline"
  }
  note [format "%-20s %9s %8s %9s %11s  %s" class endpoints failing "WNS ps" "TNS ps" "worst endpoint"]
  set paths $report/$check.rpt
  file delete $paths
  dict for {class label} $labels {
    lassign [dict get $figures $class] count failing wns tns worst_start worst_end
    if {$count == 0} {
      note [format "%-20s %9d" $label 0]
      continue
    }
    note [format "%-20s %9d %8d %9.1f %11.1f  %s" $label $count $failing $wns $tns $worst_end]
    report_checks -path_delay $side -through [find_pin $worst_start] -to [find_pin $worst_end] \
                  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
  }
  note "worst paths of each class: $paths"
}

if {[llength $failures]} {
  exit 1
}
