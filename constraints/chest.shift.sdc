# clk
create_clock -name clk -period 5000 [get_ports clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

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

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# mode
# Scan shift: every scan flop takes its scan input, and scan_mode takes the
# resets past their synchronizers straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets high while it shifts. scan_mode leads them to
# the synchronous reset of every flop, where a change would spoil the chains.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
# Chain 15 holds the reg_clk flops and the other chains the clk flops. The
# tester's budget is a fifth of the shift period on either side.
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max 1000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 1000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$reg_outside -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# functional ports (clk)
# They hold still while the tester shifts. The same fifth of the period keeps
# their paths timed.
set clk_in [get_ports {dmrs_valid dmrs_data[*] dmrs_last slot_valid slot_desc[*] est_ready}]
set_input_delay {*}$clk_outside -max 1000 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set clk_out [get_ports {dmrs_ready slot_ready est_valid est_data[*] est_last}]
set_output_delay {*}$clk_outside -max 1000 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# functional ports (reg_clk)
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -max 1000 $csr_in
set_input_delay {*}$reg_outside -min 0 $csr_in
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -max 1000 $csr_out
set_output_delay {*}$reg_outside -min 0 $csr_out

# clock crossings
# The bound is one cycle of clk in mission mode.
set clk_mission_period 625.0
# No chain crosses between the clocks, which the tester drives from separate
# pins. The crossings left are the functional ones, synchronizers or data held
# by the handshake. They keep the mission-mode bound and have no hold check
# between the clocks.
set_max_delay -ignore_clock_latency $clk_mission_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $clk_mission_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
