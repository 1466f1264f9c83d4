# ============================================================================
# clock_insertion.tcl : core clock insertion to every flop and SRAM
# ============================================================================

set limit        $::env(INSERTION_LIMIT)
set to_tile_pin  $::env(TO_TILE_PIN)
set inside_tile  $::env(INSIDE_TILE)
set clock        core_clk
set sram_cell    fakeram_256x64

if {[catch { source $::env(PROJECT)/checks/flat_design.tcl } message]} {
  puts "FAIL clock_insertion: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Early and late arrival (ps) of the clock's rising source edge at a pin,
# OCV derates included.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($::clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [list $rise_early $rise_late]
      }
      if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [list $fall_early $fall_late]
      }
    }
  }
  error "no arrival of $::clock at [get_full_name $pin]: [string trim $text]"
}

set port [arrival [get_ports $clock]]

# A falling-edge register would need its own edge time, and the block has
# none on the core clock.
if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
  fail clock_insertion "registers on the falling edge of $clock, which this check does not measure"
  exit 1
}

# Latency from the port, late for the largest and early for the smallest
proc latency {pin} {
  lassign [arrival $pin] early late
  lassign $::port port_early port_late
  list [expr {$early - $port_early}] [expr {$late - $port_late}]
}

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------
# Each tile's pin is measured at the cells that its clock net reaches first
# inside the tile. The short wire between them counts to the top.
foreach tile $tile_names {
  set net   [get_nets [string map {[ \\[ ] \\]} $tile]/$clock]
  set roots {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend roots $pin
    }
  }
  if {[llength $roots] == 0} {
    fail clock_insertion "no cell of $tile on its $clock net"
    exit 1
  }
  set times [lmap root $roots { latency $root }]
  dict set tile_pin $tile [list [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]] \
                                [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]]
}

# ----------------------------------------------------------------------------
# Flops and SRAMs
# ----------------------------------------------------------------------------
set groups {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set head [lindex [split $name /] 0]
  if {$head in $tile_names} {
    set group $head
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
    set group sram
  } else {
    set group top
  }
  lassign [latency $pin] early late
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $early $late $name $name]
  }
  lassign [dict get $groups $group] count smallest largest first last
  incr count
  if {$early < $smallest} {
    set smallest $early
    set first $name
  }
  if {$late > $largest} {
    set largest $late
    set last $name
  }
  dict set groups $group [list $count $smallest $largest $first $last]
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set count    [tcl::mathop::+ {*}[lmap group [dict values $groups] { lindex $group 0 }]]
set smallest [tcl::mathfunc::min {*}[lmap group [dict values $groups] { lindex $group 1 }]]
set largest  [tcl::mathfunc::max {*}[lmap group [dict values $groups] { lindex $group 2 }]]
set last     [lindex [lsort -real -index 2 [dict values $groups]] end 4]
set pins_max [tcl::mathfunc::max {*}[lmap times [dict values $tile_pin] { lindex $times 1 }]]
set inside   {}
foreach tile $tile_names {
  if {[dict exists $groups $tile]} {
    lappend inside [expr {[lindex [dict get $groups $tile] 2] - [lindex [dict get $tile_pin $tile] 1]}]
  }
}
set inside_max [tcl::mathfunc::max {*}$inside]

set headline [format "largest %.1f ps (limit %.0f), smallest %.1f ps, %d flop and SRAM clock pins at %s" \
                $largest $limit $smallest $count $corner]
if {$largest > $limit} {
  fail clock_insertion $headline
} else {
  puts "PASS clock_insertion: $headline"
}
note "latest pin: $last"

set headline [format "largest %.1f ps to a tile's clock pin (budget %.0f)" $pins_max $to_tile_pin]
if {$pins_max > $to_tile_pin} {
  fail clock_insertion_to_tile $headline
} else {
  puts "PASS clock_insertion_to_tile: $headline"
}

set headline [format "largest %.1f ps from a tile's clock pin to its flops (budget %.0f)" $inside_max $inside_tile]
if {$inside_max > $inside_tile} {
  fail clock_insertion_in_tile $headline
} else {
  puts "PASS clock_insertion_in_tile: $headline"
}

# ----------------------------------------------------------------------------
# Table by group
# ----------------------------------------------------------------------------
note [format "%-20s %6s %9s %9s %9s %9s" group pins "pin ps" "min ps" "max ps" "inside ps"]
foreach group [concat $tile_names top sram] {
  if {![dict exists $groups $group]} {
    continue
  }
  lassign [dict get $groups $group] count low high
  if {[dict exists $tile_pin $group]} {
    set pin_late [lindex [dict get $tile_pin $group] 1]
    note [format "%-20s %6d %9.1f %9.1f %9.1f %9.1f" $group $count $pin_late $low $high [expr {$high - $pin_late}]]
  } else {
    note [format "%-20s %6d %9s %9.1f %9.1f" $group $count - $low $high]
  }
}

if {[llength $failures]} {
  exit 1
}
