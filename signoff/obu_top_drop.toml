# obu_top, power and drop on the specification's basis
# Each partition counts with the power of its own drop run, which that run's
# make target writes as power.macro_mw.lane_pair into partition_power.toml.
include = ["signoff/obu_top.limits.toml", "signoff/obu_top_bumps.toml", "$partition_run/partition_power.toml"]
design = "designs/obu_top.json"

[vars]
partition_run = "build/signoff/drop_lane_pair"

[files]
synth = "build/flow/obu_top/synth/obu_top.v"
def = "build/flow/obu_top/results/asap7/obu_top/base/6_final.def"
gds = "build/flow/obu_top/results/asap7/obu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obu_top_func.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "lane_pair"
lef = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair.lef"
gds = "build/flow/lane_pair/results/asap7/lane_pair/base/6_final.gds"
lib = { slow = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair_slow.lib", typical = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair_typ.lib", fast = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair_fast.lib" }

# Power over the same span as the partition's
[power]
from_ns = "all_open_start_ns"
to_ns = "all_open_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
