source [file join [file dirname [info script]] common.tcl]
open_stage 6_place {SS FF}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The tree is judged by M5's resistance, which the clock's wires take, not
# the platform's mean over all layers.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of their interface flops. Their pins are taken off before the tree
# and clocked after it beside the nearest flop on the same clock.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set flops {}
  foreach term [[$pin getNet] getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend flops [$term getInst]
    }
  }
  lappend sram_clocks [list $inst $flops]
  $pin disconnect
}

# Skew is bounded, or the builder spends it on the data paths and the lane
# ports and chains pay for it in hold buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

# Each SRAM then gets a clock buffer of its own beside its clock pin, fed
# from the net that feeds the leaf buffer of its nearest interface flop. A
# pin of 25 fF hung on a leaf net itself slowed that leaf by hundreds of ps.
set db [ord::get_db]
foreach entry $sram_clocks {
  lassign $entry inst flops
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set distance 1e18
  foreach flop $flops {
    set clock_pin [[$flop findITerm CLK] getBBox]
    set gap [expr {abs([$clock_pin xMin] - $x) + abs([$clock_pin yMin] - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    error "no flop shares the clock of [$inst getName]"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set driver ""
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "the leaf net [$leaf getName] of [$inst getName] has no clock buffer"
  }
  set name "clkbuf_sram_[$inst getId]"
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
global_connect

# trunk
# The nets between the root and the leaf buffers take a rule of double
# width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inner 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match clkbuf* [[$load getInst] getName]]} {
        set inner 0
        break
      }
    }
    if {$inner} {
      dict set trunk [$net getName] 1
    }
  }
}
foreach net [dict keys $trunk] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock trunk: [dict size $trunk] nets"

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again behind it.
set ::clock_tree_built 1
clear_port_delays
read_constraints

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_clock_skew >> [stage_file $stage rpt]
report_clock_latency >> [stage_file $stage rpt]
save_stage
