kind = "block"
kit = "asap7"
cells = 91000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_128x64 = 1.2

# 1.6 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# the neighbours keep their 1.475 GHz share of the cycle
[[timing.port]]
name = "dmrs_*"
modes = ["func"]
input_ns = [0.0, 0.281]
output_ns = [0.0, 0.281]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.313]
output_ns = [0.0, 0.313]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.249]
output_ns = [0.0, 0.249]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_slot_cycles"
max = 32450

# outline at RTL freeze: 2:1 at 62% of the standard cells of both levels and
# the SRAMs, 362.88 x 181.44 um core with a 2.16 um margin (367.20 x 185.76 um)
[[goal]]
figure = "die_area_um2"
max = 68300
