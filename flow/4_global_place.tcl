source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# A first placement for wire length alone, from which the chains are
# stitched by location.
global_placement -density $place_density -skip_io

save_stage
