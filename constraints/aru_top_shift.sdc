# ============================================================================
# aru_top_shift.sdc : routing unit top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk  -period $shift_period [get_ports fab_clk]
create_clock -name tap_tck  -period $shift_period [get_ports tap_tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The table SRAM has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]
set tck_outside  [at_mean_arrival tap_tck]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every clock runs at the shift rate, and every port keeps half the period
# outside the block.
set outside [expr {0.5 * $shift_period}]

# core_clk: chains 0 to 38, headers, decisions, depths, hints, reset
set core_inputs  [get_ports {scan_en scan_in[*] hdr_valid[*] hdr_data[*] dep_* hint_* core_rst_n}]
set core_outputs [get_ports {scan_out[*] hdr_ready[*] dec_valid[*] dec_data[*]}]
set_input_delay  {*}$core_outside -max $outside $core_inputs
set_input_delay  {*}$core_outside -min 0.0      $core_inputs
set_output_delay {*}$core_outside -max $outside $core_outputs
set_output_delay {*}$core_outside -min 0.0      $core_outputs

# fab_clk: chain 39, AHB-Lite, reset
set fab_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                            ahb_hready fab_rst_n}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab_outside -max $outside $fab_inputs
set_input_delay  {*}$fab_outside -min 0.0      $fab_inputs
set_output_delay {*}$fab_outside -max $outside $fab_outputs
set_output_delay {*}$fab_outside -min 0.0      $fab_outputs
set_input_delay  {*}$fab_outside -max $outside [get_ports {scan_in[39]}] -add_delay
set_input_delay  {*}$fab_outside -min 0.0      [get_ports {scan_in[39]}] -add_delay
set_output_delay {*}$fab_outside -max $outside [get_ports {scan_out[39]}] -add_delay
set_output_delay {*}$fab_outside -min 0.0      [get_ports {scan_out[39]}] -add_delay

# tap_tck: test access port
set_input_delay  {*}$tck_outside -max $outside [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay  {*}$tck_outside -min 0.0      [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$tck_outside -max [expr {0.25 * $shift_period}] [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0.0                           [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The clocks stay asynchronous in shift. Each chain holds one domain, so
# only the synchronizer inputs cross, bounded by one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck] $shift_period
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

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
