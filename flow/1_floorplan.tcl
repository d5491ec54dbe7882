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

save_stage
