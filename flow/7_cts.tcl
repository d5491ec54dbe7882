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
# The tree builder would put the SRAMs on a tree of their own. Each SRAM's
# own clock gate comes off the root before the tree and is scheduled after
# it; an SRAM without a gate comes off by its own pin.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set gate [$term getInst]
    }
  }
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
  }
  lappend sram_clocks [list $inst $gate [$pin getNet]]
  $pin disconnect
}

# Skew is bounded, or the builder spends it on the data paths and the lane
# ports and chains pay for it in hold buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

# SRAM clock schedule
# Each SRAM is clocked ahead of the registers that drive it, far enough for
# its 50 ps hold, so that its inputs need no hold buffers. Its own buffer
# taps the branch of its clock net that feeds those registers, at the
# latest net that still leaves sram_hold_target of hold slack at FF. Only
# buffered copies of the SRAM's own clock net qualify, so every SRAM stays
# behind its clock gate. An SRAM with a gate of its own has its buffer in
# front of the gate, tapping the root tree above its unit gate.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc driver_input {term} {
  foreach input [[$term getInst] getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
      return [$input getNet]
    }
  }
  return "NULL"
}

# nets below a clock net through the tree's buffers
proc tree_nets {root} {
  set nets [dict create [$root getName] 1]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $nets [$out getName]]} {
        dict set nets [$out getName] 1
        lappend queue $out
      }
    }
  }
  return $nets
}

proc sram_inputs {inst} {
  set name [$inst getName]
  return [get_pins -quiet [list $name/addr_in* $name/wd_in* $name/we_in* $name/ce_in*]]
}

proc sram_outputs {inst} {
  return [get_pins -quiet "[$inst getName]/rd_out*"]
}

proc worst_end {pins delay corner} {
  return [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] 0]
}

proc retap {input net} {
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
}

set db [ord::get_db]

# Synthesis gives each SRAM gate the smallest ICG. Into the SRAM's 25 fF
# clock pin that took 98 ps with 153 ps of slew, so the SRAM was clocked
# after the flops that drive it and its inputs took hold buffers. The gates
# are sized up before they are scheduled.
set sram_gate_cell ICGx4_ASAP7_75t_L
foreach entry $sram_clocks {
  set gate [lindex $entry 1]
  if {$gate ne ""} {
    $gate swapMaster [$db findMaster $sram_gate_cell]
  }
}

set schedule [open [stage_file $stage.sram_clocks txt] w]
puts $schedule [format "%-44s %6s %9s %9s %9s %9s" sram depth hold_FF setup_SS lead_FF flops]
foreach entry $sram_clocks {
  lassign $entry inst gate root
  set pin [[$inst findITerm clk] getBBox]
  set name "clkbuf_sram_[$inst getId]"
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $net
  } else {
    [$inst findITerm clk] connect $net
  }
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set tap_pin [$buffer findITerm A]
  $tap_pin connect $root
  estimate_parasitics -placement

  # The branch from the root net down to the clock pin of the register with
  # the worst hold path into the SRAM, deepest first.
  set inputs [sram_inputs $inst]
  set worst [worst_end $inputs min FF]
  if {$worst eq ""} {
    error "no timed path reaches the inputs of [$inst getName]"
  }
  set start [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [$worst startpoint]]]]
  set allowed [tree_nets $root]
  set branch {}
  set loads {}
  set load $start
  set walk [[$start findITerm CLK] getNet]
  while {$walk ne "NULL"} {
    if {[dict exists $allowed [$walk getName]]} {
      lappend branch $walk
      lappend loads $load
    }
    if {[$walk getId] == [$root getId]} {
      break
    }
    set driver [net_driver $walk]
    if {$driver eq ""} {
      break
    }
    set load [$driver getInst]
    set walk [driver_input $driver]
  }
  if {[llength $branch] == 0 || [[lindex $branch end] getId] != [$root getId]} {
    error "the clock of [$start getName] does not come from the root net of [$inst getName]"
  }

  # Behind a gate of its own, the buffer stands beside the cell that the tap
  # net drives on the branch and takes the run to the gate, so that the root
  # tree gains no long wire.
  set depth [llength $branch]
  set tried 0
  foreach tap $branch load $loads {
    incr depth -1
    if {$gate ne "" && $depth < $sram_top_depth && $tried} {
      incr depth
      break
    }
    set tried 1
    if {$gate ne ""} {
      lassign [$load getLocation] x y
      $buffer setLocation $x $y
    }
    retap $tap_pin $tap
    set hold [[worst_end $inputs min FF] slack]
    if {$hold >= $sram_hold_target * 1e-12} {
      break
    }
  }
  set hold [expr {[[worst_end $inputs min FF] slack] * 1e12}]
  set setup [expr {[[worst_end $inputs max SS] slack] * 1e12}]
  set lead [expr {[get_property [get_pins "[get_full_name [get_cells -of_objects [$worst startpoint]]]/CLK"] arrival_min_rise] - [get_property [get_pins "[$inst getName]/clk"] arrival_min_rise]}]
  puts $schedule [format "%-44s %6d %9.1f %9.1f %9.1f %9s" [$inst getName] $depth $hold $setup $lead [$start getName]]
  if {$setup < $sram_setup_floor} {
    error "setup into [$inst getName] is $setup ps after its clock was scheduled"
  }

  # A gate drives its SRAM's pin alone, so it stands at the pin, where its
  # output keeps the slew limit.
  if {$gate ne ""} {
    $gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $gate setPlacementStatus PLACED
    estimate_parasitics -placement
  }
}
close $schedule

# early clocks
if {[info exists early_clock_cells]} {
  foreach inst [$block getInsts] {
    set term [$inst findITerm CLK]
    set early 0
    foreach pattern $early_clock_cells {
      if {[string match $pattern [$inst getName]]} {
        set early 1
      }
    }
    if {$term eq "NULL" || !$early} {
      continue
    }
    set driver [net_driver [$term getNet]]
    set parent [driver_input $driver]
    $term disconnect
    $term connect $parent
    puts "early clock: [$inst getName] on [$parent getName]"
  }
  estimate_parasitics -placement
}
global_connect

# scan order by clock arrival
source [file join [file dirname [info script]] scan_order.tcl]
order_chains_by_arrival [stage_file $stage.scan_order txt]
estimate_parasitics -placement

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
repair_setup_to $setup_margin
repair_hold $cts_hold_margin
repair_shift_hold $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_clock_skew >> [stage_file $stage rpt]
report_clock_latency >> [stage_file $stage rpt]
save_stage
