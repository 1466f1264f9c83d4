# ============================================================================
# eco_final.tcl : routed ECO nets spliced into the patched database
# ============================================================================

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/1_netlist.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changed {}
set handle [open $eco_dir/eco_nets.txt]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend changed $name
  }
}
close $handle

# ----------------------------------------------------------------------------
# Wiring of the scratch route
# ----------------------------------------------------------------------------
# Each changed net's ROUTED statement is read from the scratch DEF and
# encoded again, path by path, as the DEF reader does.
set handle [open $eco_dir/2_route.def]
set text [read $handle]
close $handle
set first [string first "\nNETS " $text]
set last  [string first "\nEND NETS" $text]
if {$first < 0 || $last < 0} {
  error "ECO: no NETS section in $eco_dir/2_route.def"
}
set entries [dict create]
foreach entry [split [string range $text $first $last] ";"] {
  set tokens [regexp -all -inline {\S+} $entry]
  set start [lsearch -exact $tokens -]
  if {$start < 0} {
    continue
  }
  set name [string map {\\ {}} [lindex $tokens [expr {$start + 1}]]]
  if {[lsearch -exact $changed $name] >= 0} {
    dict set entries $name [lrange $tokens $start end]
  }
}

proc via_named {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  if {$via eq "NULL"} {
    error "ECO: no via $name"
  }
  return $via
}

set shapes 0
foreach name $changed {
  if {![dict exists $entries $name]} {
    error "ECO: the scratch route holds no entry of $name"
  }
  set tokens [dict get $entries $name]
  set routed [lsearch -exact $tokens ROUTED]
  if {$routed < 0} {
    error "ECO: net $name is not routed in the scratch DEF"
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "ECO: net $name still has wiring in the patched database"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index [expr {$routed + 1}]
  set count [llength $tokens]
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      incr index
      continue
    }
    if {[string match +* $token]} {
      break
    }
    set layer [$tech findLayer $token]
    if {$layer eq "NULL"} {
      error "ECO: net $name: unexpected '$token' in its wiring"
    }
    $encoder newPath $layer ROUTED
    incr index
    while {$index < $count} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -exact -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 7}]
      } elseif {$token eq "NEW" || [string match +* $token]} {
        break
      } else {
        set via [via_named $token]
        if {[string match *dbTechVia $via]} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
        incr index
      }
      incr shapes
    }
  }
  $encoder end
}
puts "ECO: [llength $changed] nets spliced, $shapes points, vias and patches"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# No cell moved, so the rows are as full as before and the filler
# placement must add nothing.
set cells [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr {[llength [$block getInsts]] - $cells}]
puts "ECO: filler placement added $added cells"
if {$added != 0} {
  error "ECO: filler placement added $added cells to a metal-only change"
}

write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_def $eco_dir/3_final.def
