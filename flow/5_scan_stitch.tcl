source [file join [file dirname [info script]] common.tcl]
open_stage 4_global_place
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - $core_x0}]

proc output_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set inst [$term getInst]
    set net [odb::dbNet_create $::block "scan_[$inst getName]_[[$term getMTerm] getName]"]
    $term connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Buffers and ties whose outputs lost every load go, until none is left.
# Spare cells stay, with their open outputs.
proc remove_dangling {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match TIE* $master]} {
        continue
      }
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set loads 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        }
      }
      if {$loads == 0} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {[$term isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# chain elements
# Each element is {domain x y weight scan_in scan_out}: a scan flop, or one
# chain of a hardened block, which counts with its own length.
# Spare flops are kept for the chains' tails.
set elements {}
set spare_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {[string match SDFH* [$master getName]] && [string match spare_* [$inst getName]]} {
    dict lappend spare_flops [clock_source [$inst findITerm CLK]] [list $x $y $inst]
  } elseif {[string match SDFH* [$master getName]]} {
    set domain [clock_source [$inst findITerm CLK]]
    lappend elements [list $domain $x $y 1 [$inst findITerm SI] [$inst findITerm QN]]
  } elseif {[$master getName] in $blocks} {
    set domain [clock_source [$inst findITerm clk]]
    foreach chain [block_chains [$master getName]] {
      lassign $chain index length
      lappend elements [list $domain $x $y $length \
        [$inst findITerm "scan_in\[$index\]"] [$inst findITerm "scan_out\[$index\]"]]
    }
  }
}

# chains by location
# The elements of a domain are walked in columns, up one and down the next,
# and cut into chains of equal length. Each chain then takes about two
# columns, so both its ends lie near the scan pins on the south edge. A
# lane's chain that would carry a chain past its share waits for the start
# of the next chain, and a waiting chain that does not fit there either
# waits again, so that the chains stay within a register or two of each
# other.
set report [open [stage_file $stage.scan_chains txt] w]
foreach {domain chains} [scan_domains] {
  set members [lsearch -all -inline -index 0 $elements $domain]
  set remaining 0
  foreach member $members {
    incr remaining [lindex $member 3]
  }
  set columns [expr {2 * [llength $chains]}]
  set ordered {}
  foreach member $members {
    lassign $member - x y
    set column [expr {min($columns - 1, int(($x - $core_x0) * $columns / double($core_width)))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $along $member]
  }
  set queue {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend queue [lindex $entry 2]
  }

  set spares_by_x [lsort -real -index 0 [expr {[dict exists $spare_flops $domain] ? [dict get $spare_flops $domain] : {}}]]
  set spare_count [llength $spares_by_x]
  set waiting {}
  set position 0
  set chain_index 0
  while {$chain_index < [llength $chains]} {
    set chain [lindex $chains $chain_index]
    set last_chain [expr {$chain_index == [llength $chains] - 1}]
    set share [expr {double($remaining) / ([llength $chains] - $chain_index)}]
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    set members_here [concat $waiting]
    set waiting {}
    while {[llength $members_here] > 0 || ($position < [llength $queue] && ($last_chain || $length < $share))} {
      if {[llength $members_here] > 0} {
        set member [lindex $members_here 0]
        set members_here [lrange $members_here 1 end]
        set weight [lindex $member 3]
        if {!$last_chain && $length > 0 && $length + $weight > $share} {
          lappend waiting $member
          continue
        }
      } else {
        set member [lindex $queue $position]
        incr position
        set weight [lindex $member 3]
        if {!$last_chain && $weight > 1 && $length + $weight > $share} {
          lappend waiting $member
          continue
        }
      }
      lassign $member - - - weight scan_in scan_out
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $previous
      set previous [output_net $scan_out]
      incr length $weight
    }
    if {$last_chain} {
      foreach member $waiting {
        lassign $member - - - weight scan_in scan_out
        if {[$scan_in getNet] ne "NULL"} {
          $scan_in disconnect
        }
        $scan_in connect $previous
        set previous [output_net $scan_out]
        incr length $weight
      }
      set waiting {}
    }

    # spare tail
    # The spare flops of the chain's share of the columns end the chain,
    # north first, so that their outputs reach only other spares and the
    # scan output. Sign-off's equivalence check, which compares in mission
    # mode, leaves a spare flop's next state undecided when its output
    # feeds a working flop's scan input.
    set tail_spares [lrange $spares_by_x [expr {$chain_index * $spare_count / [llength $chains]}] \
      [expr {($chain_index + 1) * $spare_count / [llength $chains] - 1}]]
    foreach spare [lsort -real -decreasing -index 1 $tail_spares] {
      set inst [lindex $spare 2]
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
      incr length
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[$out getNet] ne "NULL"} {
      $out disconnect
    }
    $out connect $previous
    puts $report "chain $chain $domain $length"
    set remaining [expr {$remaining - $length + [llength $tail_spares]}]
    incr chain_index
  }
}
close $report
remove_dangling

# spare cells with the tie cell that holds their inputs
set report [open [stage_file $stage.spares txt] w]
puts $report [format "%-24s %-20s %9s %9s %-6s %s" name master x_um y_um tile tie]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column tile_row]} {
    continue
  }
  set tie -
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie [[$driver getInst] getName]
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-24s %-20s %9.3f %9.3f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($unit)}] [expr {$y / double($unit)}] ${column}_$tile_row $tie]
}
close $report

save_stage
