source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# trial settings
# The net is the nearest to a free group's buffer among the nets whose pins
# all lie within reach (um) and whose setup and hold slack (ps) at SS and FF
# pass the bounds, so the same database always gives the same choice.
set trial_buffer buf0
set trial_inverters {inv0 inv1}
set trial_flop dff0
set trial_reach 12.0
set trial_max_loads 2
set trial_setup_slack 150
set trial_hold_slack 20
set trial_candidates 40

# start database and its parasitics
set start $::env(TRIAL_START)
read_views {SS FF}
read_db $start
read_constraints
read_spef [file rootname $start].spef

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# cells as they start
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Worst slack in ps of the paths that the options select, or none.
proc path_slack {delay corner args} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$args] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

# groups whose buffer, inverters and flop are still unused
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix] || [$inst getName] ne "${prefix}_$trial_buffer"} {
    continue
  }
  set low [$block findNet ${prefix}_low]
  set free 1
  foreach role [concat $trial_buffer $trial_inverters] {
    set spare [$block findInst ${prefix}_$role]
    if {$spare eq "NULL" || [[$spare findITerm A] getNet] ne $low || [[$spare findITerm Y] getNet] ne "NULL"} {
      set free 0
    }
  }
  set flop [$block findInst ${prefix}_$trial_flop]
  if {$free && $flop ne "NULL" && [[$flop findITerm D] getNet] eq $low} {
    lappend groups [list $prefix {*}[pin_point [$inst findITerm A]]]
  }
}
if {[llength $groups] == 0} {
  error "spare trial: no spare group with its buffer, inverters and flop unused"
}
puts "spare trial: [llength $groups] unused groups"

# candidate nets
# A signal net between standard cells alone, with one driver and few
# loads, none of them a clock, scan or gate pin, and no spare on it.
set reach [expr {round($trial_reach * $unit)}]
set bins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getBTermCount] > 0
      || [string match spare_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  set usable 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match ICG* [$master getName]]} {
      set usable 0
      break
    }
    if {[$term isOutputSignal]} {
      if {$driver ne ""} {
        set usable 0
      }
      set driver $term
    } elseif {[[$term getMTerm] getName] in {CLK SE SI}} {
      set usable 0
    } else {
      lappend loads $term
    }
  }
  if {!$usable || $driver eq "" || [llength $loads] == 0 || [llength $loads] > $trial_max_loads} {
    continue
  }
  set points [lmap term [concat [list $driver] $loads] {pin_point $term}]
  lassign [lindex $points 0] x y
  dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $net $driver $loads $points]
}

# Cost of a net at a group: the distance of its pins from the buffer.
set ranked {}
foreach group $groups {
  lassign $group prefix group_x group_y
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [list [expr {$group_x / $reach + $dx}] [expr {$group_y / $reach + $dy}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach entry [dict get $bins $key] {
        lassign $entry net driver loads points
        set cost 0
        foreach point $points {
          lassign $point x y
          set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
          if {$distance > $reach} {
            set cost -1
            break
          }
          incr cost $distance
        }
        if {$cost >= 0} {
          lappend ranked [list $cost [$net getName] $prefix $entry]
        }
      }
    }
  }
}
set ranked [lsort -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
puts "spare trial: [llength $ranked] nets within [format %.1f $trial_reach] um of a group"

# The nearest nets are timed, and the first whose setup and hold slack
# exceed the bounds at both corners is taken.
set chosen ""
foreach candidate [lrange $ranked 0 [expr {$trial_candidates - 1}]] {
  lassign $candidate cost name prefix entry
  lassign $entry net driver loads
  set pin [get_pins -quiet [pin_name $driver]]
  if {[llength $pin] != 1} {
    continue
  }
  set slacks {}
  foreach {delay corner} {max SS max FF min SS min FF} {
    lappend slacks [path_slack $delay $corner -through $pin]
  }
  lassign $slacks setup_ss setup_ff hold_ss hold_ff
  puts "spare trial: $name at $prefix, [format %.1f [expr {$cost / double($unit)}]] um, slack $slacks ps"
  if {"none" in $slacks || min($setup_ss, $setup_ff) < $trial_setup_slack || min($hold_ss, $hold_ff) < $trial_hold_slack} {
    continue
  }
  set chosen $candidate
  break
}
if {$chosen eq ""} {
  error "spare trial: no net within reach of a group meets the slack bounds"
}
lassign $chosen cost net_name prefix entry
lassign $entry net driver loads
set driver_pin [pin_name $driver]
set load_pins [lmap term $loads {pin_name $term}]
set buffer [$block findInst ${prefix}_$trial_buffer]
lassign [lmap role $trial_inverters {$block findInst ${prefix}_$role}] first_inverter second_inverter
set flop [$block findInst ${prefix}_$trial_flop]
set old_leaf [[$flop findITerm CLK] getNet]

# new leaf for the flop
# Another gate of the same clock, at most one gate above it, whose output
# drives flop clock pins alone. The nearest by the centre of its flops.
proc gates_above {term} {
  set gates 0
  set net [$term getNet]
  for {set depth 0} {$net ne "NULL" && [$net getBTermCount] == 0 && $depth < 64} {incr depth} {
    set input ""
    foreach net_term [$net getITerms] {
      if {[$net_term isOutputSignal]} {
        set inst [$net_term getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          incr gates
        }
        foreach candidate [$inst getITerms] {
          if {[[$candidate getMTerm] getName] in {A CLK}} {
            set input $candidate
          }
        }
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $gates
}

set flop_clock [clock_source [$flop findITerm CLK]]
lassign [pin_point [$flop findITerm CLK]] flop_x flop_y
set new_leaf ""
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set leaf [[$gate findITerm GCLK] getNet]
  if {$leaf eq "NULL" || $leaf eq $old_leaf || [$leaf getBTermCount] > 0 || [$leaf isDoNotTouch]
      || [clock_source [$gate findITerm CLK]] ne $flop_clock || [gates_above [$gate findITerm CLK]] > 1} {
    continue
  }
  set sinks 0
  set x_sum 0.0
  set y_sum 0.0
  foreach term [$leaf getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$term getInst] getMaster] getName]]} {
      set sinks 0
      break
    }
    lassign [pin_point $term] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set distance [expr {hypot($x_sum / $sinks - $flop_x, $y_sum / $sinks - $flop_y)}]
  if {$new_leaf eq "" || $distance < $nearest || ($distance == $nearest && [$leaf getName] < [$new_leaf getName])} {
    set new_leaf $leaf
    set nearest $distance
  }
}
if {$new_leaf eq ""} {
  error "spare trial: no other gated leaf of $flop_clock for [$flop getName]"
}
puts [format "spare trial: %s from %s to %s, %.1f um from its flops" [$flop getName] [$old_leaf getName] \
  [$new_leaf getName] [expr {$nearest / $unit}]]

