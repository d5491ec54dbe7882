source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
set ::clock_tree_built 1

# functional ECO on the routed 1.0 top
# The patch names the new and changed registers and the cells of their
# data cones, as the patched design's synthesized netlist has them.
read_views {SS FF}
read_db $::env(ECO_START)
read_constraints
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
remove_fillers
set log [open [stage_file $stage.log txt] w]

# new loads further than this from a 1.0 driver get a buffer of their own
set tap_distance_limit 15.0
set tap_buffer BUFx4_ASAP7_75t_R

# cells and nets of 1.0
set placed [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [$net getITermCount]
}
set start_nets [dict size $pins]

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
global_route -start_incremental

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# new flops, as their scan twins, with the register names of the netlist
set added {}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master data kind siblings
  if {$kind ne "new"} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "eco: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block [master_of $twin] $name]
  lappend added $inst
  lappend new_flops $inst
  puts $log "flop $name $twin"
}

# port buffer of dmrs_last, as the flow buffers every input
set port_buffers [dict create]
proc port_leaf {name} {
  if {[dict exists $::port_buffers $name]} {
    return [dict get $::port_buffers $name]
  }
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      dict set ::port_buffers $name $out
      return $out
    }
  }
  if {[llength $loads] > 0} {
    dict set ::port_buffers $name $net
    return $net
  }
  set buffer [odb::dbInst_create $::block [master_of $::port_buffer] eco_input_$name]
  lappend ::added $buffer
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $::block eco_net_$name]
  [$buffer findITerm Y] connect $out
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      $buffer setLocation [expr {min(max([$box xMin], [[$::block getCoreArea] xMin]), [[$::block getCoreArea] xMax])}] \
        [expr {min(max([$box yMin], [[$::block getCoreArea] yMin]), [[$::block getCoreArea] yMax])}]
    }
  }
  $buffer setPlacementStatus PLACED
  puts $::log "port buffer eco_input_$name on $name"
  dict set ::port_buffers $name $out
  return $out
}

proc leaf_net {reference} {
  set fields [split $reference :]
  switch [lindex $fields 0] {
    port {
      return [port_leaf [lindex $fields 1]]
    }
    flop - macro {
      set pin [lindex $fields end]
      set name [join [lrange $fields 1 end-1] :]
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name for $reference"
      }
      return [net_of [$inst findITerm $pin] eco_net_[llength [$::block getNets]]]
    }
  }
  error "eco: unknown leaf $reference"
}

# cone cells
set nets [dict create]
proc cone_net {reference} {
  if {[regexp {^n\d+$} $reference]} {
    if {![dict exists $::nets $reference]} {
      dict set ::nets $reference [odb::dbNet_create $::block eco_net_$reference]
    }
    return [dict get $::nets $reference]
  }
  return [leaf_net $reference]
}

set leaf_pins {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [master_of $master] eco_[string trim $name _]]
  lappend added $inst
  foreach {pin reference} $connections {
    set term [$inst findITerm $pin]
    $term connect [cone_net $reference]
    if {![regexp {^n\d+$} $reference] && [$term isInputSignal]} {
      lappend leaf_pins [list $term [cone_net $reference]]
    }
  }
}

# data inputs; the old cones of changed registers lose their loads
set old_data {}
foreach flop $eco_flops {
  lassign $flop name master data kind siblings
  set inst [$block findInst $name]
  set term [$inst findITerm D]
  if {$kind eq "changed"} {
    set net [$term getNet]
    $term disconnect
    lappend old_data $net
    puts $log "changed $name: D from [$net getName] to [[cone_net $data] getName]"
  }
  $term connect [cone_net $data]
  if {![regexp {^n\d+$} $data]} {
    lappend leaf_pins [list $term [cone_net $data]]
  }
}

