include = "signoff/chest_lane.limits.toml"
design = "designs/chest_lane.json"

[files]
synth = "build/chest_lane/synth.v"
def = "build/chest_lane/10_eco.def"
gds = "build/chest_lane/chest_lane.gds"

# port budgets of the lane, from the top's placement: both sides of every
# lane port are flops, so 400 ps outside leaves the rest of the cycle inside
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
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
sdc = ["constraints/chest_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the lane's two chains"

# the top's memories, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