# timing of the trial's paths
# The net's paths in mission mode, and the flop's shift paths in and out.
proc report_trial {label} {
  set report [open [stage_file $::stage.trial txt] a]
  puts $report $label
  foreach {delay corner} {max SS min FF} {
    puts $report [format "  %-44s %s %s %8s ps" $::driver_pin $delay $corner \
      [path_slack $delay $corner -through [get_pins $::driver_pin]]]
  }
  close $report
  set paths [stage_file $::stage.paths rpt]
  foreach {delay corner} {max SS min FF} {
    set report [open $paths a]
    puts $report "$label, $corner"
    close $report
    report_checks -through [get_pins $::driver_pin] -path_delay $delay -corner $corner -fields {slew cap} >> $paths
  }

  read_constraints shift
  set flop_name [$::flop getName]
  set report [open [stage_file $::stage.trial txt] a]
  foreach {delay corner} {max SS min FF} {
    puts $report [format "  %-44s %s %s %8s ps" "shift to $flop_name/SI" $delay $corner \
      [path_slack $delay $corner -to [get_pins $flop_name/SI]]]
    puts $report [format "  %-44s %s %s %8s ps" "shift from $flop_name" $delay $corner \
      [path_slack $delay $corner -from [get_pins $flop_name/CLK]]]
  }
  close $report
  unset_case_analysis [get_ports -quiet {rst_n reg_rst_n}]
  read_constraints
}

set report [open [stage_file $stage.trial txt] w]
puts $report "start $start"
puts $report "net $net_name, driver $driver_pin, loads $load_pins"
puts $report "spares [$buffer getName] [$first_inverter getName] [$second_inverter getName]"
puts $report "flop [$flop getName], clock [$old_leaf getName] to [$new_leaf getName]"
close $report
file delete [stage_file $stage.paths rpt]
report_trial "before, on the start's parasitics"

# edits
# The spares lose dont_touch, since the database refuses to connect a pin of
# a dont_touch cell. The tie net keeps it once their inputs are off.
global_route -start_incremental
set low [$block findNet ${prefix}_low]
$low setDoNotTouch 0
foreach spare [list $buffer $first_inverter $second_inverter $flop] {
  $spare setDoNotTouch 0
}
foreach spare [list $buffer $first_inverter $second_inverter] {
  [$spare findITerm A] disconnect
}
$low setDoNotTouch 1

[$buffer findITerm A] connect $net
set buffered [odb::dbNet_create $block ${prefix}_${trial_buffer}_out]
[$buffer findITerm Y] connect $buffered
[$first_inverter findITerm A] connect $buffered
set inverted [odb::dbNet_create $block [$first_inverter getName]_out]
[$first_inverter findITerm Y] connect $inverted
[$second_inverter findITerm A] connect $inverted
set restored [odb::dbNet_create $block [$second_inverter getName]_out]
[$second_inverter findITerm Y] connect $restored
foreach term $loads {
  $term disconnect
  $term connect $restored
}

set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $new_leaf

# routing
# Nets that lost or gained pins lose their wires, and the new nets have none.
foreach touched [list $net $low $old_leaf $new_leaf] {
  if {[$touched getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched getWire]
  }
}
global_route -end_incremental

lassign [layer_range $signal_layers] bottom_layer top_layer
detailed_route -output_drc [stage_file $stage.drc rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_placement -verbose

set file [open [stage_file $stage.drc rpt]]
set text [read $file]
close $file
set violations [regexp -all {violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  set violations "not read from [string length $text] bytes of report"
}
set antennas [check_antennas]

# Every cell, filler and tap stays as it started.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend moved $name
  }
}
set cells [llength [$block getInsts]]
if {[llength $moved] > 0 || $cells != [dict size $placed]} {
  error "spare trial: $cells cells against [dict size $placed] at the start, changed: [lrange $moved 0 9]"
}

save_stage
write_verilog -remove_cells [concat $filler_cells $tap_cell] [stage_file $stage v]

read_signoff_parasitics $stage
report_stage
report_trial "after, on the trial's parasitics"
set report [open [stage_file $stage.trial txt] a]
puts $report "router violations $violations, antenna violations $antennas"
puts $report "cells $cells at the start and after, none changed"
close $report
