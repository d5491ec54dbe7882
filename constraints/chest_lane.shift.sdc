# clk
create_clock -name clk -period 5000 [get_ports clk]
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
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The top holds rst_n high while it shifts, since scan_mode takes the top's
# reset pin past its synchronizer to this port.
set_case_analysis 1 [get_ports rst_n]

# drive and load
if {![info exists ::lane_views] || !$::lane_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
# The top's chains reach these ports through its own flops, so a fifth of the
# shift period is left on either side.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# operation and result ports
set lane_in [get_ports {op_valid op_row[*] op_vec[*] op_tag}]
set_input_delay {*}$outside -max 1000 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set lane_out [get_ports {res_valid res_data[*] res_tag}]
set_output_delay {*}$outside -max 1000 $lane_out
set_output_delay {*}$outside -min 0 $lane_out
