# ============================================================================
# count_cells.tcl : placed cells of a routed level by kind
# ============================================================================

foreach lef $::env(COUNT_LEFS) {
  read_lef $lef
}
foreach lib $::env(COUNT_LIBS) {
  read_liberty $lib
}
read_def $::env(COUNT_DEF)

set block [ord::get_db_block]
set level [$block getName]

# ----------------------------------------------------------------------------
# Masters by function
# ----------------------------------------------------------------------------
# The LEF class marks the physical-only cells and the macros; every other
# master must have a Liberty cell, whose function decides its kind.
proc master_kind {master} {
  set name [$master getName]
  switch -glob -- [$master getType] {
    BLOCK*        { return macro }
    CORE_WELLTAP  { return tap }
    ENDCAP*       { return tap }
    CORE_TIEHIGH  { return tie }
    CORE_TIELOW   { return tie }
    CORE_SPACER   {
      if {[string match DECAP* $name]} {
        return decap
      }
      return fill
    }
  }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    return unknown
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  set outputs 0
  set clocks 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return flop
    }
    if {[get_property $pin is_clock]} {
      incr clocks
    }
    if {[get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  if {$clocks > 0} {
    return clock_gate
  }
  if {$outputs > 0} {
    return logic
  }
  return unknown
}

# Clock pins of flops, clock gates and macros
proc clock_pins {master} {
  set pins {}
  foreach cell [get_lib_cells -quiet */[$master getName]] {
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend pins [get_property $pin name]
      }
    }
  }
  return $pins
}

array set kind_of_master {}
array set clock_pins_of {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind_of_master([$master getName]) [master_kind $master]
    set clock_pins_of([$master getName]) [clock_pins $master]
  }
}

# ----------------------------------------------------------------------------
# Every instance starts with the kind of its master
# ----------------------------------------------------------------------------
array set kind {}
set unplaced {}
foreach inst [$block getInsts] {
  set kind($inst) $kind_of_master([[$inst getMaster] getName])
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Walks through chains of buffers and inverters
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
  return [expr {$::kind_of_master([[$inst getMaster] getName]) in {buffer inverter}}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# A repeater takes the role unless an earlier rule gave it one.
proc claim {inst role} {
  if {$::kind($inst) in {buffer inverter}} {
    set ::kind($inst) $role
  }
}

# From a net back to the driver of its chain. The walk passes clock gates
# only when it follows a clock. It returns the driver that ends the chain.
proc walk_back {net role through_gates} {
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        return "port [[lindex $ports 0] getName]"
      }
      return "undriven"
    }
    if {[is_repeater $driver]} {
      claim $driver $role
      set net [[signal_input $driver] getNet]
      continue
    }
    if {$through_gates && $::kind_of_master([[$driver getMaster] getName]) eq "clock_gate"} {
      set clock [lindex $::clock_pins_of([[$driver getMaster] getName]) 0]
      set net [[$driver findITerm $clock] getNet]
      continue
    }
    return "cell [$driver getName]"
  }
  return "undriven"
}

# From a net forward through every repeater that it feeds
proc walk_forward {net role} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists ::walked($role,$net)]} {
      continue
    }
    set ::walked($role,$net) 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set inst [$iterm getInst]
        claim $inst $role
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock-tree buffers and inverters
# ----------------------------------------------------------------------------
# Every clock pin of a flop, clock gate or macro is traced back to its root.
foreach inst [$block getInsts] {
  if {$kind($inst) ni {flop clock_gate macro}} {
    continue
  }
  foreach pin $clock_pins_of([[$inst getMaster] getName]) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      walk_back [$iterm getNet] clock_tree 1
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The router's hold repair names its buffers holdN.
foreach inst [$block getInsts] {
  if {$kind($inst) eq "buffer" && [regexp {^hold[0-9]+$} [$inst getName]]} {
    set kind($inst) hold
  }
}

# ----------------------------------------------------------------------------
# Broadcast and lane-bus repeaters of the top
# ----------------------------------------------------------------------------
# Both follow nets between the top's ports, SRAMs, lane flops and tiles, so
# a level without tile macros has neither.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    aru_tile       { lappend tiles $inst }
    fakeram_256x64 { lappend srams $inst }
  }
}

