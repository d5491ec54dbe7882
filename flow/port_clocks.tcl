# port registers against the mean clock arrival
# Sign-off holds every register on a port path of the budgeted interfaces
# within 5% of the period of the clock's mean arrival, since the port budgets
# count from that mean. A register's arrival is the midpoint of its early and
# late arrival at the corner given, as the mean's helper takes it. Clock
# gates are not registers here.

proc clock_pin_arrival {pin clock corner} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc port_register_pins {ports} {
  set pins {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
      set inst [get_cells -of_objects $end]
      if {[string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
      if {[llength $clock_pin]} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property -quiet $start is_port] eq "1"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $start]
      if {![llength $inst] || [string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
      if {[llength $clock_pin]} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

# one line a register, the farthest from the mean first
proc report_port_registers {clock corner ports report} {
  set mean [mean_clock_arrival $clock $corner]
  set rows {}
  foreach pin [port_register_pins $ports] {
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend rows [list [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
  set out [open $report w]
  foreach row [lsort -decreasing -command {apply {{a b} {expr {abs([lindex $a 2]) < abs([lindex $b 2]) ? -1 : 1}}}} $rows] {
    puts $out [format "%-60s %9.1f %9.1f" {*}$row]
  }
  puts $out [format "%s mean %.1f ps, %d port registers" $corner $mean [llength $rows]]
  close $out
}
