source [file join [file dirname [info script]] common.tcl]

# The mean clock arrival inside the block, from which the port budgets
# count, at one corner a session as sign-off times it: the routed database
# with the parasitics of its last stage, the tree built, and the mission
# mode's constraints, whose helper gives the mean over the registers of
# each clock and the register nearest it. One line a clock is written for
# the integration notes; a clock without registers stops the script.
set corner $::env(CORNER)
set final $::env(MEAN_ARRIVAL_STAGE)
foreach input [list [stage_file $final] [stage_file $final spef]] {
  if {![file exists $input]} {
    error "mean_arrival: missing $input"
  }
}
set ::clock_tree_built 1
read_views $corner
read_db [stage_file $final]
read_spef [stage_file $final spef]
read_constraints

set out [open [file join $::env(MEAN_ARRIVAL_DIR) ${level}_$corner.txt] w]
foreach clock {clk reg_clk} {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "mean_arrival: $clock has no register nearest its mean"
  }
  set pin [lindex $words [expr {$at + 1}]]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "mean_arrival: no arrival of $clock at [get_full_name $pin]"
  }
  set line [format "mean_arrival: %s %s %s mean %.1f ps, reference %s at %.1f ps" \
    $level $clock $corner $mean [get_full_name $pin] [expr {($early + $late) / 2}]]
  puts $line
  puts $out $line
}
close $out
