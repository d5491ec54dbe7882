set top_module chest
set blocks {chest_lane}

# floorplan
# The outline is 2:1 at 62%, counted as the standard cells of both levels
# plus the SRAMs over the core. Each lane counts with its own cells.
set target_utilization 0.62
set aspect 2.0
set core_margin 2.16
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set macro_halo 2.0

# Columns of SRAMs face channels for their interface flops. Strips between
# stacked SRAMs under 14 um get no taps, so they are blocked.
set channel_width 15.0
set lane_channel_width 20.0
set blocked_strip 14.0

# Width left over by the columns, lanes and channels, shared by the regions
# that hold logic only: ingest at the west edge, solve and sequencer in the
# middle and output at the east edge.
set region_shares {ingest 0.35 solve 0.45 output 0.20}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set interface_table doc/interface.rst

# clock tree
# The skew bound is wider than the lane's, since balancing 19,000 sinks to
# 20 ps padded every branch to the latest one.
set clock_max_skew 40

# Each SRAM clock pin taps its branch where the SRAM's inputs keep this much
# hold slack at FF without buffers, and setup into it may not fall below the
# floor at SS (specification, clock tree).
set sram_hold_target 10
set sram_setup_floor 100

# The lanes' clock pins may lie at most this far from the clk port (ps,
# nominal SS), since the lane's own tree takes the rest of the insertion
# limit.
set lane_pin_insertion 240

# A tap on the three highest nets of the root tree slowed every sink: six
# taps on the net below the root buffer and nine on the next took the top's
# insertion from 345 to 392 ps and the lane pins' from 212 to 272 ps. An
# SRAM gate taps no higher, and hold repair mends what its inputs then lack.
set sram_top_depth 3

# Each pin edge's reset synchronizer masks its ready or valid output, and
# the main one no longer does, so no flop takes its clock early: the main
# synchronizer, a port register while it took a level early for that path,
# lay 35.2 ps before the mean at SS on the first 3.0 top.

# registers on the ports that have clk budgets, the scan ports among them,
# for the ECO stage and make port-clocks
set port_register_ports {dmrs_* slot_* est_* scan_*}

# Each pin edge's reset synchronizer sits beside the port that it masks, so
# that the clear and the clock-to-output reach the port within the cycle.
set pin_side_cells {
  u_west_reset_sync.* dmrs_ready
  u_north_reset_sync.* slot_ready
  u_east_reset_sync.* est_valid
}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.70
set setup_margin 0

# spare cells
# A group holds two scan flops and gates for a small compare and one bit of
# a read multiplexer, about what the framing check of release 1.1 needed
# (three flops, a compare and read-multiplexer cones) in one or two tiles.
set spare_roles {dff0 dff1 inv0 inv1 inv2 buf0 buf1 buf2 nand0 nand1 nor0 nor1
  aoi0 aoi1 oai0 oai1 xor0 xnor0 tielo tiehi}
# The core is cut into 12 x 6 tiles of about 30 um, and each tile whose rows
# cover at least spare_min_rows of it gets one group.
set spare_tiles {12 6}
set spare_min_rows 0.25

# hold margins by stage
# The tree stage's estimates put clock arrivals a few ps from where routing
# puts them, so it mends only misses beyond 10 ps. Each stage mends only the
# ends under its margin. The routed stages time on the same extraction as
# sign-off, and the timer then reads ends that start at a port up to 2.6 ps
# better than sign-off's, and SRAM inputs up to 1 ps better, because each
# works out the ports' mean clock arrival and the SRAM gates' delay itself.
# The routed ECO keeps 3 ps for that, in both modes.
set cts_hold_margin -10
set route_hold_margin 3
set eco_hold_margin 3
set eco_shift_hold_margin 3

# ECO on the routed database
# Setup is repaired to 10 ps in three rounds. On the 2.1 top, two rounds to
# 0 ps left an ingest adder path 3.4 ps short, its launch clocked 57 ps after
# its capture, and three rounds to 5 ps left it 0.16 ps short.
set eco_rounds 3
set eco_setup_margin 10