# dead gates
# Each driver whose outputs lost every load goes, back through the old
# cones, and its input nets are looked at in turn.
set removed {}
set queue $old_data
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net getBTermCount] > 0 || [$net isSpecial]} {
    continue
  }
  set driver [driver_of $net]
  set loads [expr {[$net getITermCount] - ($driver ne "" ? 1 : 0)}]
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
      || [[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
foreach cell $removed {
  puts $log "removed [lindex $cell 0] [lindex $cell 1]"
}

# placement of the new cells
# Each starts at the mean of the cells that it connects to, a few times over
# so that chains of new cells spread between their ends; the legalizer then
# puts them in free sites with every 1.0 cell locked. A 1.0 net counts only
# by its driver, since its loads may be spread over the die.
proc neighbours_mean {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set old [dict exists $::pins [$net getName]]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced] || ($old && ![$other isOutputSignal])} {
        continue
      }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]]
}
proc tcl::mathfunc::avg {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# taps
# A leaf signal of 1.0 often drives a tree of buffers and inverters. Each
# new load takes the copy of the same polarity whose driver is nearest, so
# that no 1.0 driver, a critical one included, gains a long wire. Copies
# behind hold buffers are left out, since they arrive late.
proc copies_of {root} {
  set found [list $root]
  set queue [list [list $root 0]]
  set seen [dict create [$root getId] 1]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [string match INV* $master]) || [string match hold* [$inst getName]]
          || ![dict exists $::placed [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $seen [$out getId]]} {
        continue
      }
      dict set seen [$out getId] 1
      set next [expr {$parity ^ [string match INV* $master]}]
      if {!$next} {
        lappend found $out
      }
      lappend queue [list $out $next]
    }
  }
  return $found
}

proc tap_leaves {} {
  foreach entry $::leaf_pins {
    lassign $entry term root
    set inst [$term getInst]
    if {![$inst isPlaced]} {
      continue
    }
    if {![dict exists $::copies [$root getId]]} {
      dict set ::copies [$root getId] [copies_of $root]
    }
    set best ""
    set best_distance 1e18
    foreach net [dict get $::copies [$root getId]] {
      set driver [driver_of $net]
      if {$driver eq ""} {
        set best $net
        break
      }
      set length [distance $inst [$driver getInst]]
      if {$length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
    if {[$term getNet] ne $best} {
      $term disconnect
      $term connect $best
    }
  }
}
set copies [dict create]

# clocks
# A new flop hangs on the nearest leaf of the gate or clock that the
# netlist gives it, found through the registers that share its clock there.
# A changed register keeps its leaf, which must come from the same gate.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || !([string match BUF* $master] || [string match INV* $master])} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set clock_gates [dict create]
set clock_leaves [dict create]
foreach flop $eco_flops {
  lassign $flop name master data kind siblings
  set inst [$block findInst $name]
  set gates [dict create]
  set leaves {}
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    dict set gates [clock_gate_of $leaf] 1
    lappend leaves $leaf
  }
  if {[dict size $gates] != 1} {
    error "eco: the registers that share $name's clock in the netlist come from [dict size $gates] gates: [dict keys $gates]"
  }
  set gate [lindex [dict keys $gates] 0]
  if {$kind eq "changed"} {
    set own [clock_gate_of [[$inst findITerm CLK] getNet]]
    if {$own ne $gate} {
      error "eco: $name is clocked from $own, the netlist puts it under $gate"
    }
    puts $log "clock $name keeps its leaf under $gate"
    continue
  }
  dict set clock_gates $name $gate
  dict set clock_leaves $name [lsort -unique $leaves]
}

proc hook_clocks {} {
  dict for {name leaves} $::clock_leaves {
    set inst [$::block findInst $name]
    if {![$inst isPlaced]} {
      continue
    }
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set driver [driver_of $leaf]
      if {$driver eq ""} {
        continue
      }
      set length [distance $inst [$driver getInst]]
      if {$length < $best_distance} {
        set best $leaf
        set best_distance $length
      }
    }
    set term [$inst findITerm CLK]
    if {[$term getNet] ne $best} {
      $term disconnect
      $term connect $best
    }
  }
}

# checked against the netlist before routing
proc check_clocks {} {
  dict for {name gate} $::clock_gates {
    set inst [$::block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    if {[clock_gate_of $leaf] ne $gate} {
      error "eco: $name's leaf [$leaf getName] is not under $gate"
    }
    set driver [driver_of $leaf]
    puts $::log "clock $name on [$leaf getName] under $gate\
      ([format %.1f [expr {[distance $inst [$driver getInst]] / double($::unit)}]] um from its driver)"
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[string match eco_input_* [$inst getName]]} {
      continue
    }
    set location [neighbours_mean $inst]
    if {$location ne ""} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
  tap_leaves
  hook_clocks
}
detailed_placement
check_placement -verbose
tap_leaves
hook_clocks

# A 1.0 driver whose new loads lie far from it gets a buffer beside it for
# them, so that its own 1.0 loads see one more pin and no longer wire. The
# reset synchronizer's output, for one, drives a single gate in 1.0 and
# sets the estimate ports' timing.
set tap_buffers 0
set grouped [dict create]
foreach entry $leaf_pins {
  lassign $entry term root
  dict lappend grouped [[$term getNet] getId] $term
}
dict for {id terms} $grouped {
  set net [odb::dbNet_getNet $block $id]
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $pins [$net getName]]} {
    continue
  }
  set far 0
  foreach term $terms {
    set far [expr {max($far, [distance [$driver getInst] [$term getInst]])}]
  }
  if {$far < $tap_distance_limit * $unit} {
    continue
  }
  set buffer [odb::dbInst_create $block [master_of $tap_buffer] eco_tap_$tap_buffers]
  lappend added $buffer
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block eco_net_tap_$tap_buffers]
  [$buffer findITerm Y] connect $out
  foreach term $terms {
    $term disconnect
    $term connect $out
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts $log "tap buffer eco_tap_$tap_buffers on [$net getName] for [llength $terms] loads up to\
    [format %.1f [expr {$far / double($unit)}]] um away"
  incr tap_buffers
}
detailed_placement
check_placement -verbose
check_clocks

