# clk
# 1.6 GHz speed grade
create_clock -name clk -period 625.0 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Mission mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# drive and load
# The timing views are written without a driving cell, so that the clock
# port's driver is not counted into every arc.
if {![info exists ::lane_views] || !$::lane_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# operation and result ports
# Both sides of every lane port are flops. The top's flop and its wire across
# the core take 400 ps, which leaves the lane a buffer and the setup.
set outside [at_mean_arrival clk]
set lane_in [get_ports {rst_n op_valid op_row[*] op_vec[*] op_tag}]
set_input_delay {*}$outside -max 400 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set lane_out [get_ports {res_valid res_data[*] res_tag}]
set_output_delay {*}$outside -max 400 $lane_out
set_output_delay {*}$outside -min 0 $lane_out

# scan ports
# The chains carry nothing in this mode. A nominal 100 ps keeps their paths
# timed.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
