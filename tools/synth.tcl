# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================
#
# gatesyn tools/synth.tcl TOP SDC OUT_DIR THREADS MACRO_LIBS RTL_FILES..

lassign $argv top sdc out_dir threads macro_libs
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first and sets the units. Macro views follow the cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Scan takes every flop as a DFFHQN, which has an SDFH twin of the same
# drive. DFFHQx4, the latches and the set-reset flop have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
              DFFASRHQNx1* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also one whose enable is held on.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results               > $out_dir/results.rpt
report_cell_usage            > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set cells  0
set flops  0
set slvt   0
set gating 0
set area   0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [expr {$area + [get_property $cell area]}]
  incr cells
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
  if {[regexp {^ICG} $master]}       { incr gating }
  if {[regexp {_SL$} $master]}       { incr slvt }
}
set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-14s %s"       design       $top]
puts $summary [format "%-14s %d"       cells        $cells]
puts $summary [format "%-14s %d"       flops        $flops]
puts $summary [format "%-14s %d"       clock_gates  $gating]
puts $summary [format "%-14s %.1f"     slvt_pct     [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $summary [format "%-14s %.1f"     area_um2     $area]
puts $summary [format "%-14s %.1f"     wns_ps       [worst_slack -max]]
puts $summary [format "%-14s %.1f"     tns_ps       [total_negative_slack -max]]
close $summary