# scan
# Chains 0 to 14 take the clk flops and the lanes' chains, chain 15 the
# reg_clk flops. Synchronizer stages are not scanned.
set scan_chains 16
set unscanned_patterns {*_sync.first_q* *_sync.second_q* *_sync.data_out*}

proc scan_domains {} {
  return {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} reg_clk {15}}
}

proc macro_lefs {} {
  return [concat $::env(SRAM_LEFS) [file join $::env(BUILD_DIR) chest_lane chest_lane.lef]]
}

proc lane_cell_area {} {
  set file [open [file join $::env(BUILD_DIR) chest_lane cell_area.txt]]
  set area [lindex [regexp -inline {cell_area_um2 (\S+)} [read $file]] 1]
  close $file
  return $area
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set index 0
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

proc plan_outline {cell_area} {
  set lanes [llength [macros_of chest_lane *]]
  set sram_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lassign [size_of $inst] width height
      set sram_area [expr {$sram_area + $width * $height}]
    }
  }
  set total [expr {$cell_area + $lanes * [lane_cell_area]}]
  puts "cells of both levels [format %.1f $total] um2, SRAMs [format %.1f $sram_area] um2"
  set core_area [expr {($total + $sram_area) / $::target_utilization}]
  set height [expr {sqrt($core_area / $::aspect)}]
  set height [expr {round($height / $::macro_step) * $::macro_step}]
  set width [expr {ceil($::aspect * $height / $::site_width) * $::site_width}]
  return [list $width $height]
}

# The SRAM and lane pins are M4 stripes 0.06 um above a multiple of the M4
# track pitch from the macro's edge, so the router reaches them only where
# the macro's y is a whole number of pitches. Eight rows (2.16 um) are a
# whole number of pitches, so the core margin, the core height and the lane
# rows go in steps of eight rows, and macros flush with the core edges stay
# on the tracks.
set macro_pitch 0.048
set macro_step [expr {8 * $row_height}]

proc pitch_below {y} {
  return [expr {floor($y / $::macro_pitch + 1e-6) * $::macro_pitch}]
}

proc pitch_above {y} {
  return [expr {ceil($y / $::macro_pitch - 1e-6) * $::macro_pitch}]
}

# SRAM columns and lanes
# From the west: ingest, the DMRS buffer and noise store, the solve with the
# basis table, the lanes, the coefficient store and the output. A column
# holds two SRAMs, flush with the north and south core edges. Columns pair
# back to back, so that each pin edge faces a channel.
proc place_column {x orientation north south} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set y0 [expr {[$core yMin] / double($unit)}]
  set y1 [expr {[$core yMax] / double($unit)}]
  set width 0.0
  set top $y1
  set bottom $y0
  if {$north ne ""} {
    lassign [size_of $north] width height
    set top [pitch_below [expr {$y1 - $height}]]
    place_macro -macro_name [$north getName] -location [list $x $top] -orientation $orientation -exact
    $north setPlacementStatus FIRM
  }
  if {$south ne ""} {
    lassign [size_of $south] width height
    set bottom [pitch_above $y0]
    place_macro -macro_name [$south getName] -location [list $x $bottom] -orientation $orientation -exact
    $south setPlacementStatus FIRM
    set bottom [expr {$bottom + $height}]
  }
  if {$north ne "" && $south ne "" && $top - $bottom < $::blocked_strip} {
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x * $unit)}] [expr {round($bottom * $unit)}] \
      [expr {round(($x + $width) * $unit)}] [expr {round($top * $unit)}]
  }
  return [expr {$x + $width}]
}

# Place a group of columns: pairs back to back, a channel between pairs.
proc place_group {x macros} {
  set columns {}
  for {set index 0} {$index < [llength $macros]} {incr index 2} {
    lappend columns [lrange $macros $index [expr {$index + 1}]]
  }
  set count 0
  foreach column $columns {
    lassign $column north south
    set orientation [expr {$count % 2 ? "MY" : "R0"}]
    if {$count > 0 && $count % 2 == 0} {
      set x [expr {$x + $::channel_width}]
    }
    set x [place_column $x $orientation $north $south]
    incr count
  }
  return $x
}

