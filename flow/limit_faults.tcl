# ============================================================================
# limit_faults.tcl : pins over their slew or capacitance limit
# ============================================================================

# Each pin over a limit, as {kind pin} and its slack in ps or fF. A line of
# the report that is not read stops the run.
proc limit_faults {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
  set faults [dict create]
  set kind   ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind cap
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} \
                                 $line -> name limit value slack]} {
      dict set faults "$kind $name" $slack
    } else {
      error "unread line in the limit report: $line"
    }
  }
  return $faults
}

