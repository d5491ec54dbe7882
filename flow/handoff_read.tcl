set cell $::env(HANDOFF_CELL)
set abstract $::env(HANDOFF_LEF)
set timing $::env(HANDOFF_LIB)
set constraints $::env(HANDOFF_SDC)
set folder $::env(HANDOFF_READ_DIR)
foreach input [list $::env(KIT_TECH_LEF) $abstract $timing $constraints] {
  if {![file exists $input]} {
    error "handoff_read: missing $input"
  }
}
file mkdir $folder

read_lef $::env(KIT_TECH_LEF)
read_lef $abstract
read_liberty $timing

# pins of the abstract against those of the timing view
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "handoff_read: $abstract has no macro $cell"
}
set signals [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set library_cell [get_lib_cells */$cell]
set library_pins [lsort [lmap pin [get_lib_pins -of_objects $library_cell] {get_name $pin}]]
if {$library_pins ne [lsort [dict keys $signals]]} {
  error "handoff_read: the pins of $abstract and $timing differ"
}

# wrapper with the same ports, buses kept whole
set ports [dict create]
dict for {name direction} $signals {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $direction $bit]
  } else {
    dict set ports $name [list [list $direction ""]]
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $ports]] {
  set bits [dict get $ports $base]
  set direction [lindex $bits 0 0]
  set range ""
  if {[lindex $bits 0 1] ne ""} {
    set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
    if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
      error "handoff_read: bus $base of $cell is not whole"
    }
    set range "\[[lindex $indices end]:0\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper [file join $folder ${cell}_wrapper.v]
set file [open $wrapper w]
puts $file "module ${cell}_wrapper ([join [lsort [dict keys $ports]] {, }]);"
puts $file [join $declarations \n]
puts $file "  $cell u_$cell ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${cell}_wrapper

# clocks as the hand-off constraints create them at the ports
set file [open $constraints]
foreach line [split [read $file] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $file
if {[llength [all_clocks]] == 0} {
  error "handoff_read: no create_clock in $constraints"
}

# Each other port is timed against the clock that its arcs name, with no
# delay outside, so that the checks show the block's own share of the cycle.
# Ports whose arcs name both clocks are the asynchronous resets, which the
# constraints bound by set_max_delay and the view leaves out, so they stay
# untimed here.
set instance [get_cells u_$cell]
set related [dict create]
foreach edge [get_timing_edges -of_objects $instance] {
  set from [get_name [get_property $edge from_pin]]
  set to [get_name [get_property $edge to_pin]]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set source [get_name [get_property $clock sources]]
    if {$from eq $source && $to ne $source && !([dict exists $related $to] && $name in [dict get $related $to])} {
      dict lappend related $to $name
    }
  }
}
set timed 0
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {![dict exists $related $name]} {
    continue
  }
  set clocks [dict get $related $name]
  if {[llength $clocks] > 1} {
    lappend untimed $name
  } elseif {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clocks $port
    incr timed
  } else {
    set_output_delay 0 -clock $clocks $port
    incr timed
  }
}

# The clocks are propagated, as an SoC times a placed macro. With ideal
# clocks the timer takes the view's clock tree delays off the arcs, as if the
# registers inside were clocked at the pin.
set_propagated_clock [all_clocks]

set report [file join $folder $cell.txt]
set file [open $report w]
puts $file "abstract $abstract"
puts $file "timing view $timing"
puts $file "outline [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
puts $file "library cell area [get_property $library_cell area]"
puts $file "pins [dict size $signals] signal, [llength $supplies] supply ([join $supplies { }])"
puts $file "timing arcs [llength [get_timing_edges -of_objects $instance]]"
puts $file "ports timed against one clock $timed, against both and left untimed: [join $untimed { }]"
close $file
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report
puts "handoff_read: wrote $report"
