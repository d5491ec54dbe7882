source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Every port that switches gets a buffer of its own.
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -skip_initial_place -density $place_density -skip_io
if {[info exists pin_side_cells]} {
  foreach {pattern port} $pin_side_cells {
    place_beside_pin $pattern $port 3.0
  }
}

estimate_parasitics -placement
repair_design

# Both modes hold scan_en constant, so the timer gives its tree no slew to
# repair until the case analysis is taken off.
unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
repair_design
read_constraints

repair_setup_to $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage
