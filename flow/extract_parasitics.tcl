# ============================================================================
# extract_parasitics.tcl : parasitics of a routed level from its DEF
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The extraction rules hold no via resistance, so the cuts take the
# platform's values, which the wire estimates of the flow also use. They
# are given in the units of the kit's Liberty, which one library sets.
read_liberty $::env(EXTRACT_UNITS_LIBERTY)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
