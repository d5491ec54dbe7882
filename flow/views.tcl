source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set view_stage $::env(LANE_VIEW_STAGE)
read_views $corner
read_db [stage_file $view_stage]

# The views' constraints leave out the driving cell, which would otherwise
# be counted into every arc.
regexp {^(\d+)_} $view_stage -> step
set ::clock_tree_built [expr {$step >= 7}]
read_sdc [file join constraints $level.views.sdc]
source $::env(KIT_RC)

if {$step >= 8} {
  read_spef [stage_file $view_stage spef]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level [stage_file ${level}_$corner lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [stage_file $level lef]
}
