source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set keep_outs [plan_grid]
pdngen
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

save_stage