proc plan_macros {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($unit)}]
  set y0 [expr {[$core yMin] / double($unit)}]
  set x1 [expr {[$core xMax] / double($unit)}]
  set y1 [expr {[$core yMax] / double($unit)}]

  set dmrs [macros_of fakeram_256x128 *dmrs_bank*]
  set coef [macros_of fakeram_256x128 *coef_bank*]
  set noise [lindex [macros_of fakeram_256x64 *noise*] 0]
  set basis [lindex [macros_of fakeram7_128x64 *basis*] 0]
  set lanes [macros_of chest_lane *]
  set column_width [lindex [size_of [lindex $dmrs 0]] 0]
  lassign [size_of [lindex $lanes 0]] lane_width lane_height

  # widths of the fixed parts, then the regions share the rest
  set dmrs_columns [expr {([llength $dmrs] + 2) / 2}]
  set coef_columns [expr {([llength $coef] + 1) / 2}]
  set fixed [expr {($dmrs_columns + $coef_columns) * $column_width \
    + (($dmrs_columns - 1) / 2 + ($coef_columns - 1) / 2) * $::channel_width \
    + $lane_width + $::lane_channel_width}]
  set spare [expr {$x1 - $x0 - $fixed}]
  if {$spare < 0} {
    error "the core is [format %.1f [expr {-$spare}]] um too narrow for the SRAM columns and lanes"
  }
  foreach {region share} $::region_shares {
    set width($region) [expr {$share * $spare}]
  }

  set x [expr {$x0 + $width(ingest)}]
  set x [place_group $x [concat $dmrs [list $noise]]]
  set ::solve_region [list $x [expr {$x + $width(solve)}]]

  # The basis table stands at the north edge beside the solve, its pins
  # facing east into the solve's region.
  lassign [size_of $basis] basis_width basis_height
  place_macro -macro_name [$basis getName] -orientation MY -exact \
    -location [list [expr {$x + $::macro_halo}] [pitch_below [expr {$y1 - $basis_height}]]]
  $basis setPlacementStatus FIRM
  set x [expr {$x + $width(solve)}]

  # The lanes stand in one column against the dispatch channel, spread
  # evenly over the core's height.
  set count [llength $lanes]
  set gap [expr {($y1 - $y0 - $count * $lane_height) / $count}]
  set y [expr {$y0 + $gap / 2}]
  foreach lane $lanes {
    set y [expr {$y0 + floor(($y - $y0) / $::macro_step) * $::macro_step}]
    place_macro -macro_name [$lane getName] -location [list $x $y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    set y [expr {$y + $lane_height + $gap}]
  }
  set ::lane_region [list $x [expr {$x + $lane_width}]]
  set x [expr {$x + $lane_width + $::lane_channel_width}]

  set x [place_group $x $coef]
  set ::output_region [list $x $x1]
}

# Pins by the edge column of the port table in the interface specification.
proc interface_edges {} {
  set file [open $::interface_table]
  set text [read $file]
  close $file
  set text [string range $text [string first "\nPorts\n" $text] [string first "\nPort timing\n" $text]]
  set edges {}
  set row {}
  foreach line [split $text \n] {
    if {[regexp {^\s+\* - ``(\w+)``} $line -> port]} {
      set row [list $port]
    } elseif {[llength $row] && [regexp {^\s+- ?(.*)$} $line -> cell]} {
      lappend row [string trim $cell]
      if {[llength $row] == 5} {
        dict set edges [lindex $row 0] [lindex $row 4]
      }
    }
  }
  return $edges
}

proc ports_on {edges edge patterns} {
  set names {}
  foreach pattern $patterns {
    dict for {port side} $edges {
      if {$side eq $edge && [string match $pattern $port]} {
        lappend names $port "$port\\\[*\\\]"
      }
    }
  }
  return [ordered_ports $names]
}

