# lane_pair, the hardened partition
include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/flow/lane_pair/synth/lane_pair.v"
def = "build/flow/lane_pair/results/asap7/lane_pair/base/6_final.def"
gds = "build/flow/lane_pair/results/asap7/lane_pair/base/6_final.gds"

# Modes, each with the test controls held by case analysis
[[mode]]
name = "func"
sdc = ["constraints/lane_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_pair_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lane_pair_bist.sdc"]

# Port budgets of the partition, from the top's timing: links pass straight
# from the top's pins (500 ps outside and up to 150 ps of the top's wire),
# a chain hop is flop, about 12 um of wire and flop, and the chain inputs'
# early arrival covers 100 ps of skew, derate and uncertainty between two
# partitions at the fast corner
[[timing.port]]
name = ["sym_valid*", "sym_data*", "sym_ready*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["cmd_in_*", "rsp_in_*", "core_reset", "cmd_out_*", "rsp_out_*"]
modes = ["func", "bist"]
input_ns = [-0.075, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# Every port during scan shift: 1 ns outside the top and up to 200 ps of its wire
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Drivers and loads of the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SRAM power. An active macro counts 4 mW in the functional workload at
# 900 MHz. Its Liberty view gives 1.345 pJ on each clock edge, 2.42 mW at
# 900 MHz and 2.69 mW at 1.0 GHz with the clock running every cycle, 0.13 mW
# of leakage and at most 0.07 mW on its address and data pins. The other
# 1.4 mW is added here, unchanged at 1.0 GHz.
[power]
macro_mw.fakeram_256x128 = 1.4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Test controls are static: they change only while every clock is stopped
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "bist_mode"]
reason = "static test controls, set while core_clk and shift_clk are stopped low"

[[crossing]]
scheme = "static"
from = ["pair_id"]
reason = "the partition's position, tied at the top"

# Speed grade of release 1.3: core_clk at 1.000 ns
[[goal]]
figure = "period_ns"
max = 1.0
