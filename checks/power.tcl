set folder $::env(CHECK_FOLDER)
set activity $::env(CHECK_ACTIVITY)
set result $::env(CHECK_RESULT)

# views
foreach lib [concat $::env(KIT_LIBS_TT) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

# netlists
read_verilog [file join $folder chest_lane final.v]
read_verilog [file join $folder chest final.v]
link_design chest

# parasitics
set parasitics extracted
if {[info exists ::env(CHECK_NO_PARASITICS)] && $::env(CHECK_NO_PARASITICS) eq "1"} {
  set parasitics none
} else {
  read_spef [file join $folder chest final.spef]
  foreach lane [get_cells -filter "ref_name == chest_lane" *] {
    read_spef -path [get_full_name $lane] [file join $folder chest_lane final.spef]
  }
}

set ::clock_tree_built 1
read_sdc constraints/chest.func.sdc

# activity of the window
read_saif -scope chest_tb/dut $activity
report_activity_annotation > [file rootname $result].annotation.rpt
report_power > [file rootname $result].rpt

# the total, then sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total
set total [sta::design_power [sta::cmd_corner]]
if {[llength $total] != 24} {
  error "power: [llength $total] figures where 24 were expected"
}
set cells [expr {([lindex $total 7] + [lindex $total 11] + [lindex $total 15]) * 1e3}]
set file [open $result w]
puts $file [format "parasitics %s internal %.4f switching %.4f leakage %.4f total %.4f cells %.4f macro %.4f" $parasitics \
  [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] \
  [expr {[lindex $total 2] * 1e3}] [expr {[lindex $total 3] * 1e3}] $cells [expr {[lindex $total 19] * 1e3}]]
close $file
