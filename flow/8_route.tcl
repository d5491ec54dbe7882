source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 7_cts {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global route
# A route that ends with overflow stops the stage here.
global_route -congestion_report_file [stage_file $stage.congestion rpt] -verbose

# repair on global routes
# The chains are ordered again by the clock arrivals on routed clock wires,
# which move by a few ps from the tree stage's estimate.
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] scan_order.tcl]
order_chains_by_arrival [stage_file $stage.scan_order txt]
estimate_parasitics -global_routing
repair_design
repair_setup_to $setup_margin
repair_hold $route_hold_margin
repair_shift_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
lassign [layer_range $signal_layers] bottom_layer top_layer
detailed_route -output_drc [stage_file $stage.drc rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The stage is saved first, since extraction reads its DEF.
save_stage

read_signoff_parasitics $stage
report_stage
set report [open [stage_file $stage rpt] a]
puts $report "antenna violations before repair $antennas, after [check_antennas]"
close $report
