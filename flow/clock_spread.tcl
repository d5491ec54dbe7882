source [file join [file dirname [info script]] common.tcl]

# Clock arrival at every register of clk on a stage, at one corner: the
# midpoint of early and late, as the mean's helper takes it. Routed stages
# read their own extraction, earlier ones the placement estimate.
set name $::env(SPREAD_STAGE)
set corner $::env(CORNER)
read_views $corner
read_db [stage_file $name]
if {[file exists [stage_file $name spef]]} {
  read_spef [stage_file $name spef]
} else {
  source $::env(KIT_RC)
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
source [file join [file dirname [info script]] port_clocks.tcl]

set out [open [stage_file $name.clock_spread_$corner txt] w]
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set arrival [clock_pin_arrival $pin clk $corner]
  if {$arrival ne ""} {
    puts $out [format "%s %.1f" [get_full_name $pin] $arrival]
  }
}
close $out
