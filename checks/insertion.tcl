set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set table $::env(CHECK_TABLE)

# views
set libs $::env(KIT_LIBS_SS)
if {$level eq "chest"} {
  lappend libs {*}$::env(SRAM_LIBS) [file join $::env(BUILD_DIR) chest_lane chest_lane_SS.lib]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database

# The lane is timed from an ideal edge at its clk pin, since the top's tree
# drives it, so its views' constraints leave out the driving cell.
set ::clock_tree_built 1
set ::lane_views 1
read_sdc [file join constraints $level.func.sdc]
source $::env(KIT_RC)

# Insertion is a nominal figure: the on-chip variation of the constraints is
# taken off so that early and late arrivals are those of the SS tables.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage_spef [file rootname $database].spef
if {$routed && [file exists $stage_spef]} {
  read_spef $stage_spef
  set parasitics extracted
} elseif {$routed} {
  # without -for_timing the extracted wires never reach the timer here
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# sinks
# Flops by their clock pins, SRAMs and lanes by the pin named clk. Spare
# flops are sinks of their own kind, so that the table counts them.
set port [get_ports clk]
set origin_late [get_property $port arrival_max_rise]
set origin_early [get_property $port arrival_min_rise]
if {$origin_late eq "" || $origin_late > 1e20} {
  set origin_late 0
}
if {$origin_early eq "" || $origin_early < -1e20} {
  set origin_early 0
}

set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[regexp {^spare_[0-9]+_[0-9]+_} [get_full_name $pin]]} {
    lappend sinks [list $pin spare]
  } else {
    lappend sinks [list $pin flop]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind sram
  if {[$master getName] eq "chest_lane"} {
    set kind lane
  }
  set term [$inst findITerm clk]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  lappend sinks [list [get_pins [$inst getName]/clk] $kind]
}

# one row a sink: pin, kind, late and early arrival in ps
set file [open $table w]
puts $file "# level $level database $database parasitics $parasitics"
set unclocked 0
foreach sink $sinks {
  lassign $sink pin kind
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    incr unclocked
    puts $file "[get_full_name $pin] $kind none none"
    continue
  }
  puts $file [format "%s %s %.2f %.2f" [get_full_name $pin] $kind \
    [expr {$late - $origin_late}] [expr {$early - $origin_early}]]
}
close $file
puts "insertion: [llength $sinks] sinks of $level, $unclocked without a clock arrival, parasitics $parasitics"
