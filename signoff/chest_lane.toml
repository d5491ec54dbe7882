include = "signoff/chest_lane.limits.toml"
design = "designs/chest_lane.json"

[files]
synth = "build/chest_lane/synth.v"
def = "build/chest_lane/9_final.def"
gds = "build/chest_lane/chest_lane.gds"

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
