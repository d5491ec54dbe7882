# Release 1.1: the framing check, made as a functional ECO on the routed
# release 1.0 top. The limits are release 1.0's, unchanged.
include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/chest/synth.v"
def = "build/eco/chest/11_eco.def"
gds = "build/eco/chest/chest.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "chest_lane"
lef = "build/chest_lane/chest_lane.lef"
gds = "build/chest_lane/chest_lane.gds"
lib = { slow = "build/chest_lane/chest_lane_SS.lib", typical = "build/chest_lane/chest_lane_TT.lib", fast = "build/chest_lane/chest_lane_FF.lib" }

# drive and load at every port; scan ports carry nothing in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/chest.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "chest_lane/scan_in[0]" = 0, "chest_lane/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the sixteen chains through the lanes' scan inputs, which only shift mode reads"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_q", "u_reset_sync.second_q"]
modes = ["func"]
reason = "rst_n is asynchronous and clears only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_q", "u_reg_reset_sync.second_q"]
modes = ["func"]
reason = "reg_rst_n is asynchronous and clears only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.second_q", "u_reg_reset_sync.second_q"]
to = ["u_csr.u_clk_running_sync.first_q", "u_csr_target.u_reg_running_sync.first_q"]
modes = ["func"]
reason = "each domain's reset state reaches the other domain through two flops, both edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts at once through its synchronizer's clear and releases on its own clock; every register takes it within the minimum reset length, so only the release needs the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_request", "u_csr_target.cross_acknowledge"]
reason = "four-phase request and acknowledge levels of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_data", "u_csr.cross_address", "u_csr.staging_q", "u_csr.cross_write", "u_csr.cross_marker", "u_csr.cross_basis"]
reason = "request words held from before the request rises until the acknowledge; the clk side loads them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr_target.cross_read_data", "u_csr_target.cross_busy"]
reason = "return words held from before the acknowledge rises; the reg_clk side loads them when the synchronized acknowledge rises"

# the ECO against the routed 1.0 top
[frozen]
start = "build/chest/10_eco.def"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ingest.port_last$_DFFE_PP_", "u_ingest.last_error$_DFF_P_", "u_csr_target.last_flag$_DFFE_PP_",
  "_092476_", "_092486_", "_092487_", "_092741_", "_092742_", "_092743_", "_095323_", "_107868_"]
reason = "the three flops of the framing check join the clock tree on leaves of the gates that synthesis gives them; the eight gates are the parts of the old read-data cones of u_csr.csr_rdata[8] and u_csr_target.cross_read_data[1] that lost every load when the new cones replaced them"

# bounds from the patch (runs/eco-1.1.rst): cone cells, flops, port, tap
# and hold buffers for what is added, the old cones for what is removed,
# and their pins for the nets routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "cells_removed"
max = 123

[[goal]]
figure = "nets_rerouted"
max = 1173
