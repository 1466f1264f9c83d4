# ============================================================================
# corner_liberty.tcl : the kit's cells and the table SRAM at one corner
# ============================================================================

# Every standard cell group at each threshold voltage, in the releases that
# the platform's configuration names. The kit also holds a later FF release
# of the SIMPLE RVT cells, which the layout never used.
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

foreach vt {L R SL} {
  dict for {group release} $releases {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      error "corner $corner: [llength $found] Liberty files of $group ${vt}VT"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAM has one typical view, which the constraints derate.
read_liberty $lib_dir/fakeram_256x64.lib
