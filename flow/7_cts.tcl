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
# and joined after it to the leaf net of the nearest flop on the same clock.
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels

foreach entry $sram_clocks {
  lassign $entry inst flops
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 1e18
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    error "no flop shares the clock of [$inst getName]"
  }
  [$inst findITerm clk] connect [[$nearest findITerm CLK] getNet]
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again behind it.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_clock_skew >> [stage_file $stage rpt]
report_clock_latency >> [stage_file $stage rpt]
save_stage
