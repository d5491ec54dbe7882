# Sourced by flow/common.tcl when the place-and-route tool runs a stage.

# The tool's hold repair also pads ends that meet the margin narrowly, for
# coupling it assumes. The margins and the derates already cover that, and
# the padding alone added over 2,000 buffers at the top's global-route stage.
proc repair_hold_to {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
