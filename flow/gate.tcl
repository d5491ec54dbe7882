source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set routed $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
read_views {SS FF}
read_db [stage_file $routed]
read_constraints $mode
read_spef [stage_file $routed spef]

set report [open [stage_file gate_$mode rpt] w]

# endpoints and constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_text "\n"] {
  # tool messages land in the same text and are not endpoints
  if {[string trim $line] ne "" && ![string match "*endpoints*" $line] && ![string match {\[*} [string trim $line]]} {
    incr unconstrained
  }
}
puts $report "unconstrained_endpoints $unconstrained"
foreach line [split [string trim $setup_text] "\n"] {
  puts $report "# $line"
}

# The layout's facts are the same in both modes, so the shift session
# judges constraints and timing alone.
if {$mode eq "func"} {
  # macros and placement
  set illegal 0
  if {[catch {check_placement -verbose} message]} {
    set illegal 1
  }
  puts $report "placement_errors $illegal"

  # supplies
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  puts $report "unconnected_supply_pins $floating"

  # routing
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $report "unrouted_nets $unrouted"
}

# timing over both corners
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
set slack_text [sta::redirect_string_end]
foreach {match kind value} [regexp -all -inline {worst slack (max|min) (-?[0-9.]+)} $slack_text] {
  puts $report "worst_slack_$kind $value"
}
close $report
