# obu_top, with the eight partitions as hardened blocks: the ECO's layout
# The feed points at the bumps are generated from the routed layout
# (flow/scripts/bump_sources.py) into signoff/obu_top_bumps.toml.
include = ["signoff/obu_top.limits.toml", "signoff/obu_top_bumps.toml", "signoff/obu_top_setup.toml"]
design = "designs/obu_top.json"

[files]
synth = "build/flow/obu_top/resynth/obu_top.v"
def = "build/flow/obu_top/results/asap7/obu_top/eco/6_final.def"
gds = "build/flow/obu_top/results/asap7/obu_top/eco/6_final.gds"

# The ECO changes metal only: every cell of the base stays where it was
[frozen]
start = "build/flow/obu_top/results/asap7/obu_top/base/6_final.def"
keep = ["base_layers", "pins", "ports", "outline"]
reason = "temporal units of several frames, made on the base layout's spare cells by metal alone"