proc plan_pins {} {
  set edges [interface_edges]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($unit)}]

  place_edge_pins west [ports_on $edges west dmrs_*] 0.10 0.90
  place_edge_pins east [ports_on $edges east est_*] 0.10 0.90

  # north: descriptor over the solve and sequencer, clk at the centre, the
  # register port and its clock east of it
  place_edge_pins north [ports_on $edges north slot_*] 0.36 0.49
  place_edge_pins north clk 0.495 0.505
  place_edge_pins north rst_n 0.505 0.51
  place_edge_pins north [ports_on $edges north csr_*] 0.515 0.64
  place_edge_pins north {reg_clk reg_rst_n} 0.64 0.65

  # south: each chain's pins under the two columns of flops that it walks
  set columns [expr {2 * ([scan_chains_of clk])}]
  for {set chain 0} {$chain < [scan_chains_of clk]} {incr chain} {
    place_edge_pins south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      [expr {(2.0 * $chain + 0.7) / $columns}] [expr {(2.0 * $chain + 1.3) / $columns}]
  }
  place_edge_pins south {scan_in[15] scan_out[15]} 0.56 0.58
  place_edge_pins south {scan_en scan_mode} 0.50 0.52
}

# Moves the cells whose names match, and the logic that drives the port from
# them alone, to the core just inside the port's pin, a micron apart, for
# detailed placement to legalize.
proc place_beside_pin {pattern port inset} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "place_beside_pin: no port $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [expr {round($inset * $unit)}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $inst setLocation [expr {$x + $moved * $unit}] $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {!$moved} {
    error "place_beside_pin: no cell matches $pattern"
  }

  # the gate between them and the port, which would otherwise sit between
  # the port and the scan_mode pin of the synchronizer's bypass
  set cone {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
          continue
        }
        set private 1
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]] && $depth > 0} {
              set private 0
            }
          }
        }
        if {!$private} {
          continue
        }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  dict for {name inst} $cone {
    $inst setLocation [expr {$x + $moved * $unit}] $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "beside $port: $moved cells, $pattern and [dict size $cone] of the port's logic, at [format %.2f [expr {double($x) / $unit}]] [format %.2f [expr {double($y) / $unit}]] um"
}

proc scan_chains_of {domain} {
  return [llength [dict get [scan_domains] $domain]]
}

# power grid
# The SoC's bumps stand on a 50 um grid for each rail, the first VDD bump
# 12.5 um from the die's corner and VSS half a pitch to the east of VDD.
set bump_pitch 50.0
set bump_first 12.5

# M1 and M2 rails, M5 and M6 straps over cells and SRAMs, M7 straps that
# join the lanes' M6 pins, and M8 and M9 for the supply across the block.
proc plan_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 2.0

  # M9 follows the bumps. Seven pairs of straps to a bump pitch put three
  # straps of each rail under every 16 um pad, centred on the pad, with VSS
  # half a pair before VDD. Straps that missed the pads left whole bumps
  # unused and read 4.5% of drop at sign-off.
  set m9_pitch [expr {$::bump_pitch / 7.0}]
  set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set m9_offset [expr {fmod($::bump_first - $core_x - $m9_pitch / 2.0 + 10.0 * $m9_pitch, $m9_pitch)}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2.0 - 1.6}] \
    -pitch [format %.3f $m9_pitch] -offset [format %.3f $m9_offset]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The deck wants 45 nm between V6 cuts, wider than the generated arrays.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  # Default V8 arrays fail the GDS's wire rules.
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # SRAMs: supply stripes on M4, crossed by the core's M5 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
    -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}

  # lanes: supply pins on M6, reached from the M7 straps
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells chest_lane \
    -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo]
  add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

  # The core's M5 and M6 straps would otherwise run through the lanes and
  # short with their wiring and supply pins. Blockages over each lane and its
  # halo keep them out while the grid is built, and are then removed.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set halo [expr {int($::macro_halo * [$block getDbUnitsPerMicron])}]
  set keep_outs {}
  foreach inst [macros_of chest_lane *] {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $keep_outs
}
