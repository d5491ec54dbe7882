# power of the top from a placed or tree-stage database, before routing
# The lanes count by their TT view and the wires by the placement estimate,
# so the figure is for comparing layouts, not for sign-off.
set database $::env(ESTIMATE_DB)
set activity $::env(ESTIMATE_ACTIVITY)
set result $::env(ESTIMATE_RESULT)

foreach lib [concat $::env(KIT_LIBS_TT) $::env(SRAM_LIBS) $::env(ESTIMATE_LANE_LIB)] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/chest.func.sdc

source $::env(KIT_RC)
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

read_saif -scope chest_tb/dut $activity
report_power > [file rootname $result].rpt

set total [sta::design_power [sta::cmd_corner]]
if {[llength $total] != 24} {
  error "power estimate: [llength $total] figures where 24 were expected"
}
set file [open $result w]
puts $file [format "database %s sequential %.4f combinational %.4f clock %.4f macro %.4f" $database \
  [expr {[lindex $total 7] * 1e3}] [expr {[lindex $total 11] * 1e3}] \
  [expr {[lindex $total 15] * 1e3}] [expr {[lindex $total 19] * 1e3}]]
close $file