array set broadcast_roots {}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {[string match bcast* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set root [walk_back [$iterm getNet] broadcast 0]
      regsub {^(cell|port) ([^.\[]*).*} $root {\1 \2} root
      incr broadcast_roots($root)
    }
  }
}

# Lane-bus ends: the west ports, every signal pin of an SRAM, the tiles'
# lane and decision pins, and the data pins of the lane front ends' flops.
set lane_sinks {}
set lane_sources {}
if {[llength $tiles] > 0} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^(hdr|dec)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend lane_sources [$bterm getNet]
    } else {
      lappend lane_sinks [$bterm getNet]
    }
  }
  foreach inst [concat $tiles $srams] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$pin in $clock_pins_of([[$inst getMaster] getName])} {
        continue
      }
      if {[[$inst getMaster] getName] eq "aru_tile" && ![regexp {^(lane|dec)_} $pin]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend lane_sources [$iterm getNet]
      } else {
        lappend lane_sinks [$iterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {$kind($inst) ne "flop" || ![string match g_lane* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {$pin eq "D"} {
        lappend lane_sinks [$iterm getNet]
      } elseif {$pin in {Q QN}} {
        lappend lane_sources [$iterm getNet]
      }
    }
  }
}
foreach net $lane_sinks {
  walk_back $net lane_bus 0
}
foreach net $lane_sources {
  walk_forward $net lane_bus
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A buffer that the layout put on a port has that port on its input or
# output net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$kind($inst) eq "buffer"} {
      set kind($inst) port_buffer
    }
  }
}

