# obu_top, with the eight partitions as hardened blocks
# The feed points at the bumps are generated from the routed layout
# (flow/scripts/bump_sources.py) into signoff/obu_top_bumps.toml.
include = ["signoff/obu_top.limits.toml", "signoff/obu_top_bumps.toml", "signoff/obu_top_setup.toml"]
design = "designs/obu_top.json"

[files]
synth = "build/flow/obu_top/synth/obu_top.v"
def = "build/flow/obu_top/results/asap7/obu_top/base/6_final.def"
gds = "build/flow/obu_top/results/asap7/obu_top/base/6_final.gds"

# Speed grade of release 1.3: core_clk at 1.000 ns, and the bench's rate of
# 16 lanes at one symbol in two cycles
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "bench_symbols_per_ns"
min = 8.0
