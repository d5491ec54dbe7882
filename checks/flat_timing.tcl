set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set folder $::env(CHECK_FOLDER)
set result $::env(CHECK_RESULT)

# views
foreach lib [concat $::env(KIT_LIBS_$corner) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

# netlists
read_verilog [file join $folder chest_lane final.v]
read_verilog [file join $folder chest final.v]
link_design chest

# parasitics
# The lane's SPEF is read once for each instance, under that instance.
set top_spef [file join $folder chest final.spef]
set lane_spef [file join $folder chest_lane final.spef]
set parasitics extracted
if {[info exists ::env(CHECK_NO_PARASITICS)] && $::env(CHECK_NO_PARASITICS) eq "1"} {
  set parasitics none
} else {
  read_spef $top_spef
  foreach lane [get_cells -filter "ref_name == chest_lane" *] {
    read_spef -path [get_full_name $lane] $lane_spef
  }
}

set ::clock_tree_built 1
read_sdc [file join constraints chest.$mode.sdc]

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set lanes [llength [get_cells -filter "ref_name == chest_lane" *]]

report_checks -path_delay max -group_path_count 3 > [file rootname $result].setup.rpt
report_checks -path_delay min -group_path_count 3 > [file rootname $result].hold.rpt

set file [open $result w]
puts $file [format "mode %s corner %s lanes %d parasitics %s setup_worst %.1f setup_tns %.1f hold_worst %.1f" \
  $mode $corner $lanes $parasitics $setup_worst $setup_tns $hold_worst]
close $file