# scan
# Each new flop joins the clk chain whose nearest register it follows, and
# takes that register's scan enable.
set chain_of [dict create]
set chain_elements [dict create]
foreach chain [dict get [scan_domains] clk] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set next [scan_successor $net]
    if {$next eq ""} {
      error "eco: chain $chain breaks after [llength $elements] elements"
    }
    lassign $next kind term
    if {$kind eq "port"} {
      break
    }
    lappend elements $term
    if {[[$term getMTerm] getName] eq "SI"} {
      dict set chain_of [[$term getInst] getName] $chain
    }
    set net [[scan_output $term] getNet]
  }
  dict set chain_elements $chain $elements
}

set stitched [dict create]
foreach inst $new_flops {
  set best ""
  set best_distance 1e18
  dict for {name chain} $chain_of {
    set other [$block findInst $name]
    set length [distance $inst $other]
    if {$length < $best_distance} {
      set best $other
      set best_distance $length
    }
  }
  set chain [dict get $chain_of [$best getName]]
  set next [scan_successor [[$best findITerm QN] getNet]]
  lassign $next kind term
  if {$kind eq "port"} {
    set term [scan_tail $term]
  }
  set net [$term getNet]
  $term disconnect
  [$inst findITerm SI] connect $net
  $term connect [net_of [$inst findITerm QN] eco_net_[llength [$block getNets]]]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set chain_of [$inst getName] $chain
  dict incr stitched $chain
  puts $log "scan [$inst getName] after [$best getName] in chain $chain ([format %.1f [expr {$best_distance / double($unit)}]] um)"
}

set chains_in [open $::env(ECO_CHAINS)]
set chains_out [open [stage_file 5_scan_stitch.scan_chains txt] w]
foreach line [split [string trim [read $chains_in]] \n] {
  lassign $line word chain domain length
  if {[dict exists $stitched $chain]} {
    incr length [dict get $stitched $chain]
  }
  puts $chains_out "chain $chain $domain $length"
}
close $chains_in
close $chains_out

global_connect

# hold, both modes, at the routed flow's margin over every endpoint
# Buffers only, with every 1.0 cell locked. The new loads on leaves and
# scan nets move 1.0 paths that closed with little margin.
read_constraints
repair_hold $route_hold_margin
repair_shift_hold $route_hold_margin
detailed_placement
check_placement -verbose

# no 1.0 cell moved, resized or removed beyond the swept gates
set swept [dict create]
foreach cell $removed {
  dict set swept [lindex $cell 0] 1
}
dict for {name was} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $swept $name]} {
      error "eco: 1.0 cell $name was removed"
    }
    continue
  }
  if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $was} {
    error "eco: 1.0 cell $name moved or changed from $was"
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $placed] + [llength $removed]}]

# routing: nets of new cells and nets that gained or lost pins
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] != [$net getITermCount])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $log "nets routed again: [dict size $touched]"
global_route -end_incremental

lassign [layer_range $signal_layers] bottom_layer top_layer
detailed_route -output_drc [stage_file $stage.drc rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# 1.0 cells back to their own status
dict for {name was} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $was
  }
}

filler_placement $filler_cells
global_connect
check_placement -verbose
puts $log "cells added [llength $added], hold buffers [expr {$new_cells - [llength $added]}], removed [llength $removed]"
close $log

save_stage
write_verilog -remove_cells [concat $filler_cells $tap_cell] [stage_file $stage v]

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef [stage_file $stage spef]
read_spef [stage_file $stage spef]
report_stage
