# ============================================================================
# aru_tile_shift.sdc : decision tile, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds the scan enable high, so every flop takes its scan input and
# every clock gate passes the clock. The implementation flow leaves this
# line out and times shift paths through the functional constraints.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The split between top and tile is that of the functional mode, 65% of the
# period outside the tile.
set external [expr {0.65 * $shift_period}]

# Scan
set_input_delay  {*}$outside -max $external [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $external [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {scan_out[*]}]

# Broadcast, table entries and configuration
set_input_delay  {*}$outside -max $external [get_ports {bcast[*] cfg[*] tile_id[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {bcast[*] cfg[*] tile_id[*]}]
set_input_delay  {*}$outside -max $external [get_ports {lane_valid[*] lane_entry[*] lane_side[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {lane_valid[*] lane_entry[*] lane_side[*]}]

# Decisions
set_output_delay {*}$outside -max $external [get_ports {dec_valid[*] dec_data[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {dec_valid[*] dec_data[*]}]

# Reset
set_input_delay  {*}$outside -max $external [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0.0       [get_ports core_rst_n]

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
