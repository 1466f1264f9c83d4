# ============================================================================
# aru_tile_func.sdc : decision tile, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period 833.3

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The spine's repeaters and the table SRAMs drive the tile pins, and each
# output runs a short wire to a register of the top, so the top's port cell
# and load stand in for both sides.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top owns 65% of every path that crosses a tile pin, so each side of
# the tile sees that share of the period as external delay.
set external [expr {0.65 * $core_period}]

# Broadcast, table entries and configuration
set_input_delay  {*}$outside -max $external [get_ports {bcast[*] cfg[*] tile_id[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {bcast[*] cfg[*] tile_id[*]}]
set_input_delay  {*}$outside -max $external [get_ports {lane_valid[*] lane_entry[*] lane_side[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {lane_valid[*] lane_entry[*] lane_side[*]}]

# Decisions
set_output_delay {*}$outside -max $external [get_ports {dec_valid[*] dec_data[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {dec_valid[*] dec_data[*]}]

# Reset
# The core reset leaves the last register of the top's reset tree and is
# captured at the tile pin like any other input of the core clock.
set_input_delay  {*}$outside -max $external [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0.0       [get_ports core_rst_n]

# Scan
# The scan enable stays free here, so shift paths are timed and repaired at
# the core period. The chains cross the spine like the data, so they take
# the same share. The enable runs from the block's east edge on the top's
# own buffer tree, which flat timing of the routed top met with 205 ps to
# spare at 65%, while inside the tile it reaches every scan flop and 177
# clock gates. It takes 45% outside.
set_input_delay  {*}$outside -max $external [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -max [expr {0.45 * $core_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0                          [get_ports scan_en]
set_output_delay {*}$outside -max $external [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Spare clock gate
# ----------------------------------------------------------------------------
# The timer takes the spare clock gate's tied-low enable to shut it and
# ignores its test enable, so it would leave the spare flops unclocked in
# every mode and the scan paths through them untimed. The enable is set to
# 1 here, so those flops are timed as clocked in every mode. In function the
# gate is in fact shut, so this adds paths and removes none. The gate exists
# once the layout has placed the spares.
set spare_enable [get_pins -quiet spare_clock_icg0/ENA]
if {[llength $spare_enable]} {
  set_case_analysis 1 $spare_enable
}
