# lane_pair, power and drop on the specification's basis
include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/flow/lane_pair/synth/lane_pair.v"
def = "build/flow/lane_pair/results/asap7/lane_pair/base/6_final.def"
gds = "build/flow/lane_pair/results/asap7/lane_pair/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_pair_func.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Power over the workload's longest span with a tile open in every lane,
# which the testbench prints. An active SRAM counts 4 mW at 1.111 ns, scaled
# with the clock to 4 x 1.111 / 1.000 = 4.44 mW at 1.000 ns (never less than
# 4 mW), and an idle one 0.3 mW. Every SRAM is active while every tile is
# open, so each of the eight counts 4.44 mW here and the idle figure does not
# apply. The whole figure is added to each macro, on top of its Liberty power
# in that span: in the drop run of the 1.000 ns layout about 2.3 mW for a CDF
# bank and 0.13 to 0.15 mW, nearly all leakage, for a tile buffer.
[power]
from_ns = "all_open_start_ns"
to_ns = "all_open_end_ns"
macro_mw.fakeram_256x128 = 4.44

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
