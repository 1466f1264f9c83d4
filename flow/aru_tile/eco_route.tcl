# ============================================================================
# eco_route.tcl : routes the ECO's nets around held wiring
# ============================================================================

set eco_dir $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $eco_dir/1_netlist.def
set block [ord::get_db_block]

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
# Held wiring
# ----------------------------------------------------------------------------
# The router moves neighbouring wires and clock trunks whenever it routes,
# and FIXED wires or dont_touch nets do not stop it. Every net that the ECO
# leaves alone is turned into a special net here, with its shapes as
# special wiring, so that it stands as an obstruction of its own net.
set held  0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set x [expr {[$shape xMin] - [$bbox xMin]}]
      set y [expr {[$shape yMin] - [$bbox yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "ECO: $held nets held as special wiring, $boxes shapes"

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -guide_file $eco_dir/2_route.guide -verbose
detailed_route -output_drc $eco_dir/2_route_drc.rpt -verbose 1

set violations 0
if {[file exists $eco_dir/2_route_drc.rpt]} {
  set handle [open $eco_dir/2_route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "ECO: router violations $violations"
if {$violations} {
  error "ECO: the router left $violations violations"
}

foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "ECO: net $name has no wiring after routing"
  }
}

check_antennas -report_file $eco_dir/2_route_antenna.rpt

write_def $eco_dir/2_route.def
