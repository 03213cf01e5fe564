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
# which the testbench prints. The whole 4 mW is added to each macro, so an
# instance counts at least 4 mW even where its clock gate holds it idle. Its
# Liberty power in that span comes on top: about 2.2 mW for a CDF bank and
# 0.13 mW, nearly all leakage, for a tile buffer.
[power]
from_ns = "all_open_start_ns"
to_ns = "all_open_end_ns"
macro_mw.fakeram_256x128 = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
