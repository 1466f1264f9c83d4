# ============================================================================
# aru_top_func.sdc : routing unit top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 833.3
set fab_period  2500.0
set tck_period  20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]
create_clock -name tap_tck  -period $tck_period  [get_ports tap_tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# core_clk: west edge, headers and decisions
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 375.0 [get_ports {hdr_valid[*] hdr_data[*]}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {hdr_valid[*] hdr_data[*]}]
set_output_delay {*}$core_outside -max 415.0 [get_ports {hdr_ready[*] dec_valid[*] dec_data[*]}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {hdr_ready[*] dec_valid[*] dec_data[*]}]

# ----------------------------------------------------------------------------
# core_clk: south edge, depth updates and hints
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 335.0 [get_ports {dep_* hint_*}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {dep_* hint_*}]

# ----------------------------------------------------------------------------
# core_clk: north edge, reset
# ----------------------------------------------------------------------------
# The core reset comes from a register of the switch's reset controller,
# which stands as far from the block as the header sources, so it gets
# their budget.
set_input_delay  {*}$core_outside -max 375.0 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0.0   [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# core_clk: east edge, scan
# ----------------------------------------------------------------------------
# The scan enable stays free here, so that shift paths are timed and
# repaired at the core period. The tester's registers sit at the east edge,
# so a tenth of the period outside leaves the rest for the wire to the far
# tiles. Chain 39 belongs to the fabric domain. The tester launches scan_en
# against core_clk alone, so the enables of chain 39 take it under the
# crossing bound like any other path from core_clk to fab_clk. A second
# delay from fab_clk would time it into the core registers as a crossing
# as well, which no tester drives.
set scan_outside [expr {0.1 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_outside [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0           [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0           [get_ports {scan_out[*]}]

set fab_scan_outside [expr {0.1 * $fab_period}]
set_input_delay  {*}$fab_outside -max $fab_scan_outside [get_ports {scan_in[39]}] -add_delay
set_input_delay  {*}$fab_outside -min 0.0               [get_ports {scan_in[39]}] -add_delay
set_output_delay {*}$fab_outside -max $fab_scan_outside [get_ports {scan_out[39]}] -add_delay
set_output_delay {*}$fab_outside -min 0.0               [get_ports {scan_out[39]}] -add_delay

# ----------------------------------------------------------------------------
# fab_clk: east edge, AHB-Lite and reset
# ----------------------------------------------------------------------------
# The fabric reset comes from the same fabric as the bus, with its budget.
set_input_delay  {*}$fab_outside -max 1250.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                                                         ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay  {*}$fab_outside -min 0.0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                                                         ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_output_delay {*}$fab_outside -max 1250.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -min 0.0    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# ----------------------------------------------------------------------------
# tap_tck: east edge, test access port
# ----------------------------------------------------------------------------
# The TAP master drives TMS, TDI and TRST on the falling edge of TCK, half
# a period before the block samples them. TDO leaves on the falling edge
# and must be valid a quarter period before the master's rising edge.
set_input_delay  {*}$tck_outside -max [expr {0.5 * $tck_period}] [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay  {*}$tck_outside -min 0.0                         [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$tck_outside -max [expr {0.25 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0.0                         [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The fabric and core clocks are asynchronous. Requests and acknowledges
# pass two-stage synchronizers, and the held address, data and read word
# are stable for two destination cycles before they are sampled. One core
# period bounds every crossing wire, so that skew between its bits stays
# inside that window. Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# The MBIST request from the TAP and its status back cross the same way,
# through two-stage synchronizers, with the same bound for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck] $core_period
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
