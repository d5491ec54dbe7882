include = "signoff/chest.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/chest/synth.v"
def = "build/chest/9_final.def"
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the sixteen chains"
