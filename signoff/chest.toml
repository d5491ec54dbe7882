include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/chest/synth.v"
def = "build/chest/10_eco.def"
gds = "build/chest/chest.gds"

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
to = ["u_reset_sync.first_q", "u_reset_sync.second_q", "u_west_reset_sync.first_q", "u_west_reset_sync.second_q",
  "u_north_reset_sync.first_q", "u_north_reset_sync.second_q", "u_east_reset_sync.first_q", "u_east_reset_sync.second_q"]
modes = ["func"]
reason = "rst_n is asynchronous and clears only its two-flop synchronizers: the main one for every register, and one beside each pin edge that masks that edge's ready or valid output"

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

# release 3.0: block power at full load, TT, activity of the bench run
# workload at 1.6 GHz (the specification's 65 mW, which keeps 2.x's energy a
# cycle); the SRAM part rests on the kit's views
[[goal]]
figure = "power_mw"
max = 65
