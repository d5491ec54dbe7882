source [file join [file dirname [info script]] common.tcl]

set final $::env(HANDOFF_STAGE)
set folder $::env(HANDOFF_DIR)
set abstract $::env(HANDOFF_LEF)
set rules $::env(KIT_RCX_RULES)
set strap_layers $::env(HANDOFF_STRAP_LAYERS)
set rc_models $::env(HANDOFF_RC_MODELS)
foreach input [list [stage_file $final] $abstract $rules] {
  if {![file exists $input]} {
    error "handoff: missing $input"
  }
}
file mkdir $folder

read_db [stage_file $final]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# netlist with taps, fill and supplies, for physical verification
write_verilog -include_pwr_gnd [file join $folder $level.pv.v]

# spare cells
# One line a spare: its master, its lower-left corner, the tile that its
# name gives and the tie cells on its inputs. A spare outside its tile
# stops the hand-off, since a later change would look for it there.
lassign $spare_tiles tile_columns tile_rows
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($tile_columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column tile_row]} {
    lappend spares [list [$inst getName] $inst $column $tile_row]
  }
}
if {[llength $spares] == 0} {
  error "handoff: no spare cells in [stage_file $final]"
}

# Spares that a metal-only change took get their role and unit in two more
# columns, and no tie cell, since their inputs now carry logic. Without the
# list the file keeps the columns of release 2.1.
set used_list ""
if {[info exists ::env(HANDOFF_SPARES_USED)]} {
  set used_list $::env(HANDOFF_SPARES_USED)
}
set used [dict create]
if {$used_list ne ""} {
  set file [open $used_list]
  set lines [lrange [split [read $file] \n] 1 end]
  close $file
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    if {[llength $words] != 5} {
      error "handoff: $used_list line unread: $line"
    }
    lassign $words name master tile role owner
    set inst [$block findInst $name]
    if {![string match spare_* $name] || $inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "handoff: used spare $name ($master) is not a spare of that master in [stage_file $final]"
    }
    dict set used $name [list $role $owner]
  }
}

set file [open [file join $folder $level.spares.csv] w]
if {$used_list ne ""} {
  puts $file "instance,master,x_um,y_um,orientation,tile,tie,role,unit"
} else {
  puts $file "instance,master,x_um,y_um,orientation,tile,tie"
}
foreach spare [lsort -dictionary -index 0 $spares] {
  lassign $spare name inst column tile_row
  set box [$inst getBBox]
  set x0 [expr {[$core xMin] + $column * $tile_width}]
  set y0 [expr {[$core yMin] + $tile_row * $tile_height}]
  if {[$box xMin] < $x0 - 1 || [$box xMax] > $x0 + $tile_width + 1
      || [$box yMin] < $y0 - 1 || [$box yMax] > $y0 + $tile_height + 1} {
    error "handoff: $name lies outside tile ${column}_$tile_row"
  }
  set ties {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [string match TIE* [[$source getMaster] getName]]} {
        lappend ties [$source getName]
      }
    }
  }
  set ties [lsort -unique $ties]
  lassign [$inst getLocation] x y
  set line [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] \
    [expr {$x / double($unit)}] [expr {$y / double($unit)}] [$inst getOrient] ${column}_$tile_row]
  if {[dict exists $used $name]} {
    append line ",-,[join [dict get $used $name] ,]"
  } else {
    append line ",[expr {[llength $ties] ? [join $ties " "] : "-"}]"
    if {$used_list ne ""} {
      append line ",-,-"
    }
  }
  puts $file $line
}
close $file
puts "handoff: [llength $spares] spare cells listed in $level.spares.csv"
if {[dict size $used]} {
  puts "handoff: [dict size $used] of them used by the metal-only change, with their role and unit"
}

# parasitics
# The rules file counts its RC models on its DensityRate line, and each
# model gets a file of its own.
set file [open $rules]
set text [read $file]
close $file
if {![regexp -line {^DensityRate\s+(\d+)} $text -> model_count]} {
  error "handoff: no DensityRate line in $rules"
}
if {$model_count != [llength $rc_models] || $model_count == 0} {
  error "handoff: $rules holds $model_count RC models, make expects [llength $rc_models]"
}
foreach model $rc_models {
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $rules
  write_spef [file join $folder ${level}_rc_model$model.spef]
}

# supply straps
# write_abstract_lef gives each supply pin only the shapes of its pin in the
# database, which at the top lie on M9 alone. The stripes of every strap
# layer named are taken from the database and added to the pin where the
# abstract lacks them.
proc lef_box {values} {
  lmap value $values {expr {round($value * $::unit)}}
}

set supplies {}
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lappend supplies $name
  foreach layer $strap_layers {
    dict set straps [list $name $layer] {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $strap_layers} {
        dict lappend straps [list $name $layer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
dict for {key boxes} $straps {
  if {[llength $boxes] == 0} {
    error "handoff: [lindex $key 0] has no stripe on [lindex $key 1] in [stage_file $final]"
  }
}

# Shapes of the named pins in a LEF text, as {{pin layer} {box ...}}.
proc pin_shapes {lines names} {
  set shapes [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [expr {$name in $names ? $name : ""}]
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend shapes [list $pin $layer] [lef_box [list $x0 $y0 $x1 $y1]]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  return $shapes
}

set file [open $abstract]
set lines [split [read $file] \n]
close $file
set present [pin_shapes $lines $supplies]
foreach name $supplies {
  if {[lsearch -regexp $lines "^\\s*PIN\\s+$name\\s*\$"] < 0} {
    error "handoff: $abstract has no pin $name"
  }
}

set added [dict create]
dict for {key boxes} $straps {
  lassign $key name layer
  set known {}
  if {[dict exists $present $key]} {
    set known [dict get $present $key]
  }
  set missing {}
  foreach box $boxes {
    if {$box ni $known} {
      lappend missing $box
    }
  }
  puts "handoff: $name $layer [llength $boxes] stripes, [expr {[llength $boxes] - [llength $missing]}] in the abstract, [llength $missing] added"
  foreach box $missing {
    dict lappend added $name [list $layer $box]
  }
}

# The added shapes go into the pin's first PORT, ahead of its END.
set output {}
set pin ""
set in_port 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*PORT\s*$} $line]} {
    set in_port 1
  } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
    set in_port 0
    if {[dict exists $added $pin]} {
      set current ""
      foreach shape [dict get $added $pin] {
        lassign $shape layer box
        if {$layer ne $current} {
          lappend output "      LAYER $layer ;"
          set current $layer
        }
        lappend output "        RECT  [join [lmap value $box {expr {double($value) / $unit}}]] ;"
      }
      dict unset added $pin
    }
  }
  lappend output $line
}
if {[dict size $added]} {
  error "handoff: no PORT for [dict keys $added] in $abstract"
}

# Read the result back: every stripe must now stand in its pin.
set present [pin_shapes $output $supplies]
dict for {key boxes} $straps {
  foreach box $boxes {
    if {![dict exists $present $key] || $box ni [dict get $present $key]} {
      error "handoff: stripe $box of [lindex $key 0] on [lindex $key 1] is not in the written abstract"
    }
  }
}
set file [open [file join $folder $level.lef] w]
puts -nonewline $file [join $output \n]
close $file
