set top_module chest_lane
set blocks {}

# floorplan
# The lanes stand in one column at the top, so the height is fixed at 100
# rows and the width follows from the cell area at 70% utilization.
set target_utilization 0.70
set core_rows 100
set core_margin 0.54
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# pins
# Every port is on the east edge, facing the dispatch channel at the top.
# The edge holds 235 pins on M4, about five tracks apart.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set east_pins {scan_en scan_in* scan_out* rst_n res_valid res_tag res_data* op_valid op_tag op_row* op_vec*}

# clock tree
set clock_max_skew 20

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# scan
set scan_chains 2
set unscanned_patterns {}

proc plan_outline {cell_area} {
  set height [expr {$::core_rows * $::row_height}]
  set width [expr {$cell_area / $::target_utilization / $height}]
  return [list [expr {ceil($width / $::site_width) * $::site_width}] $height]
}

proc plan_macros {} {
}

proc plan_pins {} {
  set ports [ordered_ports $::east_pins]
  set half [expr {[llength $ports] / 2}]
  place_edge_pins east [lrange $ports 0 [expr {$half - 1}]] 0.02 0.49
  place_edge_pins east [lrange $ports $half end] 0.51 0.98
  place_edge_pins east clk 0.49 0.51
}

proc macro_lefs {} {
  return {}
}

# placement
set place_density 0.76
set setup_margin 0

# spare cells
# A group holds two scan flops and gates for a small compare and one bit of
# a read multiplexer, about what the framing check of release 1.1 needed
# (three flops, a compare and read-multiplexer cones) in one or two tiles.
set spare_roles {dff0 dff1 inv0 inv1 inv2 buf0 buf1 buf2 nand0 nand1 nor0 nor1
  aoi0 aoi1 oai0 oai1 xor0 xnor0 tielo tiehi}
# A lane's logic can only be changed inside it, so each half of the lane
# holds a group.
set spare_tiles {1 2}
set spare_min_rows 0.25

# Hold inside a lane reads a few ps worse in flat timing than alone, so the
# lane keeps that margin at every stage.
set cts_hold_margin 10
set route_hold_margin 10
set eco_hold_margin 10
set eco_shift_hold_margin 10

# ECO on the routed database
set eco_rounds 2
set eco_setup_margin 0

proc scan_domains {} {
  return {clk {0 1}}
}

# power grid
# M1 and M2 rails, M5 straps across them and M6 straps that are the lane's
# supply pins, which the top reaches from M7.
proc plan_grid {} {
  define_pdn_grid -name lane -voltage_domains CORE -pins M6
  add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid lane -layers {M1 M2}
  add_pdn_connect -grid lane -layers {M2 M5}
  add_pdn_connect -grid lane -layers {M5 M6}
  return {}
}
