# Repair may have put buffers, delay cells or pairs of inverters between a
# register and the next in its chain.
proc scan_successor {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId],$inverted]} {
      continue
    }
    dict set seen [$net getId],$inverted 1
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {!$inverted && $pin eq "SI" && [string match SDF* $master]} {
        return [list element $term]
      }
      if {!$inverted && [string match scan_in* $pin] && $master in $::blocks} {
        return [list element $term]
      }
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return ""
}

proc scan_output {term} {
  set inst [$term getInst]
  set pin [[$term getMTerm] getName]
  if {$pin eq "SI"} {
    return [$inst findITerm QN]
  }
  return [$inst findITerm [string map {scan_in scan_out} $pin]]
}

# The pin that takes a chain's last element to its scan_out port: the input
# of the port's buffer, or the port itself. The cells between the old last
# element and that pin may drive logic too, so they stay as they are.
proc scan_tail {port} {
  set net [$port getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [$net getITermCount] == 1 && [$net getBTermCount] == 1} {
      return [$inst findITerm A]
    }
  }
  return $port
}

# Buffers, delay cells and inverters whose outputs lost every load go.
# Spare cells stay, with their open outputs.
proc remove_unloaded_drivers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])
          || [string match clkbuf* [$inst getName]]} {
        continue
      }
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [$out getITermCount] + [$out getBTermCount] > 1} {
        continue
      }
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# scan order by clock arrival
# The chains keep the members and lengths that the stitch gave them. Inside
# each chain the members are put in falling order of their clock arrival at
# FF, in steps of scan_arrival_step, and by location inside a step. Every
# shift path then ends at a register clocked no later than one step after
# its own, which its clock-to-output covers without hold buffers. A lane's
# chain keeps its place in the chain, and so do the spare flops at the
# chain's tail.
proc order_chains_by_arrival {file} {
  set report [open $file w]
  foreach {domain chains} [scan_domains] {
    foreach chain $chains {
      set head [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
      set elements {}
      set net $head
      set tail ""
      while {1} {
        set next [scan_successor $net]
        if {$next eq ""} {
          error "chain $chain breaks after [llength $elements] elements"
        }
        lassign $next kind term
        if {$kind eq "port"} {
          break
        }
        lappend elements $term
        set net [[scan_output $term] getNet]
      }
      set tail [scan_tail [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]]
      set first_net [[lindex $elements 0] getNet]

      # flops by arrival step and location; lanes' chains and spares stay
      set flops {}
      set fixed {}
      set latest -1e9
      set index 0
      foreach term $elements {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI" && ![string match spare_* [$inst getName]]} {
          set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
          set latest [expr {max($latest, $arrival)}]
          lassign [$inst getLocation] x y
          lappend flops [list $term $arrival $x $y]
        } else {
          dict set fixed $index $term
        }
        incr index
      }
      set x_values [lmap flop $flops {lindex $flop 2}]
      set middle [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2.0}]
      set keyed {}
      foreach flop $flops {
        lassign $flop term arrival x y
        set step [expr {int(($latest - $arrival) / $::scan_arrival_step)}]
        set column [expr {($x >= $middle) ^ ($step % 2)}]
        set along [expr {$column ? -$y : $y}]
        lappend keyed [list $step $column $along $term]
      }
      set ordered {}
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
      }
      dict for {position term} $fixed {
        set ordered [linsert $ordered $position $term]
      }

      # stitch again
      set previous $first_net
      foreach term $ordered {
        $term disconnect
        $term connect $previous
        set previous [[scan_output $term] getNet]
      }
      $tail disconnect
      $tail connect $previous
      set skew_up 0
      set last ""
      foreach term $ordered {
        if {[[$term getMTerm] getName] eq "SI" && $last ne ""} {
          set arrival [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_min_rise]
          if {$arrival > $last + $::scan_arrival_step} {
            incr skew_up
          }
        }
        if {[[$term getMTerm] getName] eq "SI"} {
          set last [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_min_rise]
        } else {
          set last ""
        }
      }
      puts $report "chain $chain $domain [llength $ordered] elements, [dict size $fixed] lane chains, $skew_up shifts into a later step"
    }
  }
  remove_unloaded_drivers
  close $report
}
