source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 9_final {SS FF}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
remove_fillers

# cells and nets as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [$net getITermCount]
}

# repair on the final stage's extracted wires
# The ECO mends hold with buffers alone. With the delay cells, its hold
# repair turned the buffer on the shared part of est_ready's fanout into an
# HB1xp67, whose 181 ps slew cost setup 69 ps.
read_spef [stage_file 9_final spef]
set hold_cells {}

# lane clock pins
# A lane's clock gate can sit at the end of a longer branch than the other
# lanes' gates. One whose clock pin lies within 5 ps of the lanes' insertion
# limit (nominal SS) takes the SLVT cell of its size, ahead of the repair
# below.
if {[info exists lane_pin_insertion]} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "chest_lane"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set master [get_property $gate ref_name]
    if {$arrival > $lane_pin_insertion - 5 && [regexp {^(ICGx\d+)_ASAP7_75t_[LR]$} $master -> size]} {
      replace_cell $gate ${size}_ASAP7_75t_SL
      puts [format "eco: %s %.1f ps, %s from %s to %s_ASAP7_75t_SL, now %.1f ps" [get_full_name $pin] $arrival \
        [get_full_name $gate] $master $size [get_property $pin arrival_max_rise]]
    }
  }
  read_constraints
}

# port registers
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival at SS, TT and FF. A register that the tree left
# within 5 ps of that bound, late, has the cell that clocks it replaced,
# ahead of the repair below: a buffer by the SLVT cell of at least BUFx6f, a
# clock gate by its SLVT cell.
if {[info exists port_register_ports]} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  set period [get_property [get_clocks clk] period]
  set bound [expr {0.05 * $period - 5}]
  set mean [mean_clock_arrival clk SS]
  foreach pin [port_register_pins $port_register_ports] {
    set arrival [clock_pin_arrival $pin clk SS]
    if {$arrival eq "" || $arrival - $mean <= $bound} {
      continue
    }
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set master [get_property $leaf ref_name]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R)$} $master -> size]} {
      set size [expr {max($size, 6)}]
      set stronger [lindex [get_lib_cells -quiet [list */BUFx${size}f_ASAP7_75t_SL */BUFx${size}_ASAP7_75t_SL]] 0]
    } elseif {[regexp {^(ICGx\d+)_ASAP7_75t_(L|R)$} $master -> size]} {
      set stronger [lindex [get_lib_cells -quiet */${size}_ASAP7_75t_SL] 0]
    } else {
      puts [format "eco: %s %.1f ps after the mean, clocked by %s, left as it is" [get_full_name $pin] [expr {$arrival - $mean}] $master]
      continue
    }
    set stronger [get_property $stronger name]
    replace_cell $leaf $stronger
    puts [format "eco: %s %.1f ps after the mean, %s from %s to %s, now %.1f ps" [get_full_name $pin] \
      [expr {$arrival - $mean}] [get_full_name $leaf] $master $stronger [expr {[clock_pin_arrival $pin clk SS] - $mean}]]
  }
}

global_route -start_incremental
for {set round 1} {$round <= $eco_rounds} {incr round} {
  repair_design
  repair_setup_to $eco_setup_margin
  repair_hold $eco_hold_margin
}
repair_shift_hold $eco_shift_hold_margin

# scan enable tree, seen only without the case analysis
unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
repair_design
read_constraints
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells, and nets that gained or lost pins,
# lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

lassign [layer_range $signal_layers] bottom_layer top_layer
detailed_route -output_drc [stage_file $stage.drc rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
write_verilog -remove_cells [concat $filler_cells $tap_cell] [stage_file $stage v]

read_signoff_parasitics $stage
report_stage

# paths into and out of each SRAM, at SS in both modes and FF for hold
set srams [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match fakeram* [[$inst getMaster] getName]] ? [$inst getName] : ""}
}] ?*]
if {[llength $srams] > 0} {
  set table [open [stage_file $stage.sram_timing txt] w]
  puts $table [format "%-44s %-6s %10s %10s %10s %10s" sram mode setup_in setup_out hold_in hold_out]
  foreach mode {func shift} {
    read_constraints $mode
    foreach name $srams {
      set inputs [get_pins [list $name/addr_in* $name/wd_in* $name/we_in* $name/ce_in*]]
      set outputs [get_pins $name/rd_out*]
      set slacks {}
      foreach {delay corner from to} [list max SS {} $inputs max SS $outputs {} min FF {} $inputs min FF $outputs {}] {
        set options [list -path_delay $delay -corner $corner]
        if {$from ne ""} {
          lappend options -through $from
        } else {
          lappend options -to $to
        }
        set path [lindex [find_timing_paths {*}$options] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
      }
      puts $table [format "%-44s %-6s %10s %10s %10s %10s" $name $mode {*}$slacks]
    }
  }
  close $table
  unset_case_analysis [get_ports -quiet {rst_n reg_rst_n}]
  read_constraints
}
