# Sourced by flow/common.tcl when the place-and-route tool runs a stage.

# The tool's hold repair also pads ends that meet the margin narrowly, for
# coupling it assumes. The margins and the derates already cover that, and
# the padding alone added over 2,000 buffers at the top's global-route stage.
proc repair_hold_to {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that cannot close the worst end stops, and on the routed ECO
# stage of one 3.0 top it stopped at a clock gate enable from an input port
# (-63.9 ps) after resizing two cells, with 403 ends within reach left open.
# With -close_reachable it goes on to the ends that it can close.
proc repair_setup_to {margin} {
  set_opt_config -close_reachable 1
  repair_timing -setup -setup_margin $margin
}
