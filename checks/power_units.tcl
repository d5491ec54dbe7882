set folder $::env(CHECK_FOLDER)
set activity $::env(CHECK_ACTIVITY)
set result $::env(CHECK_RESULT)

# views
foreach lib [concat $::env(KIT_LIBS_TT) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

# netlists
read_verilog [file join $folder chest_lane final.v]
read_verilog [file join $folder chest final.v]
link_design chest

# parasitics
set parasitics extracted
if {[info exists ::env(CHECK_NO_PARASITICS)] && $::env(CHECK_NO_PARASITICS) eq "1"} {
  set parasitics none
} else {
  read_spef [file join $folder chest final.spef]
  foreach lane [get_cells -filter "ref_name == chest_lane" *] {
    read_spef -path [get_full_name $lane] [file join $folder chest_lane final.spef]
  }
}

set ::clock_tree_built 1
read_sdc constraints/chest.func.sdc

# activity of the window
read_saif -scope chest_tb/dut $activity
report_power -digits 6 > [file rootname $result].rpt

# every leaf cell with its power group, as the group report takes them
set corner [sta::cmd_corner]
set instances [open [file rootname $result].instances w]
set pins [open [file rootname $result].pins w]
set empty 0
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    incr empty
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock_outputs 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      incr clock_outputs
    }
  }
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set group macro
  } elseif {[get_property $inst is_clock_gate] || ([llength $outputs] > 0 && $clock_outputs == [llength $outputs])} {
    set group clock
  } elseif {[get_property $inst is_sequential]} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $corner] internal switching leakage
  puts $instances [format "%s %s %s %.6e %.6e %.6e" [get_full_name $inst] [get_property $inst ref_name] \
    $group $internal $switching $leakage]

  # pin activity of registers, gates and SRAMs
  if {$group eq "macro"} {
    set names {clk ce_in we_in}
  } elseif {[get_property $inst is_sequential]} {
    set names {CLK ENA GCLK Q QN}
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[lsearch -exact $names [get_property $pin name]] >= 0} {
      lassign [get_property $pin activity] density duty origin
      puts $pins [format "%s %.6e %.6f %s" [get_full_name $pin] $density $duty $origin]
    }
  }
}
close $instances
close $pins

set total [sta::design_power $corner]
set period [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]] * 1e9}]
set file [open $result w]
puts $file [format "parasitics %s internal %.6f switching %.6f leakage %.6f total %.6f period_ns %.6f empty %d" \
  $parasitics [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] \
  [expr {[lindex $total 2] * 1e3}] [expr {[lindex $total 3] * 1e3}] $period $empty]
close $file
