# ============================================================================
# aru_top.sdc : failing timing case, core clock at 1.2 GHz
# ============================================================================

create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_input_delay  -clock core_clk -max 375.0 [get_ports din]
set_input_delay  -clock core_clk -min 0.0   [get_ports din]
set_output_delay -clock core_clk -max 415.0 [get_ports dout]
set_output_delay -clock core_clk -min 0.0   [get_ports dout]
