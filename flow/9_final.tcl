source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 8_route {SS FF}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
write_verilog -remove_cells [concat $filler_cells $tap_cell] [stage_file $stage v]

# timing on extracted wires
read_signoff_parasitics $stage
report_stage
report_clock_skew >> [stage_file $stage rpt]
report_clock_latency >> [stage_file $stage rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [stage_file $stage rpt]
