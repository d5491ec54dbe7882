set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $spare_tiles tile_columns tile_rows
set tile_width [expr {([$core xMax] - [$core xMin]) / double($tile_columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]

# masters
# The flops are the scan flop that the design mostly uses, at size x1.
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict incr flop_counts $master
  }
}
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
regsub {x[0-9]+_} $spare_flop x1_ spare_flop
set spare_masters [dict create dff $spare_flop inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R \
  nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R \
  xor XOR2x1_ASAP7_75t_R xnor XNOR2x1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R]

# NAND and AOI inputs are held high and all others low, so that both tie
# cells of a group carry loads.
set spare_high {nand aoi}

# gated leaves
# A leaf is the output of a clock gate of the scan clock that drives scan
# flops alone, at most two gate levels below the port.
proc gate_levels {term} {
  set levels 0
  set net [$term getNet]
  for {set depth 0} {$net ne "NULL" && [$net getBTermCount] == 0 && $depth < 64} {incr depth} {
    set driver ""
    foreach net_term [$net getITerms] {
      if {[$net_term isOutputSignal]} {
        set driver [$net_term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      incr levels
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $levels
}

set scan_clock [lindex [scan_domains] 0]
set leaves {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL" || [clock_source [$gate findITerm CLK]] ne $scan_clock
      || [gate_levels [$gate findITerm CLK]] > 1} {
    continue
  }
  set flops 0
  set others 0
  set x_sum 0.0
  set y_sum 0.0
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set early 0
    foreach pattern [expr {[info exists early_clock_cells] ? $early_clock_cells : {}}] {
      if {[string match $pattern [$inst getName]]} {
        set early 1
      }
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK" && !$early} {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0 && [$output getBTermCount] == 0} {
    lappend leaves [list $output [expr {$x_sum / $flops}] [expr {$y_sum / $flops}]]
  }
}
puts "spare cells: [llength $leaves] gated leaves of $scan_clock"

# rows and obstacles
# Rows are taken by y, hard blockages and macros close them, and fixed cells
# are kept by row for the search of free sites.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isFixed]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
    [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
}

# Parts of the span x0 to x1 that no box covers between y0 and y1.
proc open_spans {x0 x1 y0 y1 boxes} {
  set spans [list [list $x0 $x1]]
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y0 >= $y1 || $box_y1 <= $y0 || $box_x0 >= $x1 || $box_x1 <= $x0} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span start end
      if {$box_x0 > $start} {
        lappend cut [list $start [expr {min($end, $box_x0)}]]
      }
      if {$box_x1 < $end} {
        lappend cut [list [expr {max($start, $box_x1)}] $end]
      }
    }
    set spans $cut
  }
  return $spans
}

# groups
set groups 0
for {set column 0} {$column < $tile_columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set tile_x0 [expr {round([$core xMin] + $column * $tile_width)}]
    set tile_x1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set tile_y0 [expr {round([$core yMin] + $tile_row * $tile_height)}]
    set tile_y1 [expr {round([$core yMin] + ($tile_row + 1) * $tile_height)}]

    # free row area of the tile and its centre
    set area 0.0
    set x_moment 0.0
    set y_moment 0.0
    set tile_spans {}
    foreach row $rows {
      lassign $row y0 y1 x0 x1
      if {$y0 < $tile_y0 || $y1 > $tile_y1 || $x1 <= $tile_x0 || $x0 >= $tile_x1} {
        continue
      }
      foreach span [open_spans [expr {max($x0, $tile_x0)}] [expr {min($x1, $tile_x1)}] $y0 $y1 $blocked] {
        lassign $span start end
        set span_area [expr {double($end - $start) * ($y1 - $y0)}]
        set area [expr {$area + $span_area}]
        set x_moment [expr {$x_moment + $span_area * ($start + $end) / 2.0}]
        set y_moment [expr {$y_moment + $span_area * ($y0 + $y1) / 2.0}]
        lappend tile_spans [list $row $start $end]
      }
    }
    set share [expr {$area / (double($tile_x1 - $tile_x0) * ($tile_y1 - $tile_y0))}]
    if {$share < $spare_min_rows} {
      puts "spare cells: tile $column $tile_row rows cover [format %.2f $share], no group"
      continue
    }
    set centre_x [expr {$x_moment / $area}]
    set centre_y [expr {$y_moment / $area}]
    set prefix spare_${column}_${tile_row}

    # Each cell, widest first, takes the free sites nearest the centre.
    set cells {}
    foreach role $spare_roles {
      set master [$db findMaster [dict get $spare_masters [regsub {[0-9]+$} $role {}]]]
      lappend cells [list $role $master [$master getWidth]]
    }
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
      lassign $cell role master width
      set best ""
      foreach entry $tile_spans {
        lassign $entry row start end
        lassign $row y0 y1 - - orient origin site_width
        set distance_y [expr {abs(($y0 + $y1) / 2.0 - $centre_y)}]
        if {$best ne "" && $distance_y >= [lindex $best 0]} {
          continue
        }
        set used [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
        foreach span [open_spans $start $end $y0 $y1 [lmap piece $used {list [lindex $piece 0] $y0 [lindex $piece 1] $y1}]] {
          lassign $span free_start free_end
          set low [expr {$origin + int(ceil(($free_start - $origin) / double($site_width))) * $site_width}]
          set high [expr {$origin + int(floor(($free_end - $width - $origin) / double($site_width))) * $site_width}]
          if {$high < $low} {
            continue
          }
          set want [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site_width) * $site_width}]
          set x [expr {min(max($want, $low), $high)}]
          set cost [expr {abs($x + $width / 2.0 - $centre_x) + $distance_y}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y0 $orient]
          }
        }
      }
      if {$best eq ""} {
        error "no free sites for $prefix\_$role"
      }
      lassign $best - x y orient
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
    }

    # ties and inputs
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [[$block findInst ${prefix}_tielo] findITerm L] connect $low
    [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
    foreach role $spare_roles {
      set inst [$block findInst ${prefix}_$role]
      set kind [regsub {[0-9]+$} $role {}]
      if {$kind in {tielo tiehi}} {
        $inst setDoNotTouch 1
        continue
      }
      if {$kind eq "dff"} {
        continue
      }
      set tie [expr {$kind in $spare_high ? $high : $low}]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $tie
        }
      }
      $inst setDoNotTouch 1
    }

    # Flops take their data low, scan enable from scan_en and the clock
    # from the gated leaf whose flops lie nearest. They stay free of
    # dont_touch, because the tree builder must connect their clock pins.
    set leaf ""
    set nearest 0
    foreach candidate $leaves {
      lassign $candidate net x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$leaf eq "" || $distance < $nearest} {
        set leaf $net
        set nearest $distance
      }
    }
    if {$leaf eq ""} {
      error "no gated leaf of $scan_clock for $prefix"
    }
    foreach role [lsearch -all -inline -glob $spare_roles dff*] {
      set inst [$block findInst ${prefix}_$role]
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
      [$inst findITerm CLK] connect $leaf
      [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${role}_scan]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "spare cells: %s rows cover %.2f, centre %.2f %.2f, clock %s %.1f um away" $prefix $share \
      [expr {$centre_x / $unit}] [expr {$centre_y / $unit}] [$leaf getName] [expr {$nearest / $unit}]]
    incr groups
  }
}
puts "spare cells: $groups groups"
