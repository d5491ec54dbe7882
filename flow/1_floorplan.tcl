source [file join [file dirname [info script]] common.tcl]

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
foreach lef [macro_lefs] {
  read_lef $lef
}
read_views SS
read_verilog [stage_file synth v]
link_design $top_module
read_constraints

# cell area
# Flops that will take their scan twin are counted at the twin's size, so
# that the outline holds the design as it is placed.
set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![unscanned [$inst getName]]} {
    set twin [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}
set cell_area [expr {$cell_area + $scan_growth}]
puts "cell area [format %.1f $cell_area] um2, of which scan [format %.1f $scan_growth]"

# outline
lassign [plan_outline $cell_area] core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $::env(KIT_DIR) openRoad make_tracks.tcl]
puts "core [format %.3f $core_width] x [format %.3f $core_height] um"

set summary [open [stage_file cell_area txt] w]
puts $summary "cell_area_um2 [format %.3f $cell_area]"
puts $summary "core_width_um [format %.3f $core_width]"
puts $summary "core_height_um [format %.3f $core_height]"
close $summary

plan_macros
plan_pins

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Taps also land in the blocked strips between stacked SRAMs, where no cell
# will stand and legalization rejects a fixed cell, so they are taken out.
set blocked {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $blocked {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] \
      && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# The rows that cross a blocked strip keep their open stretches (the SRAM
# channels), which lost their taps with the strip's, so a stretch with no tap
# left gets taps of its own at the tap distance.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set distance [expr {round($tap_distance * [$block getDbUnitsPerMicron])}]
set obstacles $blocked
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y0 [$row_box yMin]
  set y1 [$row_box yMax]
  set crossed 0
  foreach box $blocked {
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      set crossed 1
    }
  }
  if {!$crossed} {
    continue
  }
  set spans {}
  foreach box $obstacles {
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  lappend spans [list [$row_box xMax] [$row_box xMax]]
  set site_width [[$row getSite] getWidth]
  set start [$row_box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span gap_end next_start
    set gap_end [expr {min($gap_end, [$row_box xMax])}]
    set tapped 0
    foreach box $taps {
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && [$box xMin] >= $start && [$box xMax] <= $gap_end} {
        set tapped 1
      }
    }
    set offset [expr {($start - [$row_box xMin]) % $site_width}]
    set x [expr {$offset == 0 ? $start : $start + $site_width - $offset}]
    while {!$tapped && $x >= [$row_box xMin] && $x + $tap_width <= $gap_end} {
      set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y0
      $tap setPlacementStatus FIRM
      lappend taps [$tap getBBox]
      incr added
      incr x $distance
    }
    set start [expr {max($start, $next_start)}]
  }
}
puts "taps added beside blocked strips: $added"

save_stage
