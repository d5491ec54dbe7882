set level $::env(LEVEL)
set build [file join $::env(BUILD_DIR) $level]
set stage $::env(STAGE)
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

source [file join [file dirname [info script]] $level.tcl]

proc stage_file {name {suffix odb}} {
  return [file join $::build $name.$suffix]
}

# views
proc block_views {corner} {
  set views {}
  foreach block $::blocks {
    lappend views [file join $::env(BUILD_DIR) $block ${block}_$corner.lib]
  }
  return $views
}

proc read_views {corners} {
  set ::corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat $::env(KIT_LIBS_$corner) [block_views $corner]]
    if {$::level eq "chest"} {
      lappend libs {*}$::env(SRAM_LIBS)
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_constraints {{mode func}} {
  read_sdc [file join constraints $::level.$mode.sdc]
  source $::env(KIT_RC)
}

# Parasitics of a saved stage as sign-off extracts them: OpenROAD's
# extractor on the stage's DEF, with the via resistance of each cut (ohms)
# that the kit's RC script gives. The place-and-route tool's own extraction
# leaves the cuts out and reads short nets up to a quarter heavier and long
# clock nets a little lighter, so it read hold into the SRAM inputs up to
# 9 ps better than sign-off. The timer reads the file for every corner.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc read_signoff_parasitics {name} {
  set script [stage_file $name.extract tcl]
  set file [open $script w]
  foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) [macro_lefs]] {
    puts $file [list read_lef $lef]
  }
  puts $file [list read_def [stage_file $name def]]
  foreach {layer ohms} $::cut_resistance {
    puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)]
  puts $file [list write_spef [stage_file $name spef]]
  close $file
  file delete [stage_file $name spef]
  exec openroad -no_splash -threads 1 -exit $script >& [stage_file $name.extract log]
  read_spef [stage_file $name spef]
}

# Port delays read before the tree count from the clock's edge, and those
# read after it from a register's clock pin. The timer keeps both, and hold
# then takes the first, unless they are removed before the second reading.
proc clear_port_delays {} {
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    unset_input_delay -clock $name [all_inputs]
    unset_output_delay -clock $name [all_outputs]
  }
}

# Open the database of an earlier stage, with its views and constraints.
proc open_stage {name {corners SS}} {
  read_views $corners
  read_db [stage_file $name]
  read_constraints
}

proc save_stage {} {
  write_db [stage_file $::stage]
  write_def [stage_file $::stage def]
}

proc report_stage {} {
  set report [stage_file $::stage rpt]
  report_design_area > $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      set file [open $report a]
      puts $file "corner $corner"
      close $file
      report_check_types -max_delay -min_delay -corner $corner >> $report
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -group_path_count 5 >> $report
}

# Hold and setup repair to a margin. The place-and-route tool's hook can
# give them options of its own.
proc repair_hold_to {margin} {
  repair_timing -hold -hold_margin $margin
}
proc repair_setup_to {margin} {
  repair_timing -setup -setup_margin $margin
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Hold repair may also take the kit's delay cells, which the xp bar keeps
# from every other step. Repairing the 2.0 top's tree stage to 3 ps in both
# modes, they took 1,222 cells where buffers alone took 1,994.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
  if {[llength $::hold_cells] == 0} {
    repair_hold_to $margin
    return
  }
  set cells [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_hold_to $margin
  set_dont_use $cells
}

# shift paths
# The mission-mode constraints hold scan_en at 0, so the chains get no hold
# repair from them. A pass under the shift constraints repairs them, and the
# mission-mode constraints are read back. Those leave the resets alone, so
# the shift mode's case analysis on them is taken off first.
proc repair_shift_hold {margin} {
  read_sdc [file join constraints $::level.shift.sdc]
  repair_hold $margin
  unset_case_analysis [get_ports -quiet {rst_n reg_rst_n}]
  read_constraints
}

# Ends of a layer range such as M2-M7.
proc layer_range {range} {
  return [split $range -]
}

# Master names of the flops that have a scan twin, and that twin.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

# Flops kept out of the chains: synchronizer stages.
proc unscanned {name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The clock port that reaches a clock pin, through buffers, inverters and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {$name in {A CLK}} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Ports of the design in the order of a list of patterns, bits ascending.
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        set bit -1
        regexp {\[(\d+)\]$} $name -> bit
        lappend matches [list $name $bit]
      }
    }
    foreach match [lsort -integer -index 1 $matches] {
      lappend found [lindex $match 0]
    }
  }
  return $found
}

# Spread ports evenly along one die edge, between two fractions of its length.
proc place_edge_pins {edge ports from to} {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$die xMin] / double($unit)}]
  set y0 [expr {[$die yMin] / double($unit)}]
  set x1 [expr {[$die xMax] / double($unit)}]
  set y1 [expr {[$die yMax] / double($unit)}]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$edge in {west east}} {
    set layer $::pin_layer_horizontal
    set start [expr {$y0 + $from * ($y1 - $y0)}]
    set step [expr {($to - $from) * ($y1 - $y0) / $count}]
  } else {
    set layer $::pin_layer_vertical
    set start [expr {$x0 + $from * ($x1 - $x0)}]
    set step [expr {($to - $from) * ($x1 - $x0) / $count}]
  }
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list $x0 $along] }
      east  { set location [list $x1 $along] }
      south { set location [list $along $y0] }
      north { set location [list $along $y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Snap a length in microns down to whole sites or rows.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Chains of a hardened block: {index length} from its own stitching.
proc block_chains {block} {
  set chains {}
  set file [open [file join $::env(BUILD_DIR) $block 5_scan_stitch.scan_chains.txt]]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      lappend chains [list [lindex $line 1] [lindex $line 3]]
    }
  }
  close $file
  return $chains
}

# Cells that repair and the tree may not use.
# SLVT stays out of flops and clock cells, whose Vt is LVT or RVT.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
set port_buffer BUFx2_ASAP7_75t_R

# clock tree: LVT buffers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Shift paths between registers whose clocks arrive within a step of each
# other at FF need no hold buffers.
set scan_arrival_step 5

# fill: filler cells of every Vt, and no decaps, which can break spacing to
# the wires when they go in after routing
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
