source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_views $corner
read_db [stage_file $::env(LANE_VIEW_STAGE)]
read_sdc [file join constraints $level.views.sdc]
source $::env(KIT_RC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level [stage_file ${level}_$corner lib]
if {$corner eq "SS"} {
  write_abstract_lef [stage_file $level lef]
}