# ----------------------------------------------------------------------------
# What the hold buffers drive
# ----------------------------------------------------------------------------
# Each hold buffer's chain is followed to the pins that end it.
array set hold_ends {}
foreach inst [$block getInsts] {
  if {$kind($inst) ne "hold"} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set sink_kind $kind($sink)
    switch -- $sink_kind {
      flop       { set end "flop [[$iterm getMTerm] getName] pin" }
      macro      { set end "[[$sink getMaster] getName] pin" }
      clock_gate { set end "clock gate enable" }
      hold       { set end "another hold buffer" }
      default    { set end "other cell ($sink_kind)" }
    }
    incr hold_ends($end)
  }
  foreach bterm [$output getBTerms] {
    incr hold_ends(port)
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set rows {
  tap          "Taps, tap rows and row ends"  "LEF class CORE WELLTAP"
  fill         "Fill"                         "LEF class CORE SPACER, not DECAP*"
  decap        "Decaps"                       "LEF class CORE SPACER, master DECAP*"
  macro        "Macros"                       "LEF class BLOCK (SRAMs, tiles)"
  tie          "Tie cells"                    "LEF class CORE TIEHIGH or TIELOW"
  flop         "Flops"                        "Liberty register clock pin"
  clock_gate   "Clock gates"                  "Liberty clock pin, no register clock"
  clock_tree   "Clock-tree buffers, inverters" "on a chain back from a clock pin"
  hold         "Hold buffers"                 "buffer named holdN by hold repair"
  broadcast    "Broadcast repeaters"          "on a chain back from a tile bcast pin"
  lane_bus     "Lane-bus repeaters"           "on a chain to or from a lane end"
  port_buffer  "Port buffers"                 "buffer on a port net"
  buffer       "Other buffers"                "Liberty buffer, no rule above"
  inverter     "Other inverters"              "Liberty inverter, no rule above"
  logic        "Logic"                        "Liberty cell with an output"
  unknown      "Unclassified"                 "none of the above"
}

array set count {}
foreach {key label rule} $rows {
  set count($key) 0
}
foreach inst [array names kind] {
  incr count($kind($inst))
}

set physical [expr {$count(tap) + $count(fill) + $count(decap)}]
set total    [llength [$block getInsts]]
set cells    [expr {$total - $physical - $count(macro)}]

set report [open $::env(COUNT_REPORT) w]
puts $report "Level $level, [file tail $::env(COUNT_DEF)]"
puts $report ""
puts $report [format "%-31s %9s  %s" Kind Cells Rule]
puts $report [string repeat - 84]
foreach {key label rule} $rows {
  puts $report [format "%-31s %9d  %s" $label $count($key) $rule]
}
puts $report [string repeat - 84]
puts $report [format "%-31s %9d" "All instances" $total]
puts $report [format "%-31s %9d" "Physical-only" $physical]
puts $report [format "%-31s %9d" "Cells less physical and macros" $cells]
puts $report ""

# Repeaters by the name that the step which placed them gave
set repeaters {clock_tree hold broadcast lane_bus port_buffer buffer inverter}
array set named {}
foreach inst [array names kind] {
  if {$kind($inst) ni $repeaters} {
    continue
  }
  set prefix [$inst getName]
  if {[string match _* $prefix]} {
    set prefix "_N_ (synthesis)"
  } else {
    regsub {[0-9.\\\[].*} $prefix {} prefix
    set prefix [string trimright $prefix _]
  }
  incr named($prefix,$kind($inst))
  set prefixes($prefix) 1
}
puts $report "Repeaters by instance name"
puts $report [format "  %-22s %7s %7s %7s %7s %7s %7s %7s" Name Clock Hold Bcast Lane Port Buffer Invert]
foreach prefix [lsort [array names prefixes]] {
  set line [format "  %-22s" $prefix]
  foreach key $repeaters {
    set value 0
    if {[info exists named($prefix,$key)]} {
      set value $named($prefix,$key)
    }
    append line [format " %7d" $value]
  }
  puts $report $line
}
puts $report ""

if {[llength $tiles] > 0} {
  puts $report "Broadcast chains by the driver that starts them"
  foreach root [lsort [array names broadcast_roots]] {
    puts $report [format "  %-29s %9d" $root $broadcast_roots($root)]
  }
  puts $report ""
}

# Broadcast repeaters that also load the merge or other logic
if {[llength $tiles] > 0} {
  array set shared_kinds {}
  foreach inst [array names kind] {
    if {$kind($inst) ne "broadcast"} {
      continue
    }
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && $kind([$iterm getInst]) ni {broadcast hold macro}} {
        incr shared_kinds($kind([$iterm getInst]))
      }
    }
  }
  puts $report "Loads of broadcast repeaters outside the broadcast chains"
  foreach key [lsort [array names shared_kinds]] {
    puts $report [format "  %-29s %9d" $key $shared_kinds($key)]
  }
  puts $report ""
}

puts $report "Hold-buffer sinks"
foreach end [lsort [array names hold_ends]] {
  puts $report [format "  %-29s %9d" $end $hold_ends($end)]
}
puts $report ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set faults {}
if {$count(unknown) > 0} {
  set names {}
  foreach inst [array names kind] {
    if {$kind($inst) eq "unknown" && [llength $names] < 5} {
      lappend names "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  lappend faults "$count(unknown) cells fit no rule, such as [join $names {, }]"
}
if {[llength $unplaced] > 0} {
  lappend faults "[llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
}
if {[llength $tiles] > 0 && $count(broadcast) == 0} {
  lappend faults "no repeater found on the broadcast"
}
foreach fault $faults {
  puts $report "FAIL $level: $fault"
}
close $report

if {[llength $faults] > 0} {
  puts "FAIL $level: [join $faults {; }]"
  exit 1
}
puts "PASS $level: $cells cells, $physical physical-only, $count(macro) macros"
exit 0
