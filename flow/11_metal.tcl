source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# The changed nets get routing guides on these layers alone, so that the
# wires and vias above them stay as the base database has them. The
# detailed router keeps the flow's layers: with a lower top layer it routes
# again every net that has a wire above it (7,700 at the top).
set metal_eco_layers M2-M5

set start $::env(METAL_ECO_START)
set patch_file $::env(METAL_ECO_PATCH)
read_views {SS FF}
read_db $start
read_constraints
read_spef [file rootname $start].spef

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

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

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "metal eco: net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# registers by their RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} name]} {
    dict set registers $name $inst
  }
}

# points
# A point is walked from a register's pin, and each step checks the master
# of the cell that it reaches, so that a netlist other than the one the
# patch was written for stops the stage.
proc resolve_point {words} {
  lassign $words register pin
  if {![dict exists $::registers $register]} {
    error "metal eco: no register $register"
  }
  set term [[dict get $::registers $register] findITerm $pin]
  if {$term eq "NULL"} {
    error "metal eco: $register has no pin $pin"
  }
  foreach step [lrange $words 2 end] {
    set net [$term getNet]
    if {[regexp {^in:([A-Z0-9]+)@(\S+)$} $step -> input pattern]} {
      set inst [[net_driver $net] getInst]
      if {![string match $pattern [master_of $inst]]} {
        error "metal eco: [$inst getName] is [master_of $inst], not $pattern ($words)"
      }
      set term [$inst findITerm $input]
    } elseif {[regexp {^load:(\S+)$} $step -> pattern]} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match $pattern [master_of [$load getInst]]]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "metal eco: [llength $loads] loads of [$net getName] on $pattern ($words)"
      }
      set term [lindex $loads 0]
    } elseif {$step eq "out"} {
      set outputs [lmap candidate [[$term getInst] getITerms] {
        expr {[$candidate isOutputSignal] ? $candidate : [continue]}
      }]
      set term [lindex $outputs 0]
    } else {
      error "metal eco: step $step not understood ($words)"
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "metal eco: $words reaches an open pin at $step"
    }
  }
  return $term
}

# patch
set points [dict create]
set ties {}
set gates {}
set file [open $patch_file]
foreach line [split [read $file] \n] {
  regsub {#.*} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  switch [lindex $words 0] {
    point {
      set term [resolve_point [lrange $words 2 end]]
      dict set points [lindex $words 1] [list $term [$term getNet]]
    }
    tie {
      lappend ties [lrange $words 1 end]
    }
    gate {
      lappend gates [lrange $words 1 end]
    }
    default {
      error "metal eco: line not understood: $line"
    }
  }
}
close $file

set record [open [stage_file $stage.record txt] w]
puts $record "start $start"
puts $record "patch $patch_file"
dict for {name point} $points {
  lassign $point term net
  puts $record [format "point %-14s %-48s net %s" $name [pin_name $term] [$net getName]]
}

# endpoints whose input cone the patch changes, and their slack as it starts
proc endpoints_of {term {depth 0}} {
  set inst [$term getInst]
  if {[dict exists $::register_insts [$inst getName]]} {
    return [list [pin_name $term]]
  }
  if {$depth > 8} {
    error "metal eco: no register within eight cells of [pin_name $term]"
  }
  set found {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[endpoints_of $load [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc endpoint_slack {endpoint delay corner} {
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -corner $corner] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
}

set register_insts [dict create]
dict for {name inst} $registers {
  dict set register_insts [$inst getName] $name
}
set endpoints {}
set changed [lmap tie $ties {lindex $tie 0}]
foreach gate $gates {
  set arrow [lsearch $gate ->]
  if {$arrow >= 0} {
    lappend changed [lindex $gate [expr {$arrow + 1}]]
  }
}
foreach name $changed {
  lappend endpoints {*}[endpoints_of [lindex [dict get $points $name] 0]]
}
set endpoints [lsort -unique $endpoints]
set slack_before [dict create]
foreach endpoint $endpoints {
  dict set slack_before $endpoint [list [endpoint_slack $endpoint max SS] [endpoint_slack $endpoint min FF]]
}

# spares
# A spare is unused while every input is on its group's tie nets and its
# output is open.
proc spare_group {inst} {
  regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+)[0-9]*$} [$inst getName] -> group function
  return [list $group $function]
}

proc spare_unused {inst} {
  lassign [spare_group $inst] group
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high])} {
      return 0
    }
  }
  return 1
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {candidates x y} {
  set best ""
  foreach inst $candidates {
    lassign [inst_point $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance
        || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_[a-z]+[0-9]*$} [$inst getName]]} {
    lassign [spare_group $inst] group function
    dict lappend spares $function $inst
  }
}

# edits
# Spares and tie nets are dont_touch, and the database refuses to connect
# a pin of either, so each loses the flag for its edit and gets it back.
set_routing_layers -signal $metal_eco_layers
global_route -start_incremental
set touched [dict create]
set used {}
set used_rows {}
set outputs [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc move_pin {term net} {
  touch [$term getNet]
  set inst [$term getInst]
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    set old [$term getNet]
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_flag
  }
  $term connect $net
  $net setDoNotTouch $net_flag
  $inst setDoNotTouch $inst_flag
  touch $net
}

