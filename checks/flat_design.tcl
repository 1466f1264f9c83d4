# ============================================================================
# flat_design.tcl : both levels linked flat for timing
# ============================================================================

set top_module  aru_top
set tile_module aru_tile
set corner      $::env(CORNER)
set failures    {}

proc fail {key text} {
  lappend ::failures $key
  puts "FAIL $key: $text"
}

proc note {text} {
  puts "  $text"
}

# A missing file stops the check here, before any figure is printed.
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable names no file"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "$variable: no file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist  [input_file TOP_NETLIST]
set top_spef     [input_file TOP_SPEF_$corner]
set tile_netlist [input_file TILE_NETLIST]
set tile_spef    [input_file TILE_SPEF_$corner]
set constraints  [input_file SDC]

note "commit [exec git -C $::env(PROJECT) rev-parse --short HEAD]"
foreach path [list $top_netlist $top_spef $tile_netlist $tile_spef $constraints] {
  note "[string range [lindex [exec sha256sum $path] 0] 0 11] $path"
}

# ----------------------------------------------------------------------------
# Liberty at the corner
# ----------------------------------------------------------------------------
source $::env(PROJECT)/checks/corner_liberty.tcl

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $top_module

set tiles [get_cells -quiet -filter "ref_name == $tile_module" *]
if {[llength $tiles] == 0} {
  error "$top_module holds no instance of $tile_module"
}
set tile_names [lmap tile $tiles { get_full_name $tile }]

# A stub of the tile among the top's modules would leave every copy empty.
foreach tile $tile_names {
  set cells [llength [get_cells -quiet [string map {[ \\[ ] \\]} $tile]/*]]
  if {$cells == 0} {
    error "$tile holds no cells of the tile netlist"
  }
}
note "[llength $tiles] copies of $tile_module with $cells cells each: [join $tile_names {, }]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $top_spef
foreach tile $tile_names {
  read_spef -path $tile $tile_spef
}

# A driver that has loads must have its wires. Tie cells drive constants,
# which are never timed, so their nets may go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "no pin or port '$name' in the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  if {[get_property $driver is_port] == 0 &&
      [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  error "[llength $bare] loaded nets have no parasitics, first [lrange $bare 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints on the built trees
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the tree, which the helper
# sourced by the constraints finds only with this flag set.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
