# ============================================================================
# placed_top.tcl : trial clock tree and wire estimates of the placed top
# ============================================================================

set corner  SS
set output  $::env(OUTPUT_DIR)
file mkdir $output

foreach variable {TOP_DB TILE_LIB SDC} {
  if {![file isfile $::env($variable)]} {
    puts "FAIL placed_top: no file $::env($variable)"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Placed top with the routed tile's view
# ----------------------------------------------------------------------------
source $::env(PROJECT)/checks/corner_liberty.tcl
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Trial clock tree
# ----------------------------------------------------------------------------
# The placed top drives thousands of sinks from one unbuffered clock net,
# which would make every flat figure meaningless. A trial tree with the
# tile's settings stands in until the top has its own, and it is never
# written back. TREE_ARGS holds the options that bound its skew.
clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                     -sink_clustering_size 20 -sink_clustering_max_diameter 10 {*}$::env(TREE_ARGS)
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1 > $output/trial_tree_latency.rpt

# ----------------------------------------------------------------------------
# Netlist, estimated parasitics and placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement -spef_file $output/aru_top.spef
write_verilog $output/aru_top.v
write_def $output/aru_top.def
puts "PASS placed_top: trial tree and estimates in $output"
