source [file join [file dirname [info script]] common.tcl]

set final $::env(HANDOFF_STAGE)
set mode $::env(HANDOFF_MODE)
set role $::env(HANDOFF_ROLE)
set target $::env(HANDOFF_SDC)
set table $::env(HANDOFF_PORTS)
set project_sdc [file join constraints $level.$mode.sdc]
set inputs [list [stage_file $final] $project_sdc]
if {$role eq "check"} {
  lappend inputs $target $table
}
foreach input $inputs {
  if {![file exists $input]} {
    error "handoff_sdc: missing $input"
  }
}

# The session is timed as sign-off times it: parasitics first, then the
# constraints, with the tree built. The three corners of the timing views
# are loaded together, so that one reference pin serves all of them.
set corners {SS TT FF}
set ::clock_tree_built 1
read_views $corners
read_db [stage_file $final]
source $::env(KIT_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)

# Arrival at every input and required time at every output, at each corner,
# and the worst setup and hold slack, which show any other constraint lost.
# The timing is brought up to date first, so that its messages go to the log
# and not into the table.
proc timing_table {} {
  report_worst_slack -max
  set rows {}
  foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 4]
    lappend rows [string trim $text]
  }
  foreach direction {inputs outputs} command {report_arrival report_required} {
    foreach port [all_$direction] {
      set name [get_full_name $port]
      foreach corner $::corners {
        with_output_to_variable text [list $command -scene $corner -digits 4 $port]
        lappend rows "$name $corner [regsub -all {\s+} [string trim $text] { }]"
      }
    }
  }
  return [lsort $rows]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

if {$role eq "write"} {
  read_sdc $project_sdc
  set body $target.body
  write_sdc -digits 4 $body

  # reference pins and their distance from each corner's mean arrival
  set references {}
  foreach line [read_lines $body] {
    if {[regexp -- {-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[list $clock $pin] ni $references} {
        lappend references [list $clock $pin]
      }
    }
  }
  set notes {}
  foreach reference [lsort -index 0 $references] {
    lassign $reference clock pin
    set offsets {}
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "handoff_sdc: no arrival of $clock at $pin for $corner"
      }
      set mean [mean_clock_arrival $clock $corner]
      lappend offsets [format "%+.1f ps at %s" [expr {round(10 * (($early + $late) / 2 - $mean)) / 10.0}] $corner]
    }
    lappend notes "#   $clock: $pin ([join $offsets {, }])"
  }

  set file [open $target w]
  puts $file "# $level constraints, mode $mode, with every value resolved on the routed database ($final)."
  puts $file "# Port delays count from the clock pin named below for each clock, the register nearest the"
  puts $file "# mean clock arrival at [join $corners {, }], given with its distance from each corner's mean:"
  puts $file [join $notes \n]
  puts $file "set_units -time ps -capacitance fF"
  puts $file [join [read_lines $body] \n]
  close $file
  file delete $body

  set file [open $table w]
  puts $file [join [timing_table] \n]
  close $file
  puts "handoff_sdc: wrote $target"
} else {
  # nothing that needs the sign-off installation or a helper of its own
  set lines [read_lines $target]
  foreach line $lines {
    set command [regsub -all {\{[^\}]*\}} [regsub {#.*} $line {}] {}]
    if {[regexp {^\s*source\s} $line] || [string match */opt/signoff* $line] || [regexp {at_mean_arrival|mean_clock_arrival|\$} $command]} {
      error "handoff_sdc: $target does not stand alone: $line"
    }
  }

  read_sdc $target
  set expected [read_lines $table]
  set seen [timing_table]
  set differ 0
  foreach want $expected got $seen {
    if {$want ne $got && [incr differ] <= 10} {
      puts "handoff_sdc: project  $want"
      puts "handoff_sdc: hand-off $got"
    }
  }
  if {$differ} {
    error "handoff_sdc: $differ port delays or slacks of $target differ from those of $project_sdc"
  }
  puts "handoff_sdc: [llength $seen] port delays and slacks of $target equal those of $project_sdc"
}
