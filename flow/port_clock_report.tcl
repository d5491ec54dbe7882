source [file join [file dirname [info script]] common.tcl]

# Port registers against the mean clock arrival on a routed stage, at each
# corner in a session of its own, on the stage's own extraction.
set final $::env(PORT_CLOCK_STAGE)
set corner $::env(CORNER)
read_views $corner
read_db [stage_file $final]
read_spef [stage_file $final spef]
set ::clock_tree_built 1
read_constraints
source [file join [file dirname [info script]] port_clocks.tcl]
report_port_registers clk $corner $port_register_ports [stage_file $final.port_clocks_$corner txt]
