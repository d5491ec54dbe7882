# gatesyn script, run from the repository root by tools.mk.
# Environment: SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, SYNTH_LIBS,
# SYNTH_MACRO_LIBS, SYNTH_BLACKBOXES, SYNTH_DONT_USE, SYNTH_CLOCK_GATE,
# SYNTH_LEAK_PRICE, SYNTH_UNITS, SYNTH_ACTIVITY,
# SYNTH_ACTIVITY_SCOPE, SYNTH_POWER_WEIGHT, SYNTH_EFFORT, THREADS.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting THREADS 4]

# libraries
# Standard cells first, for the time unit, and the macros' views last.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# Vt mix
# SLVT twins are priced up so that they stay under 28% of the cells.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.12]]

# registers
# Registers stay as the RTL writes them, constant or equal ones too, so that
# the sign-off's register checks can pair them with the source. Each stores
# the true value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# Leaf gates on groups of eight flops or more. The flow ties the gate's test
# pin to scan_en after synthesis.
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits 8

# A counting run keeps every module, with logic still optimised across the
# borders, so that cells can be counted by unit.
if {[setting SYNTH_UNITS 0]} {
  set_keep_hierarchy -all -across
}

# sources
set blackboxes [setting SYNTH_BLACKBOXES]
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[setting SYNTH_SOURCES]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# power
# A dump of the ports over the workload's power window makes synthesis weigh
# power by that activity, and choose the clock gates by it.
set power_options {}
if {[setting SYNTH_ACTIVITY] ne ""} {
  read_activity -scope [setting SYNTH_ACTIVITY_SCOPE chest_tb/dut] -clock clk [setting SYNTH_ACTIVITY]
  set power_options [list -power [setting SYNTH_POWER_WEIGHT 1]]
}

synthesize -stages $out/stages -effort [setting SYNTH_EFFORT medium] {*}$power_options

report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
if {[setting SYNTH_UNITS 0]} {
  report_cell_usage > $out/synth_units.rpt
}
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_wns > $out/synth_wns.rpt
write_netlist $out/synth.v
