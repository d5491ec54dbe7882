# clk
# 1.6 GHz speed grade. The neighbours keep their share of the cycle, so the
# port budgets below scale with the period.
set clk_period 625.0
create_clock -name clk -period $clk_period [get_ports clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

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
# Mission mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# dmrs interface (clk)
set clk_outside [at_mean_arrival clk]
set dmrs_in [get_ports {dmrs_valid dmrs_data[*] dmrs_last}]
set_input_delay {*}$clk_outside -max 281 $dmrs_in
set_input_delay {*}$clk_outside -min 0 $dmrs_in
set_output_delay {*}$clk_outside -max 281 [get_ports dmrs_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports dmrs_ready]

# slot interface (clk)
set slot_in [get_ports {slot_valid slot_desc[*]}]
set_input_delay {*}$clk_outside -max 249 $slot_in
set_input_delay {*}$clk_outside -min 0 $slot_in
set_output_delay {*}$clk_outside -max 249 [get_ports slot_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports slot_ready]

# est interface (clk)
set_input_delay {*}$clk_outside -max 313 [get_ports est_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports est_ready]
set est_out [get_ports {est_valid est_data[*] est_last}]
set_output_delay {*}$clk_outside -max 313 $est_out
set_output_delay {*}$clk_outside -min 0 $est_out

# csr interface (reg_clk)
set reg_outside [at_mean_arrival reg_clk]
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $csr_in
set_input_delay {*}$reg_outside -min 0 $csr_in
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -max 5000 $csr_out
set_output_delay {*}$reg_outside -min 0 $csr_out

# scan ports
# Chain 15 holds the reg_clk flops and the other chains the clk flops. The
# ports carry nothing in this mode. A nominal 100 ps keeps their paths timed.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max 100 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 100 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$reg_outside -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# resets
# Both resets assert asynchronously into their synchronizers, so they have no
# clock relation. The bound keeps each one inside a clk cycle of every
# register that it reaches, and the hold check is dropped because the
# synchronizer absorbs a release near the edge.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n reg_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# A reset also drops the ready and valid outputs of its domain in the cycle
# that it asserts, through the synchronizer's clear. That path gets one cycle
# of its own clock, from which the output budget is taken.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_ports {dmrs_ready slot_ready est_valid}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n] -to [get_ports csr_ack]

# clock crossings
# Every crossing between clk and reg_clk is a synchronizer or data held stable
# by the request and acknowledge handshake, which waits two cycles of the
# receiving clock. One clk period bounds the data and the qualifier alike, so
# the data settles before the qualifier is seen, and hold does not apply
# between the two clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
