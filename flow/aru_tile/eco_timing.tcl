# ============================================================================
# eco_timing.tcl : slack of the ECO's paths on one routed tile
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner WC $::env(ECO_TIMING_SPEF)
read_spef -corner BC $::env(ECO_TIMING_SPEF)

set taken {}
if {$::env(ECO_TIMING_TAKEN) ne ""} {
  set handle [open $::env(ECO_TIMING_TAKEN)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend taken [string trim $line]
    }
  }
  close $handle
}

# Worst path of a query at one scene: slack (ps) and endpoint
proc worst {scene delay arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -scenes $scene]
  if {![llength $ends]} {
    return [list - -]
  }
  set end [lindex $ends 0]
  return [list [sta::format_time [$end slack] 1] [get_full_name [$end pin]]]
}

set out [open $::env(ECO_TIMING_REPORT) w]
puts $out [join {lane path setup_ps_SS setup_end hold_ps_FF hold_end} \t]
foreach lane {0 1} {
  set prefix "g_lane\[$lane\].u_lane"
  set detour [get_cells "$prefix.t3_detour\$_DFF_P_"]
  set vc     [get_cells "$prefix.t3_vc*\$_DFF_P_"]
  set queries [list t3_detour [list -from $detour] t3_vc [list -from $vc]]

  # the lane's new gates drive its eco_lane nets
  set gates {}
  foreach name $taken {
    set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
    if {$net ne "NULL" && [string match "eco_lane${lane}_*" [$net getName]]} {
      lappend gates $name
    }
  }
  foreach gate $gates {
    lappend queries "through $gate" [list -through [get_pins $gate/Y]]
  }

  foreach {name arguments} $queries {
    lassign [worst WC max $arguments] setup setup_end
    lassign [worst BC min $arguments] hold hold_end
    puts $out [join [list $lane $name $setup $setup_end $hold $hold_end] \t]
  }
}
close $out