foreach tie $ties {
  lassign $tie name level
  set term [lindex [dict get $points $name] 0]
  lassign [pin_point $term] x y
  set cell [nearest [dict get $spares [expr {$level eq "high" ? "tiehi" : "tielo"}]] $x $y]
  lassign [spare_group $cell] group
  set net [$block findNet ${group}_$level]
  puts $record [format "tie   %-14s %-48s to %s (%s)" $name [pin_name $term] [$net getName] [$cell getName]]
  move_pin $term $net
}

foreach gate $gates {
  set arrow [lsearch $gate ->]
  set target ""
  if {$arrow >= 0} {
    set target [lindex $gate [expr {$arrow + 1}]]
    set gate [lrange $gate 0 [expr {$arrow - 1}]]
  }
  lassign $gate name function module
  set connections [lrange $gate 3 end]

  # place of the gate's pins, for the nearest spare
  set xs {}
  set ys {}
  foreach connection [concat $connections [expr {$target ne "" ? [list =$target] : {}}]] {
    set source [lindex [split $connection =] 1]
    if {[dict exists $points $source]} {
      lassign [pin_point [lindex [dict get $points $source] 0]] x y
    } elseif {[dict exists $outputs $source]} {
      lassign [inst_point [lindex [dict get $outputs $source] 1]] x y
    } else {
      continue
    }
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set free [lmap inst [dict get $spares $function] {expr {[spare_unused $inst] && $inst ni $used ? $inst : [continue]}}]
  set spare [nearest $free $x $y]
  if {$spare eq ""} {
    error "metal eco: no unused $function spare for $name"
  }
  lappend used $spare
  lassign [spare_group $spare] group

  # inputs leave the tie nets first
  set inputs [dict create]
  foreach connection $connections {
    lassign [split $connection =] pin source
    if {$source in {low high}} {
      set net [$block findNet ${group}_$source]
    } elseif {[dict exists $points $source]} {
      set net [lindex [dict get $points $source] 1]
    } elseif {[dict exists $outputs $source]} {
      set net [lindex [dict get $outputs $source] 0]
    } else {
      error "metal eco: $name has no source $source"
    }
    dict set inputs $pin $net
  }
  foreach term [$spare getITerms] {
    if {[$term isInputSignal] && ![dict exists $inputs [[$term getMTerm] getName]]} {
      error "metal eco: $name leaves [pin_name $term] unconnected"
    }
  }
  dict for {pin net} $inputs {
    set term [$spare findITerm $pin]
    if {[$term getNet] ne $net} {
      move_pin $term $net
    }
  }

  set output_term [lindex [lmap term [$spare getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set output [odb::dbNet_create $block eco_$name]
  move_pin $output_term $output
  dict set outputs $name [list $output $spare]
  if {$target ne ""} {
    move_pin [lindex [dict get $points $target] 0] $output
  }
  lappend used_rows [list [$spare getName] [master_of $spare] [string range $group 6 end] $name $module]
  lassign [inst_point $spare] sx sy
  puts $record [format "gate  %-14s %-5s %-22s %-24s tile %-6s unit %-18s at %.3f %.3f um" $name $function \
    [$spare getName] [master_of $spare] [string range $group 6 end] $module [expr {$sx / double($unit)}] \
    [expr {$sy / double($unit)}]]
  foreach term [$spare getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      puts $record [format "        %-4s %s" [[$term getMTerm] getName] [[$term getNet] getName]]
    }
  }
}

# routing
# Nets that gained or lost a pin lose their wires, and only they are routed.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $record "nets [dict size $touched]: [lsort [dict keys $touched]]"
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
  set now [list [master_of $inst] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend moved $name
  }
}
set cells [llength [$block getInsts]]
if {[llength $moved] > 0 || $cells != [dict size $placed]} {
  error "metal eco: $cells cells against [dict size $placed] at the start, changed: [lrange $moved 0 9]"
}
foreach spare $used {
  if {![$spare isDoNotTouch]} {
    error "metal eco: [$spare getName] lost dont_touch"
  }
}

# spares that the patch took, for the checks and the hand-off
set file [open [stage_file $stage.spares_used txt] w]
puts $file [format "%-24s %-24s %-6s %-14s %s" name master tile role unit]
foreach row [lsort -index 0 $used_rows] {
  puts $file [format "%-24s %-24s %-6s %-14s %s" {*}$row]
}
close $file

save_stage
write_verilog -remove_cells [concat $filler_cells $tap_cell] [stage_file $stage v]
puts $record "router violations $violations, antenna violations $antennas"
puts $record "cells $cells at the start and after, none changed"

# timing of the changed paths on the new parasitics
read_signoff_parasitics $stage
report_stage
set paths [stage_file $stage.paths rpt]
file delete $paths
dict for {name entry} $outputs {
  lassign $entry net spare
  foreach term [$spare getITerms] {
    if {[$term isOutputSignal]} {
      set pin [get_pins [pin_name $term]]
    }
  }
  foreach {delay corner} {max SS min FF} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
    puts $record [format "slack %-14s %-3s %-2s %8s ps" $name $delay $corner $slack]
    set report [open $paths a]
    puts $report "$name, $delay, $corner"
    close $report
    report_checks -through $pin -path_delay $delay -corner $corner -fields {slew cap fanout} >> $paths
  }
}
foreach endpoint $endpoints {
  lassign [dict get $slack_before $endpoint] setup hold
  puts $record [format "endpoint %-44s setup SS %8s to %8s ps, hold FF %8s to %8s ps" $endpoint \
    $setup [endpoint_slack $endpoint max SS] $hold [endpoint_slack $endpoint min FF]]
}
close $record
